# Structural netlist reader

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []


def tokens_of(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read(path, wanted=None):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    tokens = tokens_of(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module, position = read_module(tokens, position + 1, path)
        if wanted is None or module.name in wanted:
            modules[module.name] = module
    if not modules:
        raise NetlistError(f"no module read from {path}")
    return modules


def expect(tokens, position, value, path):
    if position >= len(tokens) or tokens[position] != value:
        found = tokens[position] if position < len(tokens) else "end of file"
        raise NetlistError(f"{path}: expected '{value}', found '{found}'")
    return position + 1


def read_expression(tokens, position, path):
    """Return the bits of one connection, most significant first, and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = read_expression(tokens, position, path)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        size, value = token.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        width = int(size) if size else 32
        if base == "b":
            bits = digits.zfill(width)[-width:]
        elif base == "h":
            bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits).zfill(width)[-width:]
        elif base == "d" and digits.isdigit():
            bits = format(int(digits), "b").zfill(width)[-width:]
        else:
            raise NetlistError(f"{path}: constant {token} not read")
        return [f"1'b{bit}" for bit in bits], position + 1
    name = plain(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            position = expect(tokens, position + 4, "]", path)
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
        position = expect(tokens, position + 2, "]", path)
        return [f"{name}[{high}]"], position
    return [("@", name)], position


def read_module(tokens, position, path):
    module = Module(plain(tokens[position]))
    position += 1
    if tokens[position] == "(":
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                module.ports.append(plain(tokens[position]))
            position += 1
        position += 1
    position = expect(tokens, position, ";", path)
    while tokens[position] != "endmodule":
        word = tokens[position]
        if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            position = read_declaration(module, tokens, position, path)
        elif word == "assign":
            position = read_assign(module, tokens, position + 1, path)
        elif word in (";",):
            position += 1
        else:
            position = read_instance(module, tokens, position, path)
    return module, position + 1


def read_declaration(module, tokens, position, path):
    kind = tokens[position]
    position += 1
    width = None
    while tokens[position] in ("wire", "reg", "signed"):
        position += 1
    if tokens[position] == "[":
        high, low = int(tokens[position + 1]), int(tokens[position + 3])
        width = (high, low)
        position = expect(tokens, position + 4, "]", path)
    while tokens[position] != ";":
        if tokens[position] != ",":
            name = plain(tokens[position])
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if width:
                module.widths[name] = width
        position += 1
    return position + 1


def read_assign(module, tokens, position, path):
    left, position = read_expression(tokens, position, path)
    position = expect(tokens, position, "=", path)
    right, position = read_expression(tokens, position, path)
    position = expect(tokens, position, ";", path)
    module.aliases.append((left, right))
    return position


def read_instance(module, tokens, position, path):
    cell = plain(tokens[position])
    position += 1
    if tokens[position] == "#":
        depth = 0
        position += 1
        while True:
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        position += 1
    name = plain(tokens[position])
    position = expect(tokens, position + 1, "(", path)
    pins = {}
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != ".":
            raise NetlistError(f"{path}: instance {name} of {cell} connects by order, which is not read")
        pin = plain(tokens[position + 1])
        position = expect(tokens, position + 2, "(", path)
        bits, position = read_expression(tokens, position, path)
        position = expect(tokens, position, ")", path)
        pins[pin] = bits
    position = expect(tokens, position + 1, ";", path)
    if name in module.instances:
        raise NetlistError(f"{path}: instance {name} appears twice in {module.name}")
    module.instances[name] = (cell, pins)
    return position


def bit_names(module, bits):
    """Expand whole-bus references into single bits."""
    names = []
    for bit in bits:
        if isinstance(bit, tuple):
            name = bit[1]
            if name in module.widths:
                high, low = module.widths[name]
                step = -1 if high >= low else 1
                names.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                names.append(name)
        else:
            names.append(bit)
    return names


class Nets:
    """Joins the nets that assigns make equal."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.aliases:
            left_bits = bit_names(module, left)
            right_bits = bit_names(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"assign of unequal widths in {module.name}: {left_bits[:2]} and {right_bits[:2]}")
            for a, b in zip(left_bits, right_bits):
                self.join(a, b)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            following = self.parent.get(net, net)
            self.parent[net] = root
            net = following
        return root

    def join(self, a, b):
        root_a, root_b = self.find(a), self.find(b)
        if root_a != root_b:
            self.parent[root_a] = root_b


def connectivity(module, output_pins):
    """Map each net to its driver (instance, pin) and to its loads.

    output_pins(cell) gives the output pin names of a cell, or None for an unknown cell."""
    nets = Nets(module)
    drivers = {}
    loads = {}
    for name, (cell, pins) in module.instances.items():
        outputs = output_pins(cell)
        if outputs is None:
            raise NetlistError(f"cell {cell} of {name} has no known pins")
        for pin, bits in pins.items():
            for index, bit in enumerate(bit_names(module, bits)):
                net = nets.find(bit)
                key = (name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]")
                if pin in outputs:
                    drivers[net] = key
                else:
                    loads.setdefault(net, []).append(key)
    for port, direction in module.directions.items():
        for bit in bit_names(module, [("@", port)]):
            net = nets.find(bit)
            if direction == "input":
                drivers[net] = ("", bit)
            else:
                loads.setdefault(net, []).append(("", bit))
    return nets, drivers, loads


def fail(message):
    print(message)
    sys.exit(2)
