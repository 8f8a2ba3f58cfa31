#!/usr/bin/env python3
# Utilization of a placed level

import argparse
import re
import sys

import cell_share

PHYSICAL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes = cell_share.read_sizes(args.lef)
    try:
        text = open(args.layout).read()
    except OSError as error:
        sys.exit(f"utilization: cannot read {args.layout}: {error}")
    unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not unit or not die or not components or not rows:
        print(f"utilization: {args.layout} has no units, die area, components or rows")
        sys.exit(2)
    unit = int(unit.group(1))

    # Free core area from the rows, which never overlap and stop at the macros
    views = "".join(open(path).read() for path in args.lef if not path.endswith(".gz"))
    rows_area = 0.0
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        site_size = re.search(r"^SITE " + re.escape(site) + r"\b.*?SIZE ([\d.]+) BY ([\d.]+)", views, re.S | re.M)
        if not site_size:
            print(f"utilization: site {site} not found in the LEF files")
            sys.exit(2)
        rows_area += int(count_x) * int(step_x) / unit * float(site_size.group(2))
    x1, y1, x2, y2 = (int(value) / unit for value in die.groups())
    die_area = (x2 - x1) * (y2 - y1)

    # Sort the placed instances
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        if master not in sizes:
            print(f"utilization: no LEF size for {master} ({name})")
            sys.exit(2)
        if PHYSICAL.match(master):
            areas["fill"] += sizes[master]
        elif TAP.match(master):
            areas["taps"] += sizes[master]
        elif "_ASAP7_75t_" in master:
            areas["cells"] += sizes[master]
        else:
            areas["macros"] += sizes[master]
    print(f"utilization: die {die_area:.1f} um2, rows {rows_area:.1f} um2, macros {areas['macros']:.1f} um2, "
          f"cells {areas['cells']:.1f} um2, taps {areas['taps']:.1f} um2")
    print(f"utilization: {100 * areas['cells'] / rows_area:.1f}% of the rows in cells, "
          f"{100 * (areas['cells'] + areas['taps'] + areas['macros']) / die_area:.1f}% of the die in cells, taps and macros")


if __name__ == "__main__":
    main()
