#!/usr/bin/env python3
"""Design file of the patched top: the released one with its sources under the patched copy."""
import json
import sys

released, source_dir, output = sys.argv[1:4]
design = json.load(open(released))

# Point every source and bench file at the patched copy
def moved(path):
    return f"{source_dir}/{path}" if path.split("/")[0] in ("rtl", "tb", "models") else path

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, open(output, "w"), indent=2)
print(f"design file: {output}, {len(design['files'])} source entries")
