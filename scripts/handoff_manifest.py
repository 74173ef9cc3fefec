#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_manifest.py
# File list of the hand-off with checksums
# ----------------------------------------------------------------------------

"""Write the manifest of a hand-off folder: file, level, corner or mode, sha256."""

import argparse
import hashlib
import os
import re
import sys

KINDS = [
    (r"(?P<level>\w+?)\.gds", "GDS", "-"),
    (r"(?P<level>\w+?)\.lef", "LEF abstract", "-"),
    (r"(?P<level>\w+?)_(?P<key>ss|tt|ff)\.lib", "Liberty", "corner"),
    (r"(?P<level>\w+?)_(?P<key>ss|tt|ff)\.spef", "SPEF", "corner"),
    (r"(?P<level>\w+?)\.v", "netlist", "-"),
    (r"(?P<level>\w+?)\.(?P<key>func|shift)\.sdc", "SDC", "mode"),
    (r"(?P<level>\w+?)\.scan", "scan order", "-"),
    (r"(?P<level>\w+?)\.checks", "check report", "-"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def classify(name):
    for pattern, kind, key in KINDS:
        found = re.fullmatch(pattern, name)
        if found:
            value = found.group("key").upper() if key == "corner" else found.groupdict().get("key")
            return found.group("level"), kind, value or "-"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--folders", nargs="+", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    args = parser.parse_args()

    rows = []
    unknown = []
    for folder in args.folders:
        path = os.path.join(args.dir, folder)
        for name in sorted(os.listdir(path)):
            found = classify(name)
            if found is None or found[0] not in args.levels:
                unknown.append(os.path.join(folder, name))
                continue
            level, kind, value = found
            rows.append((os.path.join(folder, name), level, kind, value,
                         sha256(os.path.join(path, name))))
    if unknown:
        sys.exit("handoff_manifest: files of no known view: " + ", ".join(unknown))
    for level in args.levels:
        if not any(row[1] == level for row in rows):
            sys.exit(f"handoff_manifest: no files of {level}")

    width = max(len(row[0]) for row in rows)
    with open(args.out, "w") as out:
        out.write("# Hand-off of banff-rtr, written by scripts/handoff_manifest.py\n")
        out.write(f"# {'file':{width - 2}s}  {'level':10s}  {'view':12s}  {'corner/mode':11s}  sha256\n")
        for file, level, kind, value, digest in rows:
            out.write(f"{file:{width}s}  {level:10s}  {kind:12s}  {value:11s}  {digest}\n")
    print(f"handoff_manifest: {len(rows)} files in {args.out}")


if __name__ == "__main__":
    main()
