#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_link.py
# Deliberate scan fault: one chain link tied low
# ----------------------------------------------------------------------------

"""Write a copy of a stitched netlist in which one scan input is tied to 0.

This is a deliberate fault. It exists only to show that the scan shift
simulation fails on a broken chain, and its output is never used otherwise.
"""

import argparse
import re
import sys


def chain_members(chain_file, chain):
    members = []
    with open(chain_file) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 2 and int(fields[0]) == chain:
                members.append(fields[1].replace("\\", ""))
    return members


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", required=True, help="chain order file")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    members = chain_members(args.chains, args.chain)
    if not members:
        sys.exit(f"break_link: chain {args.chain} is not in {args.chains}")
    victim = members[len(members) // 2]

    with open(args.netlist) as source:
        text = source.read()

    # Instance names with brackets are escaped and end in a space
    name = re.escape("\\" + victim + " ") if "[" in victim else re.escape(victim) + r"\s"
    instance = re.compile(r"(" + name + r"\s*\(.*?\.SI\()([^)]*)(\))", re.S)
    text, count = instance.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        sys.exit(f"break_link: no scan input found on {victim}")

    with open(args.out, "w") as target:
        target.write(text)
    print(f"break_link: chain {args.chain} flop {len(members) // 2} "
          f"of {len(members)} ({victim}) has SI tied to 0")


if __name__ == "__main__":
    main()
