#!/usr/bin/env python3
# Scan chain balance, order and phase

import argparse
import math
import re
import sys

import netlist
import rtl_package

BALANCE = 0.10
HOP_FACTOR = 2.0
PHASE_GATE = re.compile(r"gen_phase\[(\d+)\]\.u_gate\.u_icg$")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def is_buffer(cell):
    return re.match(r"(BUF|HB\d|CKBUF)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


def is_scan_flop(cell):
    return cell.startswith("SDFH")


class Design:
    def __init__(self, module, boxes):
        self.module = module

        def outputs(cell):
            if cell in boxes:
                return boxes[cell]
            if cell.startswith("fakeregfile"):
                return {"rdata_out"}
            if "_ASAP7_" in cell:
                return CELL_OUTPUTS
            return None

        self.nets, self.drivers, self.loads = netlist.connectivity(module, outputs)

    def pin_net(self, inst, pin):
        cell, pins = self.module.instances[inst]
        if pin in pins:
            return self.nets.find(netlist.bit_names(self.module, pins[pin])[0])
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        if match and match.group(1) in pins:
            bits = netlist.bit_names(self.module, pins[match.group(1)])
            return self.nets.find(bits[len(bits) - 1 - int(match.group(2))])
        raise netlist.NetlistError(f"{inst} has no pin {pin}")

    def port_net(self, bit):
        return self.nets.find(bit)

    def cell(self, inst):
        return self.module.instances[inst][0]

    def follow(self, net, stop):
        """Walk forward through buffers and inverters from a net; return the stops reached with their inversions."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                if inst == "":
                    if stop(inst, pin):
                        found.append(((inst, pin), inverted))
                    continue
                cell = self.cell(inst)
                if stop(inst, pin):
                    found.append(((inst, pin), inverted))
                elif pin == "A" and (is_buffer(cell) or is_inverter(cell)):
                    pending.append((self.pin_net(inst, "Y"), inverted ^ int(is_inverter(cell))))
                elif pin in ("A", "B") and cell.startswith("AND2") and \
                        self.source(self.pin_net(inst, "B" if pin == "A" else "A")) == (("", "test_mode"), 0):
                    # The tile chain ends pass an AND gate with test_mode, which shift holds high
                    pending.append((self.pin_net(inst, "Y"), inverted))
        return found

    def source(self, net):
        """Walk back from a net through buffers and inverters to its driver, with the inversions passed."""
        inverted = 0
        for _ in range(200):
            driver = self.drivers.get(net)
            if driver is None:
                return (None, inverted)
            inst, pin = driver
            if inst == "":
                return (("", pin), inverted)
            cell = self.cell(inst)
            if not (is_buffer(cell) or is_inverter(cell)):
                return ((inst, pin), inverted)
            inverted ^= int(is_inverter(cell))
            net = self.pin_net(inst, "A")
        return (None, inverted)

    def clock_root(self, net):
        """Walk back from a clock net to a shift phase gate or a port, in shift mode."""
        for _ in range(200):
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net)
            inst, pin = driver
            if inst == "":
                return ("port", pin)
            if PHASE_GATE.search(inst):
                return ("phase", int(PHASE_GATE.search(inst).group(1)))
            cell = self.cell(inst)
            if is_buffer(cell) or is_inverter(cell):
                net = self.pin_net(inst, "A")
            elif cell.startswith("ICG"):
                net = self.pin_net(inst, "CLK")
            elif cell.startswith("AO22") and "u_mux" in inst:
                # The clock multiplexer passes B1, the shift phase, while scan_en is high
                net = self.pin_net(inst, "B1")
            else:
                return ("cell", f"{inst} ({cell})")
        return ("too deep", net)


def read_list(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        netlist.fail(f"chains: cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["chain", "position", "instance"]:
        netlist.fail(f"chains: {path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            netlist.fail(f"chains: {path} line {number} not read: {line!r}")
        chain, position, name = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
        chains.setdefault(chain, []).append((position, name))
    for chain, entries in chains.items():
        positions = [position for position, _ in entries]
        if positions != list(range(len(entries))):
            netlist.fail(f"chains: {path} chain {chain} positions are not 0 to {len(entries) - 1} in order")
        chains[chain] = [name for _, name in entries]
    return chains


def read_placement(path):
    places = {}
    area = None
    try:
        handle = open(path)
    except OSError as error:
        netlist.fail(f"chains: cannot read {path}: {error}")
    inside = False
    for line in handle:
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            area = (max(numbers[0::2]) - min(numbers[0::2])) * (max(numbers[1::2]) - min(numbers[1::2]))
        elif line.startswith("UNITS DISTANCE MICRONS"):
            unit = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if area is None or not places:
        netlist.fail(f"chains: {path} has no die area or no placed components")
    return places, area / unit / unit, unit


def trace_chain(design, start_net, flops, end_stop):
    """Follow one chain from its input net; return the flops in order, the inversions and an error, if any."""
    order = []
    inversions = 0
    net = start_net
    limit = len(flops) + 10
    while len(order) <= limit:
        reached = design.follow(net, lambda inst, pin: end_stop(inst, pin) or
                                (inst != "" and pin == "SI" and is_scan_flop(design.cell(inst))))
        if not reached:
            return order, inversions, f"link after {order[-1] if order else 'the input'} reaches no scan input"
        if len(reached) > 1:
            names = ", ".join(inst or pin for (inst, pin), _ in reached[:3])
            return order, inversions, f"link after {order[-1] if order else 'the input'} fans out to {names}"
        (inst, pin), inverted = reached[0]
        inversions += inverted
        if end_stop(inst, pin):
            return order, inversions, None
        order.append(inst)
        inversions += 1
        net = design.pin_net(inst, "QN")
    return order, inversions, "the chain loops"


def port_width(module, name):
    if module.directions.get(name) is None:
        return 0
    high, low = module.widths.get(name, (0, 0))
    return abs(high - low) + 1


def differences(order, names):
    return sum(1 for a, b in zip(order, names) if a != b) + abs(len(order) - len(names))


def hop_figures(order, places, unit):
    hops = []
    for first, second in zip(order, order[1:]):
        if first not in places or second not in places:
            return None
        (x1, y1), (x2, y2) = places[first], places[second]
        hops.append((abs(x1 - x2) + abs(y1 - y2)) / unit)
    return hops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["xbar_tile", "xbar"])
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains")
    parser.add_argument("--top-def")
    args = parser.parse_args()

    failures = []
    try:
        tile_count, tile_chains, top_chains, all_chains = rtl_package.scan_counts()
    except rtl_package.PackageError as error:
        netlist.fail(f"chains: {error}")
    print(f"chains: {tile_count} tiles of {tile_chains} chains and {top_chains} chains in the top, {all_chains} in all")

    def verdict(ok, text):
        print(f"  {'pass' if ok else 'FAIL'}  {text}")
        if not ok:
            failures.append(text)

    # Read the tile and trace its chains
    try:
        tile_modules = netlist.read(args.tile_netlist, {"xbar_tile"})
        tile = Design(tile_modules["xbar_tile"], {})
    except netlist.NetlistError as error:
        netlist.fail(f"chains: {error}")
    tile_list = read_list(args.tile_chains)
    tile_places, tile_area, tile_unit = read_placement(args.tile_def)
    print(f"chains: tile netlist {args.tile_netlist}, {len(tile.module.instances)} instances")
    verdict(port_width(tile.module, "scan_in") == tile_chains and port_width(tile.module, "scan_out") == tile_chains,
            f"tile has {tile_chains} scan_in and scan_out ports ({port_width(tile.module, 'scan_in')} and "
            f"{port_width(tile.module, 'scan_out')})")
    verdict(sorted(tile_list) == list(range(tile_chains)), f"tile list holds chains 0 to {tile_chains - 1} "
            f"({', '.join(map(str, sorted(tile_list)))})")

    tile_lengths = {}
    tile_inversions = {}
    for chain in range(tile_chains):
        if chain not in tile_list:
            verdict(False, f"tile chain {chain} is listed")
            continue
        out_port = f"scan_out[{chain}]"
        order, inversions, error = trace_chain(tile, tile.port_net(f"scan_in[{chain}]"), tile_list[chain],
                                               lambda inst, pin, port=out_port: inst == "" and pin == port)
        tile_lengths[chain] = len(order)
        tile_inversions[chain] = inversions
        verdict(error is None, f"tile chain {chain} runs from scan_in to scan_out ({error or f'{len(order)} flops'})")
        verdict(order == tile_list[chain], f"tile chain {chain} follows its list "
                f"({differences(order, tile_list[chain])} of {len(tile_list[chain])} places differ)")
        roots = {tile.clock_root(tile.pin_net(inst, "CLK")) for inst in order}
        verdict(roots == {("port", "clk")}, f"tile chain {chain} flops all clocked from the clk pin ({sorted(roots)[:3]})")

    # Judge placement order by the hop between neighbours
    flop_count = sum(len(names) for names in tile_list.values())
    spacing = math.sqrt(tile_area / max(flop_count, 1))
    for chain, names in sorted(tile_list.items()):
        hops = hop_figures(names, tile_places, tile_unit)
        if hops is None:
            verdict(False, f"tile chain {chain} flops all placed in {args.tile_def}")
            continue
        mean = sum(hops) / len(hops)
        verdict(mean <= HOP_FACTOR * spacing, f"tile chain {chain} in placement order "
                f"(mean hop {mean:.2f} um, longest {max(hops):.2f} um, flop spacing {spacing:.2f} um)")

    lengths = {}
    if args.level == "xbar_tile":
        lengths = dict(tile_lengths)
    else:
        # Read the top with the tile as a block of known outputs
        if not (args.top_netlist and args.top_chains and args.top_def):
            netlist.fail("chains: the top needs its netlist, chain list and layout")
        try:
            tile_outputs = {port for port, direction in tile.module.directions.items() if direction == "output"}
            top = Design(netlist.read(args.top_netlist, {"xbar"})["xbar"], {"xbar_tile": tile_outputs})
        except netlist.NetlistError as error:
            netlist.fail(f"chains: {error}")
        print(f"chains: top netlist {args.top_netlist}, {len(top.module.instances)} instances")
        tiles = sorted(inst for inst, (cell, _) in top.module.instances.items() if cell == "xbar_tile")
        verdict(len(tiles) == tile_count, f"{tile_count} tile instances ({len(tiles)})")
        verdict(port_width(top.module, "scan_in") == all_chains and port_width(top.module, "scan_out") == all_chains,
                f"top has {all_chains} scan_in and scan_out ports ({port_width(top.module, 'scan_in')} and "
                f"{port_width(top.module, 'scan_out')})")

        # Trace the tile chains through the top
        for index in range(tile_count):
            inst = f"u_tile{index}"
            if inst not in top.module.instances:
                verdict(False, f"{inst} found")
                continue
            root = top.clock_root(top.pin_net(inst, "clk"))
            verdict(root == ("phase", index // 2), f"{inst} clk on shift phase {index // 2} ({root})")
            for chain in range(tile_chains):
                bit = tile_chains * index + chain
                reached = top.follow(top.port_net(f"scan_in[{bit}]"),
                                     lambda i, p: i == inst and p == f"scan_in[{chain}]" or i == "" and p.startswith("scan_out"))
                into = [r for (r, _) in reached]
                reached = top.follow(top.pin_net(inst, f"scan_out[{chain}]"),
                                     lambda i, p: i == "" and p.startswith("scan_out") or p.startswith("scan_in"))
                out_of = [r for (r, _) in reached]
                ok = into == [(inst, f"scan_in[{chain}]")] and out_of == [("", f"scan_out[{bit}]")]
                verdict(ok, f"scan_in[{bit}] and scan_out[{bit}] reach {inst} chain {chain} alone ({into[:2]}, {out_of[:2]})")
                lengths[bit] = tile_lengths.get(chain, 0)

        # Trace the top's own chains
        top_list = read_list(args.top_chains)
        top_places, top_area, top_unit = read_placement(args.top_def)
        own = list(range(tile_count * tile_chains, all_chains))
        verdict(sorted(top_list) == own, f"top list holds chains {', '.join(map(str, own))} "
                f"({', '.join(map(str, sorted(top_list)))})")
        for chain, names in sorted(top_list.items()):
            out_port = f"scan_out[{chain}]"
            order, inversions, error = trace_chain(top, top.port_net(f"scan_in[{chain}]"), names,
                                                   lambda inst, pin, port=out_port: inst == "" and pin == port)
            lengths[chain] = len(order)
            verdict(error is None, f"top chain {chain} runs from scan_in to scan_out ({error or f'{len(order)} flops'})")
            verdict(order == names, f"top chain {chain} follows its list "
                    f"({differences(order, names)} of {len(names)} places differ)")
            roots = {top.clock_root(top.pin_net(inst, "CLK")) for inst in order}
            verdict(roots == {("phase", 0)}, f"top chain {chain} flops all on shift phase 0 ({sorted(roots, key=str)[:3]})")
            hops = hop_figures(names, top_places, top_unit)
            if hops is None:
                verdict(False, f"top chain {chain} flops all placed in {args.top_def}")
                continue
            top_spacing = math.sqrt(top_area / max(sum(len(n) for n in top_list.values()), 1))
            mean = sum(hops) / len(hops)
            verdict(mean <= HOP_FACTOR * top_spacing, f"top chain {chain} in placement order "
                    f"(mean hop {mean:.2f} um, longest {max(hops):.2f} um, flop spacing over the die {top_spacing:.2f} um)")
        verdict(len(lengths) == all_chains, f"{all_chains} chains ({len(lengths)} traced)")

    # Judge the balance over every chain of the level
    if lengths:
        shortest, longest = min(lengths.values()), max(lengths.values())
        spread = (longest - shortest) / shortest if shortest else float("inf")
        verdict(spread <= BALANCE, f"{len(lengths)} chains within {BALANCE:.0%} of each other "
                f"({shortest} to {longest} flops, {spread:.1%})")
    for chain, count in sorted(tile_inversions.items()):
        print(f"chains: tile chain {chain} inverts {count} times from scan_in to scan_out")

    print(f"chains: {'PASS' if not failures else 'FAIL'} {args.level} ({len(failures)} failed)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
