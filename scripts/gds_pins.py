#!/usr/bin/env python3
# GDS pin metal

import argparse
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"gds pins: {args.gds} has no single top cell")

    # Copy each port's pin shape to the drawn metal of its layer
    # The stream out puts the ports on the pin datatype alone, which the design rule deck and the wires of the
    # level above do not read as metal.
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        for shape in top.shapes(index).each():
            top.shapes(drawn).insert(shape)
            copied += 1
    if copied == 0:
        sys.exit(f"gds pins: {args.gds} has no pin shapes on datatype {PIN_DATATYPE}")

    layout.write(args.output)
    print(f"gds pins: {copied} pin shapes of {top.name} copied to datatype {DRAWN_DATATYPE} in {args.output}")


if __name__ == "__main__":
    main()
