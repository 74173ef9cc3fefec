# ----------------------------------------------------------------------------
# congestion_map.py
# Congestion map of the top's global routes
# ----------------------------------------------------------------------------

import argparse
import re
import struct
import zlib

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--guides", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--macro-lef", action="append", default=[])
parser.add_argument("--layers", default="M2 M3 M4 M5 M6 M7")
parser.add_argument("--adjustment", type=float, default=0.25)
parser.add_argument("--png", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

layers = args.layers.split()

# ============================================================================
# Technology and macros
# ============================================================================

directions = {}
layer = None
for line in open(args.tech_lef):
    words = line.split()
    if len(words) == 2 and words[0] == "LAYER":
        layer = words[1]
    elif words[:1] == ["DIRECTION"] and layer not in directions:
        directions[layer] = words[1]
    elif words[:1] == ["END"]:
        layer = None

# Layers that each macro's abstract covers whole
macro_sizes = {}
macro_blocked = {}
for path in args.macro_lef:
    macro = None
    in_obs = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
            macro_blocked[macro] = set()
        elif words[:1] == ["SIZE"] and macro:
            macro_sizes[macro] = (float(words[1]), float(words[3]))
        elif words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and words[:1] == ["RECT"] and layer:
            x1, y1, x2, y2 = map(float, words[1:5])
            width, height = macro_sizes[macro]
            if x1 <= 0 and y1 <= 0 and x2 >= width and y2 >= height:
                macro_blocked[macro].add(layer)
        elif in_obs and words[:1] == ["END"]:
            in_obs = False

# ============================================================================
# Layout
# ============================================================================

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
gcell_x = int(re.search(r"GCELLGRID X \d+ DO \d+ STEP (\d+)", text).group(1))
gcell_y = int(re.search(r"GCELLGRID Y \d+ DO \d+ STEP (\d+)", text).group(1))
columns = -(-die[2] // gcell_x)
rows = -(-die[3] // gcell_y)

# Tracks across one gcell, from the track sets in each layer's direction
tracks = {}
for axis, _, _, step, name in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
    if name not in layers:
        continue
    across = "Y" if directions[name] == "HORIZONTAL" else "X"
    if axis == across:
        span = gcell_y if across == "Y" else gcell_x
        tracks[name] = tracks.get(name, 0.0) + span / float(step)

capacity = {name: np.full((rows, columns), tracks[name]) for name in layers}

# Macros take every layer that their abstract covers whole.
macro_boxes = []
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for inst, master, x, y, orient in re.findall(
        r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
    if master not in macro_sizes:
        continue
    width, height = macro_sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = (int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    macro_boxes.append(box)
    for name in macro_blocked[master] & set(layers):
        capacity[name][box[1] // gcell_y:-(-box[3] // gcell_y),
                       box[0] // gcell_x:-(-box[2] // gcell_x)] = 0

# Supply wires take the tracks that they cover along their own direction.
section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
for name, width, x1, y1, x2, y2 in re.findall(
        r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", section):
    if name not in layers:
        continue
    width = int(width)
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    pitch = (gcell_y if directions[name] == "HORIZONTAL" else gcell_x) / tracks[name]
    taken = (width + pitch) / pitch
    if directions[name] == "HORIZONTAL" and y1 == y2:
        row = min(rows - 1, y1 // gcell_y)
        first, last = sorted((x1, x2))
        capacity[name][row, first // gcell_x:last // gcell_x + 1] -= taken
    elif directions[name] == "VERTICAL" and x1 == x2:
        column = min(columns - 1, x1 // gcell_x)
        first, last = sorted((y1, y2))
        capacity[name][first // gcell_y:last // gcell_y + 1, column] -= taken

for name in layers:
    capacity[name] = np.clip(capacity[name], 0, None) * (1 - args.adjustment)

# ============================================================================
# Demand
# ============================================================================

# A guide over several gcells in its layer's direction takes one track on
# each edge between them, which is counted in the gcell west or south of
# the edge, as the router counts its edges. Guides of one gcell are ways up
# and down, and take none.
demand = {name: np.zeros((rows, columns)) for name in layers}
for line in open(args.guides):
    words = line.split()
    if len(words) != 5 or words[4] not in demand:
        continue
    x1, y1, x2, y2 = (int(v) for v in words[:4])
    first_column, last_column = x1 // gcell_x, (x2 - 1) // gcell_x
    first_row, last_row = y1 // gcell_y, (y2 - 1) // gcell_y
    if directions[words[4]] == "HORIZONTAL" and last_column > first_column:
        demand[words[4]][first_row:last_row + 1, first_column:last_column] += 1
    elif directions[words[4]] == "VERTICAL" and last_row > first_row:
        demand[words[4]][first_row:last_row, first_column:last_column + 1] += 1

total_capacity = sum(capacity.values())
total_demand = sum(demand.values())
usage = np.divide(total_demand, total_capacity, out=np.zeros_like(total_demand),
                  where=total_capacity > 0)

# ============================================================================
# Picture
# ============================================================================

# Blue at 0, green at 50%, yellow at 80% and red from 100% of the derated
# capacity, two pixels to a gcell, north up. Macros are outlined in grey.
stops = [(0.0, (30, 40, 150)), (0.5, (40, 170, 70)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]


def colour(value):
    if value >= stops[-1][0]:
        return stops[-1][1]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


scale = 2
palette = np.array([colour(v / 255 * 1.2) for v in range(256)], dtype=np.uint8)
levels = np.clip(usage / 1.2 * 255, 0, 255).astype(np.uint8)
image = palette[levels]
for box in macro_boxes:
    x1, y1 = box[0] // gcell_x, box[1] // gcell_y
    x2, y2 = min(columns - 1, box[2] // gcell_x), min(rows - 1, box[3] // gcell_y)
    image[y1:y2 + 1, [x1, x2]] = (160, 160, 160)
    image[[y1, y2], x1:x2 + 1] = (160, 160, 160)
image = np.repeat(np.repeat(image[::-1], scale, axis=0), scale, axis=1)


def chunk(kind, data):
    return (struct.pack(">I", len(data)) + kind + data
            + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


height, width = image.shape[:2]
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(args.png, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 6)))
    picture.write(chunk(b"IEND", b""))

# ============================================================================
# Report
# ============================================================================

# Windows of 5 by 5 gcells (2.85 um), by their fullest layer, the worst
# first and one to a place
window = 5
rows_w, columns_w = rows // window, columns // window


def by_window(grid):
    return grid[:rows_w * window, :columns_w * window] \
        .reshape(rows_w, window, columns_w, window).sum(axis=(1, 3))


window_usage = {}
for name in layers:
    window_capacity = by_window(capacity[name])
    window_usage[name] = np.divide(by_window(demand[name]), window_capacity,
                                   out=np.zeros((rows_w, columns_w)), where=window_capacity > 0)
stack = np.stack([window_usage[name] for name in layers])
fullest = stack.max(axis=0)
fullest_layer = stack.argmax(axis=0)
window_all = np.divide(by_window(total_demand), by_window(total_capacity),
                       out=np.zeros((rows_w, columns_w)), where=by_window(total_capacity) > 0)

with open(args.report, "w") as report:
    report.write(f"Congestion of the global routes against {100 * (1 - args.adjustment):.0f}% "
                 f"of each layer's free tracks, by gcell of {gcell_x / units:.2f} um. Gcells\n"
                 f"that a macro covers on a layer are left out of that layer.\n\n")
    report.write(f"{'layer':8} {'capacity':>10} {'demand':>10} {'usage %':>8} "
                 f"{'gcells over 80%':>16} {'over 100%':>10}\n")
    for name in layers + ["all"]:
        if name == "all":
            layer_capacity, layer_demand = total_capacity, total_demand
        else:
            layer_capacity, layer_demand = capacity[name], demand[name]
        free = layer_capacity > 0
        ratio = np.divide(layer_demand, layer_capacity, out=np.zeros_like(layer_demand), where=free)
        report.write(f"{name:8} {layer_capacity.sum():10.0f} {layer_demand[free].sum():10.0f} "
                     f"{100 * layer_demand[free].sum() / layer_capacity.sum():8.1f} "
                     f"{int((ratio > 0.8).sum()):16d} {int((ratio > 1.0).sum()):10d}\n")

    report.write("\nFullest windows of 5 by 5 gcells, by their fullest layer:\n\n")
    report.write(f"{'x um':>8} {'y um':>8} {'layer':>6} {'usage %':>8} {'all layers %':>13}\n")
    order = np.argsort(fullest, axis=None)[::-1]
    listed = []
    for index in order:
        row, column = divmod(int(index), columns_w)
        if any(abs(row - r) < 3 and abs(column - c) < 3 for r, c in listed):
            continue
        listed.append((row, column))
        x = (column + 0.5) * window * gcell_x / units
        y = (row + 0.5) * window * gcell_y / units
        report.write(f"{x:8.1f} {y:8.1f} {layers[fullest_layer[row, column]]:>6} "
                     f"{100 * fullest[row, column]:8.1f} {100 * window_all[row, column]:13.1f}\n")
        if len(listed) == 15:
            break
print(f"congestion_map: {args.png}, {args.report}")
