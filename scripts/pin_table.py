#!/usr/bin/env python3
# Pin and clock tables of the top

import argparse
import re
import sys

START = ".. pin tables start"
END = ".. pin tables end"
EDGES = ("north", "east", "south", "west")
CORNERS = ("SS", "TT", "FF")


def fail(message):
    print(f"pin-table: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path} has no units, die area or pin section")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    pins = {}
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not (layer and place):
            fail(f"pin {name} in {path} has no layer or place")
        pins[name] = (layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale)
    if not pins:
        fail(f"no signal pins in {path}")
    return box, pins


def edge_of(box, x, y):
    gaps = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(gaps, key=gaps.get)


def along(edge, x, y):
    return x if edge in ("north", "south") else y


def split_name(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def span(places):
    low, high = min(places), max(places)
    return f"{low:.2f}" if high == low else f"{low:.2f} to {high:.2f}"


def read_lef_pin(path, pin):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    body = re.search(r"^\s*PIN %s\s*$(.*?)^\s*END %s\s*$" % (re.escape(pin), re.escape(pin)), text, re.M | re.S)
    if not (size and body):
        fail(f"{path} has no size or no pin {pin}")
    shape = re.search(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body.group(1))
    if not shape:
        fail(f"pin {pin} in {path} has no shape")
    x = (float(shape.group(2)) + float(shape.group(4))) / 2
    y = (float(shape.group(3)) + float(shape.group(5))) / 2
    box = [0.0, 0.0, float(size.group(1)), float(size.group(2))]
    return shape.group(1), x, y, box


def bit_ranges(bits):
    if bits == [None]:
        return ""
    runs = []
    for bit in sorted(bits):
        if runs and bit == runs[-1][1] + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ", ".join(f"[{high}:{low}]" if high != low else f"[{low}]" for low, high in reversed(runs))


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def group_rows(box, pins):
    groups = {}
    for name, (layer, x, y) in pins.items():
        base, bit = split_name(name)
        edge = edge_of(box, x, y)
        entry = groups.setdefault((base, edge), {"bits": [], "layers": set(), "places": []})
        entry["bits"].append(bit)
        entry["layers"].add(layer)
        entry["places"].append(along(edge, x, y))
    rows = []
    for (base, edge), entry in groups.items():
        low = min(entry["places"])
        rows.append((EDGES.index(edge), low, [f"``{base}{bit_ranges(entry['bits'])}``", edge,
                                              ", ".join(sorted(entry["layers"])), span(entry["places"]),
                                              str(len(entry["bits"]))]))
    return [row for _, _, row in sorted(rows, key=lambda item: (item[0], item[1]))]


def link_rows(box, pins, prefixes, count):
    widths = {}
    for name in pins:
        base, bit = split_name(name)
        if bit is not None and base.startswith(tuple(prefixes)):
            widths[base] = max(widths.get(base, 0), bit + 1)
    links = {}
    for name, (layer, x, y) in pins.items():
        base, bit = split_name(name)
        if base not in widths:
            continue
        if widths[base] % count:
            fail(f"{base} has {widths[base]} bits, which do not split into {count} links")
        prefix = next(prefix for prefix in prefixes if base.startswith(prefix))
        link = bit // (widths[base] // count)
        edge = edge_of(box, x, y)
        entry = links.setdefault((prefix, link), {"edges": set(), "layers": set(), "places": [], "pins": 0})
        entry["edges"].add(edge)
        entry["layers"].add(layer)
        entry["places"].append(along(edge, x, y))
        entry["pins"] += 1
    rows = []
    for (prefix, link), entry in sorted(links.items()):
        if len(entry["edges"]) != 1:
            fail(f"link {prefix}*[{link}] has pins on {', '.join(sorted(entry['edges']))}")
        rows.append([f"``{prefix}*`` link {link}", entry["edges"].pop(), ", ".join(sorted(entry["layers"])),
                     span(entry["places"]), str(entry["pins"])])
    if not rows:
        fail(f"no link buses found for {', '.join(prefixes)}")
    return rows


def liberty_group(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail("unbalanced Liberty group")


def tree_delays(path, clock, slew):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', body)
        if index:
            templates[name] = [float(value) for value in index.group(1).split(",")]
    pin = re.search(r'\bpin\("?%s"?\)\s*\{' % re.escape(clock), text)
    if not pin:
        fail(f"{path} has no pin {clock}")
    body = liberty_group(text, pin.start())
    delays = {}
    for timing in re.finditer(r"timing\(\)\s*\{", body):
        group = liberty_group(body, timing.start())
        kind = re.search(r"timing_type\s*:\s*(\w+)_clock_tree_path", group)
        table = re.search(r'cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)', group)
        if not (kind and table):
            continue
        if table.group(1) not in templates:
            fail(f"{path} has no index for template {table.group(1)}")
        index = templates[table.group(1)]
        values = [float(value) for value in table.group(2).split(",")]
        delays[kind.group(1)] = interpolate(index, values, slew)
    if set(delays) != {"min", "max"}:
        fail(f"{path} gives no clock tree path for {clock}")
    return delays


def interpolate(index, values, point):
    if len(index) != len(values) or len(index) < 2:
        fail("clock tree path table does not match its index")
    for low in range(len(index) - 1):
        if point <= index[low + 1] or low == len(index) - 2:
            share = (point - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--top-libs", nargs=3, required=True, metavar=CORNERS)
    parser.add_argument("--tile-libs", nargs=3, required=True, metavar=CORNERS)
    parser.add_argument("--clocks", nargs="+", default=["clk", "hclk", "test_clk"])
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-clock", default="clk")
    parser.add_argument("--links", nargs="+", default=["in_", "out_"])
    parser.add_argument("--link-count", type=int, default=8)
    parser.add_argument("--slew", type=float, default=20.0)
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    # Read the placed pins and hold the final layout to them
    box, pins = read_def(args.placed)
    final_box, final_pins = read_def(args.final_def)
    moved = sorted(name for name in pins if final_pins.get(name) != pins[name])
    if final_box != box or moved or set(final_pins) != set(pins):
        fail(f"the final layout moves {len(moved)} pins, {', '.join(moved[:5])}, or changes the die")
    print(f"pin-table: {len(pins)} signal pins from {args.placed}, the same in {args.final_def}")

    # Build the tables
    lines = [START, f".. Generated by scripts/pin_table.py (make pin-table) from {args.placed.split('/')[-1]} and the "
             f"Liberty views; edit the generator, not these lines.", ""]
    lines += list_table("Pin groups of the placed top, positions along the edge from the south-west corner (um)",
                        ["pins", "edge", "layer", "position", "count"], group_rows(box, pins), [40, 10, 10, 25, 10])
    lines.append("")
    lines += list_table("Ingress and egress links, by link", ["link", "edge", "layer", "position", "pins"],
                        link_rows(box, pins, args.links, args.link_count), [30, 10, 10, 25, 10])
    lines.append("")
    clock_rows = []
    for clock in args.clocks:
        if clock not in pins:
            fail(f"clock {clock} is no pin of {args.placed}")
        layer, x, y = pins[clock]
        edge = edge_of(box, x, y)
        delays = [tree_delays(path, clock, args.slew) for path in args.top_libs]
        clock_rows.append([f"``{clock}``", f"{edge}, {layer}, {along(edge, x, y):.2f}"]
                          + [f"{delay['min']:.0f} to {delay['max']:.0f}" for delay in delays])
    delays = [tree_delays(path, args.tile_clock, args.slew) for path in args.tile_libs]
    layer, x, y, tile_box = read_lef_pin(args.tile_lef, args.tile_clock)
    edge = edge_of(tile_box, x, y)
    place = f"{along(edge, x, y):.2f} on the tile's {'spine' if edge == 'south' else edge} edge, {layer}"
    clock_rows.append([f"``{args.tile_clock}`` of ``xbar_tile``", place]
                      + [f"{delay['min']:.0f} to {delay['max']:.0f}" for delay in delays])
    lines += list_table(f"Clock insertion delay from the pin, early to late, at {args.slew:.0f} ps input slew (ps)",
                        ["clock pin", "edge, layer, position (um)"] + list(CORNERS), clock_rows,
                        [20, 30, 15, 15, 15])
    lines.append(END)

    # Put the tables between the markers of the document
    text = open(args.doc).read()
    if text.count(START) != 1 or text.count(END) != 1:
        fail(f"{args.doc} needs exactly one '{START}' and one '{END}' line")
    head, rest = text.split(START)
    _, tail = rest.split(END)
    with open(args.doc, "w") as handle:
        handle.write(head + "\n".join(lines) + tail)
    print(f"pin-table: {len(clock_rows)} clock rows and the pin groups written into {args.doc}")


if __name__ == "__main__":
    main()
