#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_map.py
# Picture of a level's spare cell groups
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

OUTLINE, BLOCK, CELL, SPARE, FLOP, CLUSTER = (1, 0), (2, 0), (3, 0), (4, 0), (5, 0), (6, 0)
COLOURS = {OUTLINE: 0x808080, BLOCK: 0x4060a0, CELL: 0x404040, SPARE: 0xffa000, FLOP: 0xff3030,
           CLUSTER: 0x30e0ff}
MARGIN = 10.0


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    parts = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             section, re.M):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        parts.append((name, master, int(x), int(y), int(width * units), int(height * units)))
    return units, die, parts


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--cluster", action="store_true",
                        help="only the cluster's groups and MARGIN um around them, the design's cells drawn too")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, die, parts = read_def(args.def_path, sizes)
    prefix = "spare_c" if args.cluster else "spare_g"
    if not any(name.startswith(prefix) for name, *rest in parts):
        sys.exit(f"spare_map: {args.def_path} holds no {'cluster ' if args.cluster else ''}spare cell")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    layers = {key: layout.layer(*key) for key in COLOURS}
    top.shapes(layers[OUTLINE]).insert(db.Box(die[0], die[1], die[2], die[3]))
    blocks = {name for name, master, *rest in parts if sizes[master][1] > 5.0}
    for name, master, x, y, width, height in parts:
        box = db.Box(x, y, x + width, y + height)
        if name in blocks:
            key = BLOCK
        elif name.startswith("spare_c"):
            key = CLUSTER
        elif name.startswith("spare_g"):
            key = FLOP if "spare_flop" in name else SPARE
        elif args.cluster:
            key = CELL
        else:
            continue
        top.shapes(layers[key]).insert(box)

    window = db.Box(die[0], die[1], die[2], die[3])
    if args.cluster:
        margin = int(MARGIN * units)
        cluster = [(x, y, width, height) for name, master, x, y, width, height in parts if name.startswith("spare_c")]
        window = db.Box(min(c[0] for c in cluster) - margin, min(c[1] for c in cluster) - margin,
                        max(c[0] + c[2] for c in cluster) + margin, max(c[1] + c[3] for c in cluster) + margin)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.show_layout(layout, False)
    for key, colour in COLOURS.items():
        node = lay.LayerProperties()
        node.source_layer, node.source_datatype = key
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(window.left * layout.dbu, window.bottom * layout.dbu,
                          window.right * layout.dbu, window.top * layout.dbu))
    height = int(args.width * window.height() / window.width()) + 1
    view.save_image(args.out, args.width, height)
    print(f"spare_map: {args.out}")


if __name__ == "__main__":
    main()
