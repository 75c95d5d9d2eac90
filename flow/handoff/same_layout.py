#!/usr/bin/env python3
"""Name the sign-off run whose parasitics go into the views, and stop unless it judged this very DEF."""

import argparse
import hashlib
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, type=pathlib.Path, help="the sign-off run's report.json")
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path, help="as the project names it")
    args = parser.parse_args()

    if not args.report.is_file():
        sys.exit(f"{args.report} is missing: run make signoff on this layout first")
    report = json.loads(args.report.read_text())
    judged = report.get("inputs", {}).get(str(args.def_file))
    if judged is None:
        sys.exit(f"{args.report} names no {args.def_file} among its inputs")
    digest = hashlib.sha256(args.def_file.read_bytes()).hexdigest()
    if judged != digest:
        sys.exit(f"{args.report} judged another {args.def_file} ({judged[:12]}, this one is {digest[:12]}): "
                 "run make signoff on this layout first")
    print(f"sign-off {report.get('verdict', 'with no verdict')} of {args.def_file} {digest[:12]}, {args.report.parent}")


if __name__ == "__main__":
    main()
