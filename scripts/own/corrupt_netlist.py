#!/usr/bin/env python3
# Faulty netlist copies for the checks' own tests

import re
import sys

CELL_LINE = re.compile(r"^(\s*)([A-Za-z0-9_]+_ASAP7_75t_)([RLS]L?)(\s+)(\\\S+\s|\S+)", re.M)


def change_gate(text):
    # Turn the first two-input AND into an OR
    match = re.search(r"^(\s*)AND2x2_ASAP7_75t_R(\s+\S+\s*\(\.A\()", text, re.M)
    if not match:
        sys.exit("corrupt_netlist: no AND2x2_ASAP7_75t_R to change")
    print(f"corrupt_netlist: AND2x2 at offset {match.start()} is now OR2x2")
    return text[:match.start()] + match.group(1) + "OR2x2_ASAP7_75t_R" + match.group(2) + text[match.end():]


def swap_slvt(text):
    # Move every logic cell to SLVT, flops and clock gates aside
    count = 0

    def swap(match):
        nonlocal count
        if match.group(2).startswith(("SDFH", "ICG", "TAPCELL", "DECAP", "FILLER")):
            return match.group(0)
        count += 1
        return match.group(1) + match.group(2) + "SL" + match.group(4) + match.group(5)

    text = CELL_LINE.sub(swap, text)
    print(f"corrupt_netlist: {count} logic cells moved to SLVT")
    return text


def grow_hold(text):
    # Make every hold buffer the largest buffer
    text, count = re.subn(r"^(\s*)BUFx\w+_ASAP7_75t_([RLS]L?)(\s+hold\d+\s)", r"\1BUFx16f_ASAP7_75t_\2\3", text, flags=re.M)
    if count == 0:
        sys.exit("corrupt_netlist: no hold buffer to grow")
    print(f"corrupt_netlist: {count} hold buffers grown to BUFx16f")
    return text


def break_chain(text, chains_path):
    # Join a flop's scan input to the net before its chain neighbour, so that the neighbour drops out
    rows = [line.split("\t") for line in open(chains_path).read().splitlines()[1:]]
    chain = [row[2].replace("\\", "") for row in rows if row[0] == rows[0][0]]
    if len(chain) < 12:
        sys.exit("corrupt_netlist: chain too short to break")
    skipped, target = chain[9], chain[10]

    def si_net(name):
        pattern = re.compile(r"SDFH\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"corrupt_netlist: flop {name} not found")
        pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
        return match, pin

    skipped_match, skipped_pin = si_net(skipped)
    target_match, target_pin = si_net(target)
    start = target_match.start(1) + target_pin.start(1)
    end = target_match.start(1) + target_pin.end(1)
    print(f"corrupt_netlist: {target} now takes {skipped_pin.group(1).strip()} and skips {skipped}")
    return text[:start] + skipped_pin.group(1) + text[end:]


def cut_reset(text):
    # Hold the tile's retimed reset high, so that no register is ever reset
    text, count = re.subn(r"(SDFH\w+\s+\\u_input\.reset_n\S*\s+\([^;]*?\.D\()([^()]*)(\))", r"\g<1>1'b1\3", text)
    if count != 1:
        sys.exit("corrupt_netlist: no single retimed reset flop found")
    print("corrupt_netlist: u_input.reset_n now loads 1, so the reset never acts")
    return text


def hold_buffer(text, pins, what):
    # Make the one clock buffer whose pin list starts as given a hold buffer, which delays every register behind it
    pattern = re.compile(r"^(\s*)BUF\w+_ASAP7_75t_([RLS]L?)(\s+\S+\s+\(" + pins + r")", re.M)
    text, count = pattern.subn(r"\1HB4xp67_ASAP7_75t_\2\3", text)
    if count != 1:
        sys.exit(f"corrupt_netlist: no single buffer found on {what}")
    print(f"corrupt_netlist: the buffer on {what} is now HB4xp67, so the registers behind it are clocked later")
    return text


def late_leaf(text):
    # Delay the leaf of the tree that clocks the egress valid register
    flop = re.search(r"SDFH\w+\s+\\u_egress\.out_valid\S*\s+\(\.CLK\(([^()]*)\)", text)
    if not flop:
        sys.exit("corrupt_netlist: no egress valid register found")
    net = flop.group(1).strip()
    return hold_buffer(text, r"\.A\([^()]*\),\s*\.Y\(" + re.escape(net) + r"\)\)", f"the leaf {net}")


def slow_root(text):
    # Delay every register of the level at the buffer on its clock pin
    return hold_buffer(text, r"\.A\(clk\),", "the clk pin")


def bypass_hold(text):
    # Replace every hold buffer by a plain connection
    pattern = re.compile(r"^\s*BUFx\w+_ASAP7_75t_[RLS]L?\s+hold\d+\s+\(\.A\(([^()]*)\),\s*\.Y\(([^()]*)\)\);", re.M)
    text, count = pattern.subn(lambda match: f" assign {match.group(2).strip()} = {match.group(1).strip()} ;", text)
    if count == 0:
        sys.exit("corrupt_netlist: no hold buffer to bypass")
    print(f"corrupt_netlist: {count} hold buffers bypassed")
    return text


def ungate_phase(text):
    # Feed the clock multiplexer of tile pair 1 with test_clk itself in place of its phase
    gate = re.search(r"ICG\w+\s+\\u_test_clocks\.gen_phase\[1\]\.u_gate\.u_icg\s+\((.*?)\);", text, re.S)
    if not gate:
        sys.exit("corrupt_netlist: no gate of phase 1 found")
    source = re.search(r"\.CLK\(([^()]*)\)", gate.group(1)).group(1)
    text, count = re.subn(r"(AO22\w+\s+\\u_test_clocks\.gen_tile_mux\[1\]\.u_mux\.u_mux\s+\([^;]*?\.B1\()([^()]*)(\))",
                          lambda match: match.group(1) + source + match.group(3), text)
    if count != 1:
        sys.exit("corrupt_netlist: no single clock multiplexer of tile pair 1 found")
    print(f"corrupt_netlist: tile pair 1 now shifts on {source.strip()}, every test clock edge")
    return text


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("gate", "slvt", "hold", "unhold", "chain", "reset", "clock", "root", "phase"):
        sys.exit("usage: corrupt_netlist.py gate|slvt|hold|unhold|chain|reset|clock|root|phase NETLIST OUTPUT [CHAINS]")
    mode, source, output = sys.argv[1:4]
    text = open(source).read()
    if mode == "gate":
        text = change_gate(text)
    elif mode == "slvt":
        text = swap_slvt(text)
    elif mode == "hold":
        text = grow_hold(text)
    elif mode == "reset":
        text = cut_reset(text)
    elif mode == "clock":
        text = late_leaf(text)
    elif mode == "root":
        text = slow_root(text)
    elif mode == "unhold":
        text = bypass_hold(text)
    elif mode == "phase":
        text = ungate_phase(text)
    else:
        if len(sys.argv) < 5:
            sys.exit("corrupt_netlist: chain needs the chain list")
        text = break_chain(text, sys.argv[4])
    open(output, "w").write(text)


if __name__ == "__main__":
    main()
