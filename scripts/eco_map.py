#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_map.py
# Picture of a change on the top: its cells and its wires over the base
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from spare_map import read_sizes

CELL, SPARE, WIRE, USED, ADDED = (1, 0), (2, 0), (3, 0), (4, 0), (5, 0)
COLOURS = {CELL: 0x303030, SPARE: 0x806020, WIRE: 0x3080ff, USED: 0xffa000, ADDED: 0xff2020}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the changed top's DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--nets", required=True, help="the change's nets, one a line")
    parser.add_argument("--cells", required=True, help="the change's cells: 'added NAME' lines")
    parser.add_argument("--window", required=True, help="x0,y0,x1,y1 in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    changed = set(open(args.nets).read().split())
    added = {line.split()[1] for line in open(args.cells)
             if line.startswith("added ") and not line.split()[1].startswith("ECO_FILL_")}
    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = [round(float(v) * units) for v in args.window.split(",")]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {key: layout.layer(*key) for key in COLOURS}

    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    used = set()
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets, re.S | re.M):
        name = match.group(1).replace("\\", "")
        if name not in changed:
            continue
        used |= {cell.replace("\\", "") for cell in re.findall(r"\( (\S+) \S+ \)", match.group(2))}
        # each routed segment: LAYER ( x y ) ( x y ) with * for a repeated value
        for segment in re.finditer(r"(M\d) \( (-?\d+) (-?\d+) \S* ?\) \( (\S+) (\S+) \S* ?\)",
                                   match.group(2)):
            layer, ax, ay, bx, by = segment.groups()
            ax, ay = int(ax), int(ay)
            bx = ax if bx == "*" else int(bx)
            by = ay if by == "*" else int(by)
            top.shapes(layers[WIRE]).insert(db.Box(min(ax, bx) - 20, min(ay, by) - 20,
                                                   max(ax, bx) + 20, max(ay, by) + 20))
    shown = 0
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             components, re.M):
        name, master, x, y, orient = match.groups()
        name = name.replace("\\", "")
        if master not in sizes or master.startswith(("FILLER", "DECAP", "TAP")):
            continue
        width, height = sizes[master]
        if height > 5.0:
            continue
        x, y = int(x), int(y)
        box = db.Box(x, y, x + int(width * units), y + int(height * units))
        if name in added:
            key = ADDED
            shown += 1
        elif name.startswith("spare_g"):
            key = USED if name in used else SPARE
        else:
            key = CELL
        top.shapes(layers[key]).insert(box)
    if shown != len(added):
        sys.exit(f"eco_map: {shown} of {len(added)} added cells found in {args.def_path}")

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
    view.zoom_box(db.DBox(x0 / units, y0 / units, x1 / units, y1 / units))
    height = int(args.width * (y1 - y0) / (x1 - x0)) + 1
    view.save_image(args.out, args.width, height)
    print(f"eco_map: {args.out}, {len(added)} added cells, {len(changed)} nets")


if __name__ == "__main__":
    main()
