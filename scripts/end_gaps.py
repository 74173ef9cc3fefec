#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# end_gaps.py
# Ends that the flat run reads lower than sign-off, from one comparison run
# ----------------------------------------------------------------------------

# The timing ECO stage mends the top on sign-off's extraction, and the flat
# run (the top and the tiles' netlists with their own extraction, counted
# from the strip registers' mean clock arrival) must also read +2 ps at
# every end. Where the flat run reads an end lower than sign-off does, that
# end's target in the stage moves up by the difference. This script takes
# one sign-off run's slack tables (timing/MODE/CORNER/sta.tsv) and the flat
# run's end lists (CORNER_MODE.ends) of the same layout, and writes, for
# each end whose worst flat slack lies below --window ps and more than
# --least ps below its worst sign-off slack, the end and its hold and setup
# gaps in ps. Every mode and corner is read, and an end's gap is its
# largest over those where the flat slack lies in the window; ends the flat
# run reads well clear of the bar are left out, whatever their gap.

import argparse
import pathlib
import sys

SIDES = {"min": 0, "max": 1}


def signoff_worst(path):
    worst = {}
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] not in SIDES:
                continue
            key = (fields[5], SIDES[fields[1]])
            worst[key] = min(worst.get(key, float("inf")), float(fields[4]) * 1000.0)
    return worst


def flat_worst(path):
    worst = {}
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3 or fields[0] not in SIDES:
                raise ValueError(f"{path}: unparsed line {line!r}")
            key = (fields[2], SIDES[fields[0]])
            worst[key] = min(worst.get(key, float("inf")), float(fields[1]))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--flat", required=True, help="flat run folder")
    parser.add_argument("--least", type=float, default=0.5, help="smallest gap written, ps")
    parser.add_argument("--window", type=float, default=10.0, help="largest flat slack read, ps")
    parser.add_argument("--run", required=True, help="the run named in the file's header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    gaps = {}
    pairs = [(mode, corner, flat) for mode in ("func", "shift")
             for corner, flat in (("SS", "slow"), ("FF", "fast"))]
    for mode, corner, flat in pairs:
        signoff_file = pathlib.Path(args.signoff, "timing", mode, corner, "sta.tsv")
        flat_file = pathlib.Path(args.flat, f"{flat}_{mode}.ends")
        for path in (signoff_file, flat_file):
            if not path.is_file() or path.stat().st_size == 0:
                print(f"end_gaps: {path} is missing or empty", file=sys.stderr)
                return 1
        signoff = signoff_worst(signoff_file)
        flat_ends = flat_worst(flat_file)
        if not signoff or not flat_ends:
            print(f"end_gaps: no ends read for {mode} {corner}", file=sys.stderr)
            return 1
        for key, slack in flat_ends.items():
            if key in signoff and slack < args.window:
                gap = signoff[key] - slack
                end, side = key
                current = gaps.setdefault(end, [0.0, 0.0])
                current[side] = max(current[side], gap)

    kept = {end: pair for end, pair in gaps.items() if max(pair) > args.least}
    with open(args.out, "w", encoding="utf-8") as stream:
        stream.write(f"# Written by scripts/end_gaps.py from {args.run}: each end that the flat\n"
                     f"# run reads below {args.window} ps and more than {args.least} ps below sign-off,\n"
                     f"# with its hold and setup gaps in ps (sign-off's worst slack less the flat run's)\n")
        for end in sorted(kept):
            hold, setup = kept[end]
            stream.write(f"{end} {hold:.2f} {setup:.2f}\n")
    print(f"end_gaps: {len(kept)} of {len(gaps)} ends written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
