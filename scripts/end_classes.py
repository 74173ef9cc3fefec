#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# end_classes.py
# Worst slack of the top by class of end
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CLASSES = ("input ports into the strip", "tile pins", "strip registers", "output ports")
TILE_END = re.compile(r"^u_tile[0-7]/")
REGISTER_PINS = {"D", "SI"}


class Unclassified(Exception):
    pass


def end_class(end, start):
    if "/" not in end:
        return "output ports"
    if TILE_END.match(end):
        return "tile pins"
    instance, pin = end.rsplit("/", 1)
    if "/" in instance or pin not in REGISTER_PINS:
        raise Unclassified(f"cannot classify the end {end} (from {start})")
    return "strip registers" if "/" in start else "input ports into the strip"


# Sign-off's table holds slack lines in ns among others. The flat run and
# the extraction runs write side, slack in ps, end and start.
def read_ends(path, side):
    lines = Path(path).read_text().splitlines()
    ends = []
    if any(line.startswith("slack\t") for line in lines):
        for line in lines:
            if not line.startswith("slack\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 7:
                raise ValueError(f"{path}: unparsed line: {line}")
            if fields[1] == side:
                ends.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
    else:
        for line in lines:
            fields = line.split("\t")
            if len(fields) != 4 or fields[0] not in ("max", "min"):
                raise ValueError(f"{path}: unparsed line: {line}")
            if fields[0] == side:
                ends.append((float(fields[1]), fields[2], fields[3]))
    if not ends:
        raise ValueError(f"{path}: no {side} ends")
    return ends


def worst_by_class(path, side):
    worst = {}
    for slack, end, start in read_ends(path, side):
        name = end_class(end, start)
        worst[name] = min(slack, worst.get(name, slack))
    return worst


def figure(value):
    return "n/a" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", required=True,
                        metavar=("NAME", "SETUP", "HOLD"))
    parser.add_argument("--title", default="")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        runs = [(name, worst_by_class(setup, "max"), worst_by_class(hold, "min"))
                for name, setup, hold in args.run]
    except (OSError, ValueError, Unclassified) as error:
        print(f"end_classes: {error}", file=sys.stderr)
        return 1

    # Each run's worst slack, each run less the next, and the first less the
    # last where there are more than two
    pairs = list(zip(runs, runs[1:]))
    if len(runs) > 2:
        pairs.append((runs[0], runs[-1]))
    text = [args.title] if args.title else []
    for check, index in (("setup", 1), ("hold", 2)):
        header = [f"{check.capitalize()} by class of end"]
        header += [run[0] for run in runs] + [f"{first[0]}-{second[0]}" for first, second in pairs]
        rows = []
        for name in CLASSES:
            row = [name] + [figure(run[index].get(name)) for run in runs]
            for first, second in pairs:
                a, b = first[index].get(name), second[index].get(name)
                row.append(figure(None if a is None or b is None else a - b))
            rows.append(row)
        widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        text += ["", rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
        for row in rows:
            text.append("  ".join([row[0].ljust(widths[0])] +
                                  [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]))
        text.append(rule)
    print("\n".join(text))
    if args.out:
        Path(args.out).write_text("\n".join(text) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
