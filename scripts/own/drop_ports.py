#!/usr/bin/env python3
# Netlist port removal

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST TOP OUTPUT PORT...")
    source, top, output, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    # Find the module header
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_ports: module {top} not found in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        sys.exit(f"drop_ports: module {top} has no end")
    body = text[body_start:body_end]

    # Turn each declaration into a wire, so that its drivers stay legal
    for port in ports:
        pattern = re.compile(r"\boutput\s+((?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = pattern.subn(lambda match: "wire " + match.group(1).replace("wire", "").strip() + " " + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port} in {top}")

    text = text[:header.start()] + f"module {top} (" + ",\n    ".join(kept) + ");" + body + text[body_end:]
    open(output, "w").write(text)
    print(f"drop_ports: {top} written to {output} without {' '.join(ports)}")


if __name__ == "__main__":
    main()
