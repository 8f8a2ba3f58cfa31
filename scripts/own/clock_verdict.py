#!/usr/bin/env python3
# Clock figure verdicts

import argparse
import os
import re
import sys

ARRIVALS = re.compile(r"^clock: (\S+)\s+(SS|FF) (func|shift)\s+(\S+)\s+(\d+) registers, "
                      r"insertion\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) ps, skew\s+([\d.]+) ps$")
PORTS = re.compile(r"^clock: (\S+)\s+(SS|FF) (func|shift)\s+(\S+)\s+(\d+) port registers, offset\s+([\d.]+) ps "
                   r"from (-?[\d.]+) ps, worst (.*)$")
CORNERS = ("SS", "FF")


class Figures:
    def __init__(self, folder):
        self.folder = folder
        self.arrivals = {}
        self.ports = {}
        self.misses = 0
        self.unmeasured = 0

    def read(self, name):
        # Read the figures of one session log, keyed by level, corner, mode and clock or group
        path = os.path.join(self.folder, name)
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"clock-figures: cannot read {path}: {error}")
            self.unmeasured += 1
            return
        for line in lines:
            match = ARRIVALS.match(line)
            if match:
                corner, mode, group, count, low, mean, high = match.groups()[1:8]
                self.arrivals[name, corner, mode, group] = (int(count), float(low), float(mean), float(high))
                continue
            match = PORTS.match(line)
            if match:
                corner, mode, clock, count, offset, reference, worst = match.groups()[1:]
                self.ports[name, corner, mode, clock] = (int(count), float(offset), float(reference), worst)

    def missing(self, label, source):
        print(f"clock-figures: {label:<48} not measured ({source} has no such line)  FAIL")
        self.unmeasured += 1

    def judge(self, label, value, limit, passed):
        verdict = "PASS" if passed else "FAIL"
        if not passed:
            self.misses += 1
        print(f"clock-figures: {label:<48} {value:<40} limit {limit:<8} {verdict}")

    def mean(self, key, label):
        # Return the mean arrival of a group with registers, or None after reporting it as not measured
        if key not in self.arrivals or self.arrivals[key][0] == 0:
            self.missing(label, key[0])
            return None
        return self.arrivals[key][2]

    def port_offset(self, key, label, limit):
        if key not in self.ports or self.ports[key][0] == 0:
            self.missing(label, key[0])
            return
        count, offset, reference, worst = self.ports[key]
        self.judge(label, f"{offset:.1f} ps from {reference:.1f} ps, {count} registers", f"{limit:g} ps", offset <= limit)
        if offset > limit:
            print(f"clock-figures:   worst {worst}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--top-mean", type=float, required=True)
    parser.add_argument("--tile-balance", type=float, required=True)
    parser.add_argument("--top-ports", type=float, required=True)
    parser.add_argument("--tile-ports", type=float, required=True)
    parser.add_argument("--shift-latency", type=float, required=True)
    args = parser.parse_args()

    figures = Figures(args.folder)
    if "xbar" in args.levels:
        for mode in ("func", "shift"):
            for corner in CORNERS:
                figures.read(f"xbar.{mode}.{corner}.log")
        for corner in CORNERS:
            figures.read(f"flat.func.{corner}.log")
    if "xbar_tile" in args.levels:
        for mode in ("func", "shift"):
            for corner in CORNERS:
                figures.read(f"xbar_tile.{mode}.{corner}.log")

    if "xbar" in args.levels:
        # Mean arrival of clk over the top's own registers
        label = "top mean arrival, clk, SS func"
        mean = figures.mean(("xbar.func.SS.log", "SS", "func", "clk/core"), label)
        if mean is not None:
            figures.judge(label, f"{mean:.1f} ps", f"{args.top_mean:g} ps", mean <= args.top_mean)

        # Registers of each tile copy against the top's, timed through the tile netlists
        if not args.blocks:
            figures.missing("tile register means", "the command line")
        for corner in CORNERS:
            log = f"flat.func.{corner}.log"
            top = figures.mean((log, corner, "func", "top"), f"top mean arrival with tile netlists, {corner} func")
            means = {}
            for block in args.blocks:
                label = f"tile {block} registers, {corner} func"
                mean = figures.mean((log, corner, "func", block), label)
                if mean is None or top is None:
                    continue
                means[block] = mean
                offset = mean - top
                figures.judge(label, f"{mean:.1f} ps, {offset:+.1f} ps from {top:.1f} ps",
                              f"{args.tile_balance:g} ps", abs(offset) <= args.tile_balance)
            if means:
                early = min(means, key=means.get)
                late = max(means, key=means.get)
                print(f"clock-figures: tile means at {corner} spread over {means[late] - means[early]:.1f} ps, "
                      f"from {early} at {means[early]:.1f} ps to {late} at {means[late]:.1f} ps")

        # Port registers of the top against the mean of their clock
        for mode, groups in (("func", ("clk/core", "hclk/ahb")), ("shift", ("shift_clk0/core", "shift_clk0/ahb"))):
            for group in groups:
                for corner in CORNERS:
                    figures.port_offset((f"xbar.{mode}.{corner}.log", corner, mode, group),
                                        f"top port registers, {group}, {corner} {mode}", args.top_ports)

        # Phase 0 against clk at FF
        label = "shift latency against clk, FF"
        shift = figures.mean(("xbar.shift.FF.log", "FF", "shift", "shift_clk0/core"), label)
        func = figures.mean(("xbar.func.FF.log", "FF", "func", "clk/core"), label)
        if shift is not None and func is not None:
            figures.judge(label, f"{shift:.1f} ps, {shift - func:+.1f} ps from {func:.1f} ps",
                          f"{args.shift_latency:g} ps", abs(shift - func) <= args.shift_latency)

    if "xbar_tile" in args.levels:
        # Port registers of the tile against its mean
        for mode in ("func", "shift"):
            for corner in CORNERS:
                figures.port_offset((f"xbar_tile.{mode}.{corner}.log", corner, mode, "clk"),
                                    f"tile port registers, clk, {corner} {mode}", args.tile_ports)

    if figures.misses or figures.unmeasured:
        print(f"clock-figures: FAIL, {figures.misses} figures over their limit, {figures.unmeasured} not measured")
        sys.exit(1)
    print("clock-figures: PASS, every figure within its limit")


if __name__ == "__main__":
    main()
