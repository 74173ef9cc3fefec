#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_base_def.py
# ECO base DEF against its released checksum
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys

# A line as sha256sum writes it, which a run record quotes as it stands
SUM_LINE = re.compile(r"^\s*([0-9a-f]{64})\s+\*?(\S+)\s*$")


def released_sum(path, name):
    sums = set()
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            match = SUM_LINE.match(line)
            if match and os.path.basename(match.group(2)) == name:
                sums.add(match.group(1))
    if not sums:
        raise ValueError(f"{path} gives no sha256 for {name}")
    if len(sums) > 1:
        raise ValueError(f"{path} gives {len(sums)} different sha256 sums for {name}")
    return sums.pop()


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Check an ECO base DEF against its released sha256.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF to check")
    parser.add_argument("--sums", required=True, help="committed file with the released sha256")
    parser.add_argument("--name", default="6_final.def", help="file name that the sum is given for")
    args = parser.parse_args()

    try:
        expected = released_sum(args.sums, args.name)
        found = file_sum(args.def_file)
    except (OSError, ValueError) as error:
        print(f"check_base_def: {error}", file=sys.stderr)
        return 1

    if found != expected:
        print(f"check_base_def: {args.def_file} is not the released base\n"
              f"  sha256   {found}\n  released {expected} ({args.sums})", file=sys.stderr)
        return 1
    print(f"check_base_def: {args.def_file} is the released base, sha256 {found}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
