#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_paths.py
# Design description of a patched copy, from the root
# ----------------------------------------------------------------------------

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source", help="folder of the patched copy, from the root")
parser.add_argument("out", help="design description to write")
args = parser.parse_args()

design = json.loads((Path(args.source) / "design.json").read_text())


def moved(path):
    return f"{args.source}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

# The bench data and the flow stay at the root. Sign-off runs the bench from
# the root, where it opens its case files, and the flow is not copied.
Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
