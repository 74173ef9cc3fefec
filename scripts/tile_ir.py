#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tile_ir.py
# Worst IR drop of each tile, and IR maps
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--top-ir", required=True, type=Path, help="the top's sign-off ir folder")
parser.add_argument("--tile-ir", required=True, type=Path, help="the tile's sign-off ir folder")
parser.add_argument("--volts", type=float, default=0.63, help="supply at the power corner (SS)")
parser.add_argument("--tiles", type=int, default=8)
parser.add_argument("--limit-pct", type=float, default=2.4)
parser.add_argument("--top-share-pct", type=float, default=1.9)
parser.add_argument("--tile-share-pct", type=float, default=0.5)
parser.add_argument("--maps", type=Path, help="folder for the IR maps")
parser.add_argument("--report", required=True, type=Path)
args = parser.parse_args()

RAILS = ("VDD", "VSS")


def fail(text):
    sys.exit(f"tile_ir: {text}")


def read_voltages(folder, rail):
    path = folder / f"{rail}.voltage.csv"
    if not path.is_file():
        fail(f"no {path}")
    rows = []
    with open(path, newline="") as listing:
        reader = csv.reader(listing)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"unexpected header in {path}: {header}")
        for line, row in enumerate(reader, start=2):
            if len(row) != 6:
                fail(f"{path} line {line} has {len(row)} fields")
            try:
                rows.append((row[0], float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                fail(f"{path} line {line} is not a number: {row}")
    if not rows:
        fail(f"{path} holds no voltage")
    return rows


def source_volts(rail, voltages):
    values = [volts for *_, volts in voltages]
    source = args.volts if rail == "VDD" else 0.0
    if (rail == "VDD" and max(values) > source + 1e-6) or (rail == "VSS" and min(values) < -1e-6):
        fail(f"{rail} has a node beyond its supply of {source} V: is --volts the power corner's?")
    return source


def drop(rail, volts, source):
    return source - volts if rail == "VDD" else volts - source


# ============================================================================
# Drops
# ============================================================================

tile_pattern = re.compile(r"^u_tile(\d+)$")
supply = None
top_at_pins = {}
tile_own = {}
top_worst = {}
maps = {}
for rail in RAILS:
    top = read_voltages(args.top_ir, rail)
    top_source = source_volts(rail, top)
    top_worst[rail] = max(drop(rail, volts, top_source) for *_, volts in top)
    if rail == "VDD":
        supply = top_source
    for name, _, _, volts in top:
        found = tile_pattern.match(name)
        if found:
            tile = int(found.group(1))
            value = drop(rail, volts, top_source)
            top_at_pins[rail, tile] = max(top_at_pins.get((rail, tile), 0.0), value)

    tile = read_voltages(args.tile_ir, rail)
    tile_source = source_volts(rail, tile)
    tile_own[rail] = max(drop(rail, volts, tile_source) for *_, volts in tile)
    maps["banff_rtr", rail] = (top, top_source)
    maps["banff_tile", rail] = (tile, tile_source)

for rail in RAILS:
    missing = [tile for tile in range(args.tiles) if (rail, tile) not in top_at_pins]
    if missing:
        fail(f"the top's {rail} voltages name no pin of u_tile{missing[0]}")


def pct(volts):
    return 100.0 * volts / supply


# ============================================================================
# Report
# ============================================================================

lines = [
    f"Static IR drop of each tile at the power-virus power, against {supply * 1e3:.1f} mV.",
    "The worst drop is the top's drop at the tile, where the top's grid",
    "analysis draws the tile's current from its supply pins, plus the tile's",
    "own worst drop with its pins held at the supply.",
    "",
    f"{'tile':8} {'rail':5} {'top at tile':>12} {'tile own':>10} {'worst':>10} "
    f"{'worst %':>8} {'limit %':>8} {'result':>7}",
]
misses = 0
for tile in range(args.tiles):
    for rail in RAILS:
        at_pins = top_at_pins[rail, tile]
        total = at_pins + tile_own[rail]
        result = "pass" if pct(total) <= args.limit_pct else "FAIL"
        misses += result == "FAIL"
        lines.append(f"u_tile{tile:<2} {rail:5} {at_pins * 1e3:9.2f} mV {tile_own[rail] * 1e3:7.2f} mV "
                     f"{total * 1e3:7.2f} mV {pct(total):8.3f} {args.limit_pct:8.2f} {result:>7}")

lines += ["", f"{'share':26} {'worst %':>8} {'limit %':>8} {'result':>7}"]
for rail in RAILS:
    shares = [(f"top to the tiles, {rail}", max(top_at_pins[rail, tile] for tile in range(args.tiles)),
               args.top_share_pct),
              (f"whole top, {rail}", top_worst[rail], args.top_share_pct),
              (f"inside the tile, {rail}", tile_own[rail], args.tile_share_pct)]
    for label, value, limit in shares:
        result = "pass" if pct(value) <= limit else "FAIL"
        misses += result == "FAIL"
        lines.append(f"{label:26} {pct(value):8.3f} {limit:8.2f} {result:>7}")
lines += ["", f"tile_ir: {'all pass' if misses == 0 else f'{misses} misses'}"]
args.report.parent.mkdir(parents=True, exist_ok=True)
args.report.write_text("\n".join(lines) + "\n")
print("\n".join(lines))

# ============================================================================
# Maps
# ============================================================================

# Each rail's drop on a grid of 1 um cells, the worst point in each cell,
# from blue at no drop through green and yellow to red at the level's share.
stops = [(0.0, (30, 40, 150)), (0.5, (40, 170, 70)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]


def colour(value):
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, image):
    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    path.write_bytes(b"\x89PNG\r\n\x1a\n"
                     + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


if args.maps:
    args.maps.mkdir(parents=True, exist_ok=True)
    palette = np.array([colour(level / 255) for level in range(256)], dtype=np.uint8)
    for (level, rail), (voltages, source) in maps.items():
        share = args.top_share_pct if level == "banff_rtr" else args.tile_share_pct
        points = np.array([(x, y, drop(rail, volts, source)) for _, x, y, volts in voltages])
        columns = int(np.ceil(points[:, 0].max())) + 1
        rows = int(np.ceil(points[:, 1].max())) + 1
        grid = np.zeros((rows, columns))
        np.maximum.at(grid, (points[:, 1].astype(int), points[:, 0].astype(int)), points[:, 2])
        levels = np.clip(grid / (share / 100.0 * supply) * 255, 0, 255).astype(np.uint8)
        scale = 2 if level == "banff_rtr" else 4
        image = np.repeat(np.repeat(palette[levels][::-1], scale, axis=0), scale, axis=1)
        write_png(args.maps / f"{level}_{rail}_ir.png", np.ascontiguousarray(image))
    print(f"tile_ir: maps in {args.maps}")

sys.exit(1 if misses else 0)
