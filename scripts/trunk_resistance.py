#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trunk_resistance.py
# Hand resistance of a routed clock net from its DEF wires
# ----------------------------------------------------------------------------

"""Resistance of one routed net, from the lengths and drawn widths of its
wires and the kit's sheet resistance, beside the same wires read at the
default width of their layers."""

import argparse
import re
import sys
from pathlib import Path

# Wire resistance per um at each layer's default width (kohm/um), and per cut
# (kohm), as the platform's RC table gives them
PER_UM = {"M1": 7.04175e-02, "M2": 4.62311e-02, "M3": 3.63251e-02, "M4": 2.03083e-02,
          "M5": 1.93005e-02, "M6": 1.18619e-02, "M7": 1.25311e-02}
PER_CUT = {"VIA12": 1.72e-02, "VIA23": 1.72e-02, "VIA34": 1.72e-02, "VIA45": 1.18e-02,
           "VIA56": 1.18e-02, "VIA67": 8.20e-03, "VIA78": 8.20e-03, "VIA89": 6.30e-03}
DEFAULT_WIDTH_UM = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024,
                    "M6": 0.032, "M7": 0.032}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, type=Path)
parser.add_argument("--net", required=True)
args = parser.parse_args()


def fail(text):
    sys.exit(f"trunk_resistance: {text}")


if not args.def_file.is_file():
    fail(f"no {args.def_file}")
text = args.def_file.read_text()

units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units:
    fail("no UNITS line")
dbu = int(units.group(1))

# Non-default rules and their widths
rules = {}
block = re.search(r"NONDEFAULTRULES \d+ ;(.*?)END NONDEFAULTRULES", text, re.S)
if block:
    for name, body in re.findall(r"- (\S+)(.*?);\s*(?=- |\Z)", block.group(1), re.S):
        rules[name] = {layer: int(width) / dbu
                       for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}

start = re.search(r"^\s+- " + re.escape(args.net) + r" ", text, re.M)
if not start:
    fail(f"net {args.net} is not in {args.def_file}")
end = text.find(";\n", start.start())
net_text = text[start.start():end]
rule_match = re.search(r"NONDEFAULTRULE (\S+)", net_text)
rule = rules.get(rule_match.group(1), {}) if rule_match else {}

# Wire segments: LAYER [TAPER] ( x y ) ( x' y' ), with * for an unchanged
# coordinate. A TAPER segment is drawn at the default width.
lengths = {}
vias = {}
for statement in re.split(r"\+ ROUTED|\bNEW\b", net_text)[1:]:
    fields = statement.split()
    if not fields:
        continue
    layer = fields[0]
    taper = "TAPER" in fields[:2]
    points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
    via = re.search(r"\)\s+(VIA\w+)", statement)
    if via:
        name = via.group(1)
        vias[name] = vias.get(name, 0) + 1
    if "RECT" in fields or len(points) < 2:
        continue
    x0, y0 = points[0]
    x1, y1 = points[1]
    x1 = x0 if x1 == "*" else x1
    y1 = y0 if y1 == "*" else y1
    length = (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / dbu
    width = DEFAULT_WIDTH_UM.get(layer) if taper else rule.get(layer, DEFAULT_WIDTH_UM.get(layer))
    key = (layer, width)
    lengths[key] = lengths.get(key, 0.0) + length

if not lengths:
    fail(f"net {args.net} has no routed wires")

drawn = 0.0
default = 0.0
print(f"net {args.net}, rule {rule_match.group(1) if rule_match else 'default'}")
print(f"{'layer':6} {'width um':>9} {'length um':>10} {'sheet ohm':>10} {'drawn ohm':>10} {'default ohm':>12}")
for (layer, width), length in sorted(lengths.items()):
    if layer not in PER_UM:
        fail(f"no resistance for layer {layer}")
    sheet = PER_UM[layer] * 1000 * DEFAULT_WIDTH_UM[layer]
    at_drawn = sheet * length / width
    at_default = sheet * length / DEFAULT_WIDTH_UM[layer]
    drawn += at_drawn
    default += at_default
    print(f"{layer:6} {width:9.3f} {length:10.3f} {sheet:10.4f} {at_drawn:10.1f} {at_default:12.1f}")
cuts = 0.0
for name, count in sorted(vias.items()):
    base = re.sub(r"_.*", "", name)
    if base not in PER_CUT:
        fail(f"no resistance for via {name}")
    cuts += PER_CUT[base] * 1000 * count
print(f"vias   {sum(vias.values())} single cuts, {cuts:.1f} ohm")
print(f"total at the drawn widths    {drawn + cuts:8.1f} ohm")
print(f"total at the default widths  {default + cuts:8.1f} ohm")
