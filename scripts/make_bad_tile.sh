#!/bin/bash
# Tile with one misplaced egress pin

set -eu
source_def=$1
bad_def=$2

# Move out_data[0] from the north edge to the south edge
python3 - "$source_def" "$bad_def" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
pin = re.search(r"(- out_data\[0\] .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \w+ ;)", text, re.S)
if not pin:
    sys.exit("make_bad_tile: out_data[0] not found")
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \)", text)
moved = pin[1] + pin[2] + " " + die[2] + pin[4]
open(sys.argv[2], "w").write(text[:pin.start()] + moved + text[pin.end():])
print("make_bad_tile: out_data[0] moved to y =", die[2])
PYTHON
