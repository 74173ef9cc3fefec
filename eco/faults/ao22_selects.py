#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ao22_selects.py
# Patch with one AO22's select inputs swapped
# ----------------------------------------------------------------------------

# The AO22 is the first spare that drives a moved base input through both of
# its products. With A1 and B1 swapped it shows its A2 input where it
# should show B2 and the other way round, which differs in reset and on
# most accesses, so the proof against the RTL finds the difference early.

import argparse
import pathlib
import re
import sys

WIRE = re.compile(r"^wire \$block \{?([^ {}]+)\}? (\w+) \{?([^ {}]+)\}?$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = pathlib.Path(args.patch).read_text().splitlines()

    driver, pins, moved = {}, {}, []
    for number, line in enumerate(lines):
        match = WIRE.match(line.strip())
        if not match:
            continue
        cell, pin, net = match.groups()
        if cell.startswith("spare_") and pin == "Y":
            driver[net] = cell
        elif cell.startswith("spare_"):
            pins.setdefault(cell, {})[pin] = (number, net)
        else:
            moved.append(net)

    chosen = next((driver[net] for net in moved if net in driver
                   and {"A1", "B1", "A2", "B2"} <= set(pins.get(driver[net], {}))
                   and "_ao22_" in driver[net]), None)
    if chosen is None:
        sys.exit("ao22_selects: no AO22 of the patch drives a moved base input")
    first, second = pins[chosen]["A1"], pins[chosen]["B1"]
    if first[1] == second[1]:
        sys.exit(f"ao22_selects: {chosen} has one net on both selects")
    lines[first[0]] = f"wire $block {chosen} A1 {{{second[1]}}}"
    lines[second[0]] = f"wire $block {chosen} B1 {{{first[1]}}}"
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"ao22_selects: {chosen} A1 {second[1]}, B1 {first[1]}")


if __name__ == "__main__":
    main()
