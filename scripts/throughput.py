#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# throughput.py
# Uniform throughput figures against their targets
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

FIGURE   = re.compile(r"^FIGURE uniform_throughput_pct (-?[0-9]+)\s*$")
FINISHED = re.compile(r"^banff_tb: uniform finished in cycle [0-9]+ with ([0-9]+) errors\s*$")
BOUND    = re.compile(r"^ERROR cycle [0-9]+: uniform throughput -?[0-9]+% is below [0-9]+%\s*$")
PROBLEM  = re.compile(r"\b(error|fatal)\b", re.IGNORECASE)


def read_run(path):
    if not path.is_file():
        return None, "no log"
    lines = path.read_text(errors="replace").splitlines()

    figures  = [int(match.group(1)) for match in map(FIGURE.match, lines) if match]
    finished = [int(match.group(1)) for match in map(FINISHED.match, lines) if match]
    bounds   = sum(1 for line in lines if BOUND.match(line))

    if not figures:
        reason = next((line.strip() for line in lines if PROBLEM.search(line)), "")
        return None, f"no figure ({reason})" if reason else "no figure"
    if not finished:
        return None, "run did not finish"

    # The bench holds the run to 60% at every depth, so a depth with a lower
    # target may end on that one error. Any other error voids the figure.
    if finished[-1] > bounds:
        return None, f"{finished[-1] - bounds} bench errors besides the throughput bound"
    return figures[-1], None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", required=True,
                        metavar=("DEPTH", "TARGET", "LOG"),
                        help="depth, target in percent and simulation log")
    args = parser.parse_args()

    failed = False
    print(f"{'DEPTH':<7}{'figure':<9}{'target':<9}result")
    for depth, target, log in args.run:
        figure, problem = read_run(Path(log))
        if problem:
            failed = True
            print(f"{depth:<7}{'-':<9}{target + '%':<9}FAIL, {problem}")
            continue
        met = figure >= int(target)
        failed |= not met
        print(f"{depth:<7}{str(figure) + '%':<9}{target + '%':<9}{'met' if met else 'MISS'}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
