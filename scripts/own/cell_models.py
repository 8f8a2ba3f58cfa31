#!/usr/bin/env python3
# Kit cell models for every threshold flavour

import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_models.py OUTPUT MODEL...")
    output, sources = sys.argv[1], sys.argv[2:]
    text = ""
    for source in sources:
        try:
            text += open(source).read() + "\n"
        except OSError as error:
            sys.exit(f"cell_models: cannot read {source}: {error}")

    # Copy each RVT module under the LVT and SLVT names, leaving the shared primitives once
    modules = re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M)
    if not modules:
        sys.exit("cell_models: no RVT cell module found")
    copies = []
    for flavour in ("L", "SL"):
        for module in modules:
            copies.append(re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", r"\g<1>" + flavour, module, count=1, flags=re.M))
    with open(output, "w") as handle:
        handle.write(text + "\n" + "\n".join(copies) + "\n")
    print(f"cell_models: {len(modules)} cells in three flavours written to {output}")


if __name__ == "__main__":
    main()
