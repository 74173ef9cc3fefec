#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_at_depth.py
# Copy of the top testbench at another DEPTH
# ----------------------------------------------------------------------------

"""The sign-off bench may not override the design's parameters, so it fixes
DEPTH in its package and builds the router at its default. This writes a
copy, for runs outside sign-off, with the package constant and the router's
DEPTH both set to the given value."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--bench", required=True, type=Path)
parser.add_argument("--depth", required=True, type=int)
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()

text = args.bench.read_text()
edits = [
    (r"(localparam int\s+DEPTH\s+=\s+)\d+;", rf"\g<1>{args.depth};"),
    (r"\bbanff_rtr dut \(", f"banff_rtr #(.DEPTH ({args.depth})) dut ("),
]
for pattern, replacement in edits:
    text, count = re.subn(pattern, replacement, text)
    if count != 1:
        sys.exit(f"bench_at_depth: '{pattern}' matched {count} times in {args.bench}, not once")

args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(text)
