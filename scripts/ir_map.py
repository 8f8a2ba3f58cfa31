#!/usr/bin/env python3
# Static drop map of both rails

import argparse
import csv
import json
import math
import re
import struct
import sys
import zlib

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = ("VDD", "VSS")
BACKGROUND = (64, 64, 64)
INK = (255, 255, 255)
PAPER = (24, 24, 24)
STOPS = [(0.0, (48, 18, 59)), (0.25, (40, 120, 230)), (0.5, (30, 210, 170)), (0.75, (240, 200, 40)), (1.0, (200, 20, 20))]

# Glyphs of 5 by 7 pixels for the labels
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    " ": ["00000"] * 7,
}


def fail(message):
    print(f"ir-map: FAIL, {message}")
    sys.exit(1)


def read_die(path):
    units = die = None
    try:
        with open(path) as layout:
            for line in layout:
                if match := re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line):
                    units = float(match[1])
                elif match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line):
                    die = [int(value) for value in match.groups()]
                if units and die:
                    return [value / units for value in die]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    fail(f"{path} has no units or die area")


def read_nodes(path, rail, volts):
    """List (x, y, drop in V, instance) of every node, the drop taken from the rail's own level."""
    nodes = []
    try:
        with open(path, newline="") as table:
            rows = csv.reader(table)
            header = next(rows, None)
            if header != HEADER:
                fail(f"{path} does not start with the columns {','.join(HEADER)}")
            for number, row in enumerate(rows, 2):
                try:
                    if len(row) != len(HEADER):
                        raise ValueError
                    x, y, voltage = float(row[3]), float(row[4]), float(row[5])
                    if not all(map(math.isfinite, (x, y, voltage))):
                        raise ValueError
                except ValueError:
                    fail(f"{path} line {number} is not read: {','.join(row)[:80]}")
                drop = volts - voltage if rail == "VDD" else voltage
                # A node past its rail's level, or halfway to the other rail, means a wrong level or a swapped file
                if drop < -1e-4 or drop > volts / 2:
                    fail(f"{path} line {number} lies {drop * 1e3:.2f} mV from the {rail} level of "
                         f"{volts if rail == 'VDD' else 0} V")
                nodes.append((x, y, drop, f"{row[0]}/{row[1]}".replace("\\", "")))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not nodes:
        fail(f"{path} holds no node")
    return nodes


def read_power(path):
    """Power in mW from a sign-off report or from the log of the shift drop."""
    try:
        with open(path) as source:
            content = source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if path.endswith(".json"):
        try:
            return float(json.loads(content)["checks"]["power"]["figures"]["power_mw"]["value"])
        except (ValueError, KeyError, TypeError):
            fail(f"{path} gives no power_mw")
    # Take the power that the grid carries, which at the top includes the tiles
    if match := re.search(r"^shift_ir: \S+ VDD carries ([0-9.]+) mW", content, re.M):
        return float(match[1])
    fail(f"{path} gives no power on VDD")


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, start), (high, end) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(start, end))
    return STOPS[-1][1]


def panel(nodes, die, width, scale):
    """Rows of pixels, each the worst drop of the nodes that fall in it."""
    left, bottom, right, top = die
    height = max(1, round(width * (top - bottom) / (right - left)))
    worst = [[None] * width for _ in range(height)]
    for x, y, drop, _ in nodes:
        column = min(width - 1, max(0, int((x - left) / (right - left) * width)))
        row = min(height - 1, max(0, int((top - y) / (top - bottom) * height)))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    # Fill single empty pixels between the cell rows from their neighbours
    for _ in range(2):
        filled = [line[:] for line in worst]
        for row in range(height):
            for column in range(width):
                if worst[row][column] is None:
                    around = [worst[r][c] for r in (row - 1, row, row + 1) for c in (column - 1, column, column + 1)
                              if 0 <= r < height and 0 <= c < width and worst[r][c] is not None]
                    if len(around) >= 3:
                        filled[row][column] = max(around)
        worst = filled
    return [[BACKGROUND if drop is None else colour(drop / scale) for drop in line] for line in worst]


def text(image, x, y, words, size=1):
    for character in words:
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(size):
                        for dx in range(size):
                            image[y + row * size + dy][x + column * size + dx] = INK
        x += 6 * size


def write_png(path, image):
    height, width = len(image), len(image[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True)
    parser.add_argument("--vss", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--share-pct", type=float, help="share of the drop that the level is held to, also the top of the colour scale")
    parser.add_argument("--power", help="sign-off report.json or shift drop log that gives the power")
    parser.add_argument("--width", type=int, default=240, help="width of each rail's panel in pixels")
    parser.add_argument("--name", default="map")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die = read_die(args.layout)
    nodes = {"VDD": read_nodes(args.vdd, "VDD", args.volts), "VSS": read_nodes(args.vss, "VSS", args.volts)}

    if args.power:
        print(f"ir-map: {args.name} power {read_power(args.power):.2f} mW from {args.power}")

    # Report the worst node of each rail, and its drop at 1.25 times the current
    worst_mv = 0.0
    for rail in RAILS:
        x, y, drop, where = max(nodes[rail], key=lambda node: node[2])
        worst_mv = max(worst_mv, drop * 1e3)
        percent = 100 * drop / args.volts
        share = f", share {args.share_pct}%" if args.share_pct else ""
        print(f"ir-map: {args.name} {rail} worst drop {drop * 1e3:.2f} mV, {percent:.3f}% of {args.volts} V{share}, "
              f"at 1.25 times {1.25 * drop * 1e3:.2f} mV, {1.25 * percent:.3f}%, at {where} ({x:.2f}, {y:.2f}), "
              f"{len(nodes[rail])} nodes")

    # Draw the panels side by side with a colour bar on the right
    scale_mv = args.share_pct * args.volts * 10 if args.share_pct else worst_mv
    if scale_mv <= 0:
        fail(f"{args.name} has no drop to scale the colours by")
    panels = [panel(nodes[rail], die, args.width, scale_mv * 1e-3) for rail in RAILS]
    margin, label, bar = 8, 16, 14
    height = len(panels[0])
    scale_text = f"{scale_mv:.2f} mV"
    width = 3 * margin + 2 * args.width + margin + bar + 6 + 6 * len(scale_text) + margin
    image = [[PAPER] * width for _ in range(height + label + 2 * margin)]
    for index, (rail, pixels) in enumerate(zip(RAILS, panels)):
        left = margin + index * (args.width + margin)
        text(image, left, margin, rail)
        for row, line in enumerate(pixels):
            image[margin + label + row][left:left + args.width] = line
    bar_left = 3 * margin + 2 * args.width
    for row in range(height):
        shade = colour(1.0 - row / max(1, height - 1))
        image[margin + label + row][bar_left:bar_left + bar] = [shade] * bar
    text(image, bar_left + bar + 6, margin + label, scale_text)
    text(image, bar_left + bar + 6, margin + label + height - 7, "0 mV")
    write_png(args.output, image)
    print(f"ir-map: {args.name} map in {args.output}, colours from 0 to {scale_mv:.2f} mV")


if __name__ == "__main__":
    main()
