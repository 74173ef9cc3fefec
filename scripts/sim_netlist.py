#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sim_netlist.py
# Simulation copy of a gate netlist
# ----------------------------------------------------------------------------

"""Write a copy of a gate netlist for simulation with the kit's cell models.

The kit ships behavioural models of its RVT cells only. LVT and SLVT cells
have the same functions, so the copy names them after their RVT twins.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--module", help="module that takes the parameters")
    parser.add_argument("--parameter", action="append", default=[],
                        metavar="NAME=VALUE",
                        help="parameter that the RTL sets on the module")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    text, cells = re.subn(r"^(\s+\w+_ASAP7_75t_)(?:SL|L)(\s)", r"\1R\2", text, flags=re.M)

    # The netlist has no parameters, but the RTL instance above it sets them
    if args.parameter:
        if not args.module:
            sys.exit("sim_netlist: --parameter needs --module")
        declarations = ", ".join(f"parameter {item}" for item in args.parameter)
        text, count = re.subn(r"^module\s+%s\s*\(" % re.escape(args.module),
                              f"module {args.module} #({declarations}) (", text,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"sim_netlist: no module {args.module} in {args.netlist}")

    with open(args.out, "w") as target:
        target.write(text)
    print(f"sim_netlist: {args.out}, {cells} cells renamed to their RVT models")


if __name__ == "__main__":
    main()
