#!/usr/bin/env python3
# SLVT and hold-buffer shares of a level

import argparse
import gzip
import re
import sys

import netlist

SLVT_LIMIT = 0.25
HOLD_LIMIT = 0.07
# Hold buffers of the repair, and the delay cells that a functional ECO puts on each side of a new scan flop
HOLD_NAME = re.compile(r"^(hold\d+|[A-Za-z0-9_]*scan_delay_(out_)?\d+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            text = opener(path, "rt").read()
        except OSError as error:
            netlist.fail(f"cell_share: cannot read {path}: {error}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
    if not sizes:
        netlist.fail("cell_share: no cell sizes read from the LEF files")
    return sizes


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["slvt", "hold"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        module = netlist.read(args.netlist, {args.top})[args.top]
    except netlist.NetlistError as error:
        netlist.fail(f"cell_share: {error}")
    except KeyError:
        netlist.fail(f"cell_share: {args.netlist} has no module {args.top}")
    sizes = read_sizes(args.lef)

    # Sort the instances into standard cells and blocks
    cells = {}
    blocks = {}
    for name, (cell, _) in module.instances.items():
        if PHYSICAL.match(cell):
            continue
        if flavour(cell) is None:
            blocks[cell] = blocks.get(cell, 0) + 1
            continue
        if cell not in sizes:
            netlist.fail(f"cell_share: no LEF size for {cell} ({name})")
        cells[name] = cell
    if not cells:
        netlist.fail(f"cell_share: no standard cells in {args.netlist}")
    area = sum(sizes[cell] for cell in cells.values())
    print(f"cell_share: {args.top} from {args.netlist}")
    print(f"cell_share: {len(cells)} standard cells, {area:.1f} um2"
          + (f"; blocks left out: {', '.join(f'{count} {cell}' for cell, count in sorted(blocks.items()))}" if blocks else ""))

    if args.check == "slvt":
        counts = {"R": 0, "L": 0, "SL": 0}
        for cell in cells.values():
            counts[flavour(cell)] += 1
        for kind, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
            print(f"cell_share: {label:4s} {counts[kind]:7d} cells, {counts[kind] / len(cells):6.1%}")
        share = counts["SL"] / len(cells)
        passed = share <= SLVT_LIMIT
        print(f"slvt-share: {'PASS' if passed else 'FAIL'} {args.top} SLVT {share:.1%} of cells (limit {SLVT_LIMIT:.0%})")
    else:
        hold = {name: cell for name, cell in cells.items() if HOLD_NAME.match(name)}
        odd = sorted({cell for cell in hold.values() if not cell.startswith(("BUF", "HB"))})
        if odd:
            netlist.fail(f"cell_share: hold instances that are not buffers: {', '.join(odd)}")
        hold_area = sum(sizes[cell] for cell in hold.values())
        kinds = {}
        for cell in hold.values():
            kinds[cell] = kinds.get(cell, 0) + 1
        for cell, count in sorted(kinds.items(), key=lambda item: -item[1])[:6]:
            print(f"cell_share: {count:6d} {cell} ({sizes[cell]:.4f} um2 each)")
        share = hold_area / area
        passed = share < HOLD_LIMIT
        print(f"hold-buffers: {'PASS' if passed else 'FAIL'} {args.top} {len(hold)} hold buffers, "
              f"{hold_area:.1f} um2, {share:.2%} of cell area (limit under {HOLD_LIMIT:.0%})")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
