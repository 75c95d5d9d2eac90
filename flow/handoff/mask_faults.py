#!/usr/bin/env python3
"""A copy of the block's GDS with one standard cell moved by a placement site, on which the mask check must fail."""

import argparse
import re
import sys

import klayout.db as db


def site_width(lef_path, site):
    with open(lef_path) as handle:
        text = handle.read()
    found = re.search(rf"^SITE\s+{re.escape(site)}\b.*?\bSIZE\s+([\d.]+)\s+BY", text, re.S | re.M)
    if not found:
        sys.exit(f"mask_faults: no SITE {site} in {lef_path}")
    return float(found[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="pda")
    parser.add_argument("--lef", required=True, help="the cell LEF that defines the site")
    parser.add_argument("--site", default="CoreSite")
    parser.add_argument("--prefix", default="sg13g2_", help="names of the standard cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        sys.exit(f"mask_faults: no cell {args.top} in {args.gds}")
    top = layout.cell(args.top)
    step = round(site_width(args.lef, args.site) / layout.dbu)

    # lowest logic cell, leftmost first
    chosen = None
    for instance in top.each_inst():
        name = instance.cell.name
        if not name.startswith(args.prefix) or name.startswith(args.prefix + "fill") or instance.size() != 1:
            continue
        place = (instance.trans.disp.y, instance.trans.disp.x, name)
        if chosen is None or place < chosen[0]:
            chosen = (place, instance)
    if chosen is None:
        sys.exit(f"mask_faults: no {args.prefix}* instance in {args.top}")

    instance = chosen[1]
    before = instance.trans.to_dtype(layout.dbu)
    instance.transform(db.Trans(step, 0))
    after = instance.trans.to_dtype(layout.dbu)
    layout.write(args.out)
    print(f"mask_faults: {instance.cell.name} moved by one {args.site} ({step * layout.dbu:g} um) "
          f"from {before} to {after}, written {args.out}")


if __name__ == "__main__":
    main()
