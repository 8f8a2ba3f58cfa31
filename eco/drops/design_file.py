#!/usr/bin/env python3
"""Design file of the patched top: the released one with its sources under the patched copy."""
import json
import sys

released, source_dir, output = sys.argv[1:4]
period_ns = float(sys.argv[4]) if len(sys.argv) > 4 else None
grade_sdc = sys.argv[5] if len(sys.argv) > 5 else None
design = json.load(open(released))

# Point every source and bench file at the patched copy
def moved(path):
    return f"{source_dir}/{path}" if path.split("/")[0] in ("rtl", "tb", "models") else path

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
if "model" in design:
    design["model"] = moved(design["model"])

# Set the core clock of a speed grade
if period_ns is not None:
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = period_ns
            clock["target_ns"] = period_ns
if grade_sdc is not None:
    design["flow"]["sdc"] = [grade_sdc] + design["flow"]["sdc"]
json.dump(design, open(output, "w"), indent=2)
print(f"design file: {output}, {len(design['files'])} source entries")
