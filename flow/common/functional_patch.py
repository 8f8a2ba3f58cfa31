#!/usr/bin/env python3
"""Functional ECO patch from a resynthesized netlist onto a routed one.

Compares each register, macro input and output port of the new netlist with the placed netlist by random
simulation, then writes the cells that the changed and new endpoints need as a Tcl patch. A cone stops at
registers, ports and macros, and at any placed net whose simulated value equals the new net's, so that the
released logic is reused wherever it already computes the value.
"""

import argparse
import gzip
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "own"))
import netlist  # noqa: E402
import numpy  # noqa: E402

WIDTH = 16384
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"functional patch: FAIL {message}")
    sys.exit(1)


# Liberty cells: pin directions, output functions, and whether the cell holds state
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
            if match:
                cell = {"name": match.group(1), "inputs": [], "outputs": {}, "state": False}
                cells[cell["name"]] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match:
                    pin = match.group(1)
                    pin_depth = depth
                    direction = None
                elif re.match(r"(ff|latch|statetable)\s*\(", stripped):
                    cell["state"] = True
                elif "clock_gating_integrated_cell" in stripped:
                    cell["state"] = cell["clock"] = True
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        direction = match.group(1)
                        if direction == "input":
                            cell["inputs"].append(pin)
                        elif direction == "output":
                            cell["outputs"].setdefault(pin, None)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match and direction == "output":
                        cell["outputs"][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


# Liberty function to a Python expression over bit-parallel integers
def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&|+^]|[01]", text)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            value = f"(MASK ^ {primary()})"
        elif token == "(":
            value = expression()
            position += 1
        elif token in ("0", "1"):
            value = "MASK" if token == "1" else "0"
        else:
            if token not in inputs:
                raise ValueError(f"unknown pin {token} in {text}")
            value = f"v[{token!r}]"
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = f"(MASK ^ {value})"
        return value

    def term():
        nonlocal position
        value = primary()
        while position < len(tokens) and (tokens[position] in ("*", "&", "^") or tokens[position] not in ("+", "|", ")")):
            if tokens[position] in ("*", "&"):
                position += 1
                value = f"({value} & {primary()})"
            elif tokens[position] == "^":
                position += 1
                value = f"({value} ^ {primary()})"
            else:
                value = f"({value} & {primary()})"
        return value

    def expression():
        nonlocal position
        value = term()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            value = f"({value} | {term()})"
        return value

    code = expression()
    return eval(f"lambda v: {code}", {"MASK": MASK})


# Biased stretches make patterns such as an all-zero bitmap or a full counter common enough to tell apart
BIASES = (0.5, 1 / 16, 15 / 16, 1 / 64, 63 / 64, 1 / 4, 3 / 4)
SEGMENTS = 16


def random_word(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = numpy.random.default_rng(seed)
    size = WIDTH // SEGMENTS
    parts = []
    for segment in range(SEGMENTS):
        bias = BIASES[0] if segment < 4 else BIASES[generator.integers(1, len(BIASES))]
        parts.append(generator.random(size) < bias)
    bits = numpy.packbits(numpy.concatenate(parts), bitorder="little")
    return int.from_bytes(bits.tobytes(), "little")


def base_name(instance):
    return instance.split("$")[0]


class Design:
    """One flat netlist, simulated from random register, macro and port values."""

    def __init__(self, path, top, cells, constants):
        modules = netlist.read(path, {top})
        self.module = modules[top]
        self.cells = cells
        self.instances = self.module.instances

        def outputs(cell):
            if cell in cells:
                return set(cells[cell]["outputs"])
            return None

        self.nets, self.drivers, self.loads = netlist.connectivity(self.module, outputs)
        self.pin_net = {}
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                names = netlist.bit_names(self.module, bits)
                for index, bit in enumerate(names):
                    key = pin if len(names) == 1 else f"{pin}[{len(names) - 1 - index}]"
                    self.pin_net[(name, key)] = self.nets.find(bit)
        self.constants = constants
        self.values = {}
        self.tainted = {}

    def is_state(self, instance):
        """Registers, clock gates and macros: cells whose outputs the simulation takes as free values."""
        cell = self.instances[instance][0]
        info = self.cells[cell]
        if cell.startswith(("TIEHI", "TIELO")):
            return False
        return info["state"] or not info["outputs"] or None in info["outputs"].values()

    def source_key(self, driver):
        instance, pin = driver
        if instance == "":
            return f"port {pin}"
        return f"state {base_name(instance)} {pin}"

    def value(self, net):
        """Simulated value of a net and whether it depends on a test or clock input."""
        if net in self.values:
            return self.values[net], self.tainted[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current], self.tainted[current] = (MASK if current == "1'b1" else 0), False
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current], self.tainted[current] = 0, False
                stack.pop()
                continue
            instance, pin = driver
            if instance == "":
                port = pin.split("[")[0]
                if pin in self.constants or port in self.constants:
                    constant = self.constants.get(pin, self.constants.get(port))
                    self.values[current], self.tainted[current] = (MASK if constant else 0), True
                else:
                    self.values[current], self.tainted[current] = random_word(self.source_key(driver)), False
                stack.pop()
                continue
            cell = self.instances[instance][0]
            info = self.cells[cell]
            if self.is_state(instance):
                self.values[current] = random_word(self.source_key(driver))
                self.tainted[current] = info.get("clock", False)
                stack.pop()
                continue
            if cell.startswith("TIEHI"):
                self.values[current], self.tainted[current] = MASK, False
                stack.pop()
                continue
            if cell.startswith("TIELO"):
                self.values[current], self.tainted[current] = 0, False
                stack.pop()
                continue
            inputs = [self.pin_net.get((instance, name), None) for name in info["inputs"]]
            missing = [item for item in inputs if item is not None and item not in self.values]
            if missing:
                stack.extend(missing)
                continue
            pins = {}
            taint = False
            for name, item in zip(info["inputs"], inputs):
                pins[name] = self.values[item] if item is not None else 0
                taint = taint or (self.tainted[item] if item is not None else False)
            for name, function in info["outputs"].items():
                output = self.pin_net.get((instance, name))
                if output is None:
                    continue
                if function is None:
                    fail(f"{cell} output {name} has no function")
                info.setdefault("compiled", {})
                if name not in info["compiled"]:
                    info["compiled"][name] = compile_function(function, info["inputs"])
                self.values[output] = info["compiled"][name](pins) & MASK
                self.tainted[output] = taint
            stack.pop()
        return self.values[net], self.tainted[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--placed", required=True, help="netlist of the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in both")
    parser.add_argument("--clock", action="append", default=[], help="clock ports, whose nets are never reused")
    parser.add_argument("--changed", action="append", default=[], help="pattern of released registers that may change")
    parser.add_argument("--ignore-port", action="append", default=[], help="pattern of output ports not compared")
    parser.add_argument("--prefix", default="eco_", help="name prefix of the added cells and nets")
    parser.add_argument("--out", help="Tcl patch")
    parser.add_argument("--report")
    parser.add_argument("--check", action="store_true", help="only check that the placed netlist needs no patch")
    parser.add_argument("--released-next", action="append", default=[],
                        help="pattern of new nets that hold a changed register's released next value, which its cone "
                             "takes from the placed net of that value")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    constants = {}
    for item in arguments.constant:
        port, value = item.split("=")
        constants[port] = int(value)
    for clock in arguments.clock:
        constants.setdefault(clock, 0)

    print("functional patch: reading the netlists")
    new = Design(arguments.new, arguments.top, cells, constants)
    placed = Design(arguments.placed, arguments.top, cells, constants)
    for design in (new, placed):
        unknown = sorted({cell for cell, _ in design.instances.values() if cell not in cells})
        if unknown:
            fail(f"cells without a Liberty view: {unknown[:5]}")

    # Pair the registers and macros by name
    placed_state = {}
    for name in placed.instances:
        if placed.is_state(name):
            placed_state[base_name(name)] = name
    new_state = {name: placed_state.get(base_name(name)) for name in new.instances if new.is_state(name)}
    added = sorted(name for name, match in new_state.items() if match is None)
    print(f"functional patch: {len(new_state)} registers and macros, {len(added)} new")

    # Index the placed nets by value, leaving out constants, rare values and nets behind test or clock inputs
    placed_by_value = {}
    for net, driver in placed.drivers.items():
        value, taint = placed.value(net)
        ones = bin(value).count("1")
        if taint or ones < 64 or ones > WIDTH - 64:
            continue
        instance = driver[0]
        rank = 2 if instance == "" else (1 if placed.is_state(instance) else 0)
        if value not in placed_by_value or rank < placed_by_value[value][0]:
            placed_by_value[value] = (rank, net)

    # Find the endpoints whose function changed
    targets = []
    unexpected = []
    for name, match in sorted(new_state.items()):
        cell = new.instances[name][0]
        info = cells[cell]
        for pin in info["inputs"]:
            net = new.pin_net.get((name, pin))
            if net is None or pin in ("CLK", "clk", "rclk", "wclk", "clock"):
                continue
            if match is None:
                targets.append((name, pin))
                continue
            placed_net = placed.pin_net.get((match, pin))
            new_value, _ = new.value(net)
            placed_value, _ = placed.value(placed_net) if placed_net else (None, None)
            # A change can show on rare inputs only, so named registers are patched whatever the simulation shows
            if any(re.fullmatch(pattern, base_name(name)) for pattern in arguments.changed):
                targets.append((name, pin))
            elif new_value != placed_value:
                unexpected.append(f"{name}/{pin}")
    for port, direction in new.module.directions.items():
        if direction != "output" or any(re.fullmatch(pattern, port) for pattern in arguments.ignore_port):
            continue
        for bit in netlist.bit_names(new.module, [("@", port)]):
            net = new.nets.find(bit)
            placed_net = placed.nets.find(bit)
            if new.value(net)[0] != placed.value(placed_net)[0]:
                unexpected.append(f"port {bit}")
    if unexpected:
        fail(f"{len(unexpected)} endpoints changed that the change does not name: {unexpected[:10]}")
    changed = sorted({name for name, _ in targets if new_state[name] is not None})
    if arguments.check:
        if targets:
            fail(f"the placed netlist still lacks {len(targets)} endpoints of the new one: {[f'{n}/{p}' for n, p in targets[:10]]}")
        print(f"functional patch: PASS, all {len(new_state)} registers and macros and every output compute the same as the new netlist")
        return
    print(f"functional patch: {len(changed)} released registers change, {len(targets)} endpoint pins to drive")

    # Copy each endpoint's cone until it meets a register, a port, a macro or a placed net of the same value
    mapped = {}
    exact = {}
    copies = {}
    order = []
    ties = {}

    # Inside the cone of a released register that changes, a placed net may differ from the new one on rare inputs
    # that the simulation never met, so such cones are copied whole.
    def map_net(net, reuse):
        table = mapped if reuse else exact
        if net in table:
            return table[net]
        if reuse and net in exact:
            return exact[net]
        item = map_cell(net, reuse)
        table[net] = item
        return item

    def map_cell(net, reuse):
        table = mapped if reuse else exact
        if net in ("1'b0", "1'b1"):
            kind = "TIEHIx1_ASAP7_75t_R" if net == "1'b1" else "TIELOx1_ASAP7_75t_R"
            ties.setdefault(kind, f"{arguments.prefix}tie_{len(ties)}")
            table[net] = ("new", f"{ties[kind]}_net")
            return table[net]
        driver = new.drivers.get(net)
        if driver is None:
            fail(f"net {net} of the new netlist has no driver")
        instance, pin = driver
        if instance == "":
            table[net] = ("port", pin)
            return table[net]
        if new.is_state(instance):
            match = new_state[instance]
            table[net] = ("pin", match, pin) if match else ("new", f"{arguments.prefix}{instance}/{pin}")
            return table[net]
        value, taint = new.value(net)
        ones = bin(value).count("1")
        if reuse and not taint and 64 <= ones <= WIDTH - 64 and value in placed_by_value:
            table[net] = ("net", placed_by_value[value][1])
            return table[net]
        if not reuse and not taint and value in released_next and any(
                re.fullmatch(pattern, net.lstrip("\\").strip()) for pattern in arguments.released_next):
            table[net] = ("net", released_next[value])
            return table[net]
        name = f"{arguments.prefix}{len(copies)}"
        copies[(instance, reuse)] = name
        cell = new.instances[instance][0]
        for output in cells[cell]["outputs"]:
            output_net = new.pin_net.get((instance, output))
            if output_net is not None:
                table[output_net] = ("new", f"{name}/{output}")
        inputs = {}
        for input_pin in cells[cell]["inputs"]:
            input_net = new.pin_net.get((instance, input_pin))
            inputs[input_pin] = map_net(input_net, reuse) if input_net is not None else None
        order.append((name, cell, inputs, {output: new.pin_net.get((instance, output)) for output in cells[cell]["outputs"]}))
        return table[net]

    # A changed register's own released next value, where the new netlist keeps it as a net of its own and the
    # command line names that net, is the one placed net that its cone reuses: the change then adds logic beside the
    # released cone and removes none of it. A net that only happens to match on the drawn patterns is never taken
    # (the state bit of the AHB side matched its released value in every pattern, and the proof failed).
    released_next = {}
    if arguments.released_next:
        for name, pin in targets:
            match = new_state[name]
            if match is None:
                continue
            placed_net = placed.pin_net.get((match, pin))
            value, taint = placed.value(placed_net) if placed_net else (None, True)
            ones = bin(value).count("1") if value is not None else 0
            if not taint and 64 <= ones <= WIDTH - 64:
                released_next[value] = placed_net

    sys.setrecursionlimit(100000)
    endpoints = []
    for name, pin in sorted(targets, key=lambda target: new_state[target[0]] is None):
        reuse = new_state[name] is None
        endpoints.append((name, pin, map_net(new.pin_net[(name, pin)], reuse)))

    # Write the patch as calls to the applying script's procedures
    def reference(item):
        kind = item[0]
        if kind == "port":
            return f"port {{{item[1]}}}"
        if kind == "pin":
            return f"pin {{{item[1]}}} {item[2]}"
        if kind == "net":
            return f"net {{{placed_net_name(item[1])}}}"
        return f"new {{{item[1]}}}"

    def placed_net_name(net):
        return net

    clocks = {}
    with open(arguments.out, "w") as handle:
        handle.write("# Functional patch, written by flow/common/functional_patch.py\n")
        for kind, name in ties.items():
            handle.write(f"patch_cell {{{name}}} {kind}\n")
            pin = "H" if kind.startswith("TIEHI") else "L"
            handle.write(f"patch_output {{{name}}} {pin} {{{name}_net}}\n")
        for name, cell, inputs, outputs in order:
            handle.write(f"patch_cell {{{name}}} {cell}\n")
            for output, net in outputs.items():
                if net is not None:
                    handle.write(f"patch_output {{{name}}} {output} {{{name}/{output}}}\n")
        for name in added:
            cell = new.instances[name][0]
            handle.write(f"patch_register {{{name}}} {cell}\n")
            for output in cells[cell]["outputs"]:
                if new.pin_net.get((name, output)) is not None:
                    handle.write(f"patch_output {{{name}}} {output} {{{arguments.prefix}{name}/{output}}}\n")
            clock_net = new.pin_net.get((name, "CLK"))
            if clock_net not in clocks:
                peers = [match for other, match in new_state.items()
                         if match and new.pin_net.get((other, "CLK")) == clock_net]
                if not peers:
                    fail(f"no released register shares the clock of {name}")
                clocks[clock_net] = len(clocks)
                handle.write(f"patch_clock_group {clocks[clock_net]} {{{' '.join('{' + peer + '}' for peer in peers)}}}\n")
            handle.write(f"patch_clock {{{name}}} {clocks[clock_net]}\n")
        for name, cell, inputs, outputs in order:
            for pin, item in inputs.items():
                if item is not None:
                    handle.write(f"patch_connect {{{name}}} {pin} {reference(item)}\n")
        for name, pin, item in endpoints:
            target = name if new_state[name] is None else new_state[name]
            handle.write(f"patch_connect {{{target}}} {pin} {reference(item)}\n")

    reused = len({item for item in list(mapped.values()) + list(exact.values()) if item[0] == "net"})
    with open(arguments.report, "w") as handle:
        handle.write(f"registers added\t{len(added)}\n")
        handle.write(f"cells copied\t{len(order) + len(ties)}\n")
        handle.write(f"released registers changed\t{len(changed)}\n")
        handle.write(f"placed nets reused\t{reused}\n")
        handle.write(f"cells copied for released registers\t{sum(1 for key in copies if not key[1])}\n")
        for name in changed:
            handle.write(f"changed\t{name}\n")
        for name in added:
            handle.write(f"added\t{name}\n")
    print(f"functional patch: {len(added)} registers added, {len(order) + len(ties)} cells copied, "
          f"{len(changed)} released registers change, {reused} placed nets reused")


if __name__ == "__main__":
    main()
