#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_ports.py
# Copy of a netlist without some output ports
# ----------------------------------------------------------------------------

"""Write a copy of a flat netlist in which some outputs are plain wires.

Scan outputs exist only once the chains are stitched, so the functional
comparison leaves them out of both designs.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, flags=re.M | re.S)
    if header is None:
        sys.exit(f"drop_ports: no module header in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]

    for port in args.port:
        if port not in ports:
            sys.exit(f"drop_ports: no port {port} in {args.netlist}")
        ports.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port),
                                 flags=re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not declared as an output")

    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(ports) + text[end:]

    with open(args.out, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
