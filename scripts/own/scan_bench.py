#!/usr/bin/env python3
# Chain map for the scan shift testbench

import argparse
import sys

import rtl_package


def read_list(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"scan_bench: cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["chain", "position", "instance"]:
        sys.exit(f"scan_bench: {path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            sys.exit(f"scan_bench: {path} line {number} not read: {line!r}")
        chain, position = int(fields[0]), int(fields[1])
        names = chains.setdefault(chain, [])
        if position != len(names):
            sys.exit(f"scan_bench: {path} line {number} is out of order")
        names.append(fields[2].replace("\\", ""))
    return chains


def reference(prefix, name, pin):
    return f"dut.{prefix}\\{name} .{pin}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["xbar_tile", "xbar"])
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--top-chains")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        tiles, tile_chains, _, all_chains = rtl_package.scan_counts()
    except rtl_package.PackageError as error:
        sys.exit(f"scan_bench: {error}")

    # List every chain as its scan port, shift phase, instance prefix and flops
    tile = read_list(args.tile_chains)
    if sorted(tile) != list(range(tile_chains)):
        sys.exit(f"scan_bench: {args.tile_chains} lists chains {sorted(tile)}, not 0 to {tile_chains - 1}")
    chains = []
    if args.level == "xbar_tile":
        ports = tile_chains
        for chain in range(tile_chains):
            chains.append((chain, 0, "", tile[chain]))
    else:
        if not args.top_chains:
            sys.exit("scan_bench: the top needs its own chain list")
        ports = all_chains
        for index in range(tiles):
            for chain in range(tile_chains):
                chains.append((tile_chains * index + chain, index // 2, f"u_tile{index}.", tile[chain]))
        top = read_list(args.top_chains)
        own = list(range(tiles * tile_chains, all_chains))
        if sorted(top) != own:
            sys.exit(f"scan_bench: {args.top_chains} lists chains {sorted(top)}, not {own}")
        for chain, names in sorted(top.items()):
            chains.append((chain, 0, "", names))

    shifts = max(len(names) for _, _, _, names in chains)
    lines = [
        f"localparam int SCAN_PORTS = {ports};",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int SHIFTS = {shifts};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(names)) for _, _, _, names in chains) + "};",
        "localparam int PORT [CHAINS] = '{" + ", ".join(str(port) for port, _, _, _ in chains) + "};",
        "localparam int PHASE [CHAINS] = '{" + ", ".join(str(phase) for _, phase, _, _ in chains) + "};",
        "wire [SHIFTS-1:0] flop_q [CHAINS];",
        "wire [SHIFTS-1:0] flop_d [CHAINS];",
        "wire [SHIFTS-1:0] flop_clock [CHAINS];",
        "wire chain_clock [CHAINS];",
        "initial if ($bits(scan_in) != SCAN_PORTS)",
        "  $fatal(1, \"scan-sim: the bench drives %0d scan ports, the design has %0d\", $bits(scan_in), SCAN_PORTS);",
    ]
    for index, (_, _, prefix, names) in enumerate(chains):
        lines.append(f"assign chain_clock[{index}] = {reference(prefix, names[0], 'CLK')};")
        for position, name in enumerate(names):
            lines.append(f"assign flop_q[{index}][{position}] = {reference(prefix, name, 'QN')};")
            lines.append(f"assign flop_d[{index}][{position}] = {reference(prefix, name, 'D')};")
            lines.append(f"assign flop_clock[{index}][{position}] = {reference(prefix, name, 'CLK')};")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan_bench: {len(chains)} chains, {sum(len(n) for _, _, _, n in chains)} flops, "
          f"{shifts} shifts, map in {args.output}")


if __name__ == "__main__":
    main()
