#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_slack.py
# Flow slack against the pending list
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^(setup|hold) (WNS|TNS) \(ps\)\s+(-?[0-9.]+)\s*$")


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_figures(path):
    figures = {}
    corner = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("corner"):
            corner = line.split()[-1]
            continue
        match = FIGURE.match(line)
        if match:
            figures[f"{match.group(1)}_{match.group(2).lower()}"] = float(match.group(3))
    if corner is None or "setup_wns" not in figures or "hold_wns" not in figures:
        raise ValueError(f"{path}: no corner or no setup and hold WNS")
    return corner, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--pending", default="flow/pending")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    keys = pending_keys(args.pending) if Path(args.pending).exists() else set()
    failed = False
    for report in args.reports:
        try:
            corner, figures = read_figures(report)
        except (OSError, ValueError) as error:
            print(f"FAIL {args.level} {args.stage}: {error}")
            failed = True
            continue
        for check in ("setup", "hold"):
            wns = figures[f"{check}_wns"]
            key = f"{args.level}:flow:{args.stage}_{check}_{corner}"
            if wns >= 0:
                print(f"PASS {key} {wns:.1f} ps")
            elif key in keys:
                print(f"OPEN {key} {wns:.1f} ps (listed in {args.pending})")
            else:
                print(f"FAIL {key} {wns:.1f} ps")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
