#!/usr/bin/env python3
"""Writes hand-made mutants of release 1.6's level guard, each a copy of the RTL folder with one edit."""

import argparse
import os
import shutil
import sys

# name, file, text of release 1.6, mutated text
MUTANTS = (
    ("level_unmapped", "pda_control.sv",
     "pass_level <= pass_level_load;",
     "pass_level <= bin_level;"),
    ("three_as_two", "pda_control.sv",
     "assign pass_level_load[1] = bin_level[1] & !bin_level[0];",
     "assign pass_level_load[1] = bin_level[1];"),
    ("three_as_one", "pda_control.sv",
     "assign pass_level_load[0] = !bin_level[1] & bin_level[0];",
     "assign pass_level_load[0] = bin_level[0];"),
    ("product_bin_level", "pda_control.sv",
     "assign prod_level = pass_level;",
     "assign prod_level = bin_level;"),
    ("start_values_bin_level", "pda_control.sv",
     "assign sv_level = pass_level;",
     "assign sv_level = bin_level;"),
    ("header_bin_level", "pda_control.sv",
     "out_header <= {4'b1010, 7'd0, pass_drops, 1'b0, !acc_fresh, pass_level, pass_count};",
     "out_header <= {4'b1010, 7'd0, pass_drops, 1'b0, !acc_fresh, bin_level, pass_count};"),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="release 1.6's RTL folder")
    parser.add_argument("--out", required=True, help="one folder per mutant is written below it")
    arguments = parser.parse_args()

    names = []
    for name, file_name, original, mutated in MUTANTS:
        folder = os.path.join(arguments.out, name)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(arguments.rtl, folder)
        path = os.path.join(folder, file_name)
        with open(path) as handle:
            text = handle.read()

        # An edit that no longer matches once would test the unmutated design.
        if text.count(original) != 1:
            sys.exit(f"mutants: {name}: '{original}' is in {file_name} {text.count(original)} times, not once")
        with open(path, "w") as handle:
            handle.write(text.replace(original, mutated))
        names.append(name)
        print(f"{name:24s} {file_name}: {mutated}")

    with open(os.path.join(arguments.out, "list"), "w") as handle:
        handle.write("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
