#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# patch_drop.py
# Resizes the router found shut in, dropped from a patch
# ----------------------------------------------------------------------------

"""Reads the log of a failed patch route, takes every cell that the router
found without pin access, or that detailed placement could not place or
left overlapping another, and drops that cell's master swap from the
patch. Fails when the log names no such cell or none of them is a swap."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, type=Path)
parser.add_argument("--patch", required=True, type=Path)
parser.add_argument("--dropped", required=True, type=Path, help="list of dropped cells, appended to")
args = parser.parse_args()

log = args.log.read_text(errors="replace")
if "DRT-0073" in log:
    names = re.findall(r"No access point for (\S+)/", log)
elif "DPL-0036" in log:
    names = re.findall(r"DPL-0035\]\s+(\S+)", log)
elif "DPL-0033" in log:
    names = re.findall(r"^eco_route: overlap at (\S+)", log, re.MULTILINE)
else:
    sys.exit("patch_drop: the route stopped neither on a cell without pin access nor on one"
             " that detailed placement could not place or left overlapping")
names = sorted(set(name.replace("\\", "") for name in names))
if not names:
    sys.exit("patch_drop: the log names no cell without pin access or place")

kept = []
dropped = set()
for line in args.patch.read_text().splitlines(keepends=True):
    match = re.match(r"\[\$block findInst \{(\S+)\}\] swapMaster ", line)
    if match and match.group(1).replace("\\", "") in names:
        dropped.add(match.group(1).replace("\\", ""))
        continue
    kept.append(line)
if not dropped:
    sys.exit(f"patch_drop: none of the {len(names)} cells without pin access ({names[0]} first) is a swap")

args.patch.write_text("".join(kept))
with args.dropped.open("a") as listing:
    for name in sorted(dropped):
        listing.write(name + "\n")
print(f"patch_drop: {len(dropped)} swaps dropped: {' '.join(sorted(dropped))}")
