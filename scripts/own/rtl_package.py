# Crossbar package values

import ast
import operator
import re
from pathlib import Path

PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "xbar_pkg.sv"
PARAMETER = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);")
OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.floordiv}


class PackageError(Exception):
    pass


def evaluate(expression, known):
    def walk(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in known:
            return known[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        raise PackageError(f"{PACKAGE}: {expression.strip()!r} not read")

    try:
        return walk(ast.parse(expression.strip(), mode="eval").body)
    except SyntaxError:
        raise PackageError(f"{PACKAGE}: {expression.strip()!r} not read")


def values():
    try:
        text = open(PACKAGE).read()
    except OSError as error:
        raise PackageError(f"cannot read {PACKAGE}: {error}")
    text = re.sub(r"//[^\n]*", " ", text)
    found = {}
    for name, expression in PARAMETER.findall(text):
        found[name] = evaluate(expression, found)
    return found


def scan_counts():
    """Return the tile count, the chains of a tile, the top's own chains and all chains."""
    found = values()
    for name in ("PORTS", "TILE_CHAINS", "TOP_CHAINS", "SCAN_CHAINS"):
        if name not in found:
            raise PackageError(f"{PACKAGE} sets no {name}")
    tiles, tile_chains, top_chains, chains = (found[name] for name in ("PORTS", "TILE_CHAINS", "TOP_CHAINS", "SCAN_CHAINS"))
    if chains != tiles * tile_chains + top_chains:
        raise PackageError(f"{PACKAGE}: SCAN_CHAINS {chains} is not {tiles} tiles of {tile_chains} and {top_chains}")
    return tiles, tile_chains, top_chains, chains
