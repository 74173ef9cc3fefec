#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan.py
# Tile outline and pin placement from the synthesized area
# ----------------------------------------------------------------------------

import argparse
import math
import re
from pathlib import Path

# ============================================================================
# Targets
# ============================================================================

UTILIZATION = 0.68
DIE_ASPECT = 5.0
TILES = 8
STRIP_WIDTH = 40.0
CHANNEL_WIDTH = 6.0
BAND_HEIGHT = 5.0
CHAINS = 4
PORTS = 8
SLICE_BITS = 64

# ============================================================================
# Kit grid
# ============================================================================

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
CORE_MARGIN = 2 * ROW_HEIGHT
TRACKS = {
    "M3": (0.009, 0.036),
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
}
# Every flit pin is on M3, so that a mirrored tile's pins land on the
# top's M3 tracks as well as an upright tile's.
DATA_LAYERS = ("M3",)
CONTROL_LAYER = "M4"

SCAN_TWIN = re.compile(r"^DFFHQN(x\d+_ASAP7_75t_\w+)$")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S")


def lef_sizes(lef_files):
    sizes = {}
    macro = None
    for lef in lef_files:
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
                macro = None
    return sizes


def placed_area(netlist, sizes):
    counts = {}
    for line in Path(netlist).read_text().splitlines():
        found = INSTANCE.match(line)
        if found:
            counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    synthesized = 0.0
    scanned = 0.0
    for master, count in counts.items():
        synthesized += count * sizes[master]
        twin = SCAN_TWIN.match(master)
        scanned += count * sizes["SDFH" + twin.group(1) if twin else master]
    return sum(counts.values()), synthesized, scanned


def snap(value, step):
    return round(round(value / step) * step, 6)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 6)


def on_track(layer, value):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 6)


# ============================================================================
# Outline
# ============================================================================

def tile_width(tile_height):
    die_width = DIE_ASPECT * (tile_height + 2 * BAND_HEIGHT)
    return (die_width - STRIP_WIDTH - TILES * CHANNEL_WIDTH) / TILES


def outline(core_area):
    low, high = 0.0, 1000.0
    while high - low > 1e-6:
        tile_height = (low + high) / 2
        core = (tile_width(tile_height) - 2 * CORE_MARGIN) \
            * (tile_height - 2 * CORE_MARGIN)
        low, high = (tile_height, high) if core < core_area else (low, tile_height)
    core_height = snap(low - 2 * CORE_MARGIN, ROW_HEIGHT)
    core_width = snap_up(core_area / core_height, SITE_WIDTH)
    width = round(core_width + 2 * CORE_MARGIN, 6)
    height = round(core_height + 2 * CORE_MARGIN, 6)
    die_width = TILES * width + STRIP_WIDTH + TILES * CHANNEL_WIDTH
    die_height = height + 2 * BAND_HEIGHT
    return width, height, core_width, core_height, die_width, die_height


# ============================================================================
# Pins
# ============================================================================

def data_pins(bus, width, y):
    pitch = (width - 2 * CORE_MARGIN) / (PORTS * SLICE_BITS)
    pins = []
    for bit in range(SLICE_BITS):
        for port in range(PORTS):
            index = bit * PORTS + port
            layer = DATA_LAYERS[index % len(DATA_LAYERS)]
            x = on_track(layer, CORE_MARGIN + (index + 0.5) * pitch)
            pins.append((f"{bus}[{SLICE_BITS * port + bit}]", layer, x, y))
    return pins


def control_pins(width, height):
    groups = []
    for chain in range(CHAINS):
        centre = height - (chain + 0.5) * height / CHAINS
        groups.append(([f"scan_in[{chain}]", f"scan_out[{chain}]"], centre))
    groups.append((["clk", "scan_en"], height / 2))
    others = ([f"wr_ctrl[{bit}]" for bit in range(40)]
              + [f"rd_ctrl[{bit}]" for bit in range(32)]
              + [f"xbar_ctrl[{bit}]" for bit in range(40)]
              + [f"cfg_rsp[{bit}]" for bit in range(8)]
              + [f"cfg_req[{bit}]" for bit in range(8)])

    count = sum(len(names) for names, _ in groups) + len(others)
    span = height - 2 * CORE_MARGIN
    slots = [height - CORE_MARGIN - (slot + 0.5) * span / count
             for slot in range(count)]
    taken = {}
    for names, target in groups:
        starts = [start for start in range(count - len(names) + 1)
                  if all(start + offset not in taken
                         for offset in range(len(names)))]
        first = min(starts, key=lambda start: abs(
            slots[start] + slots[start + len(names) - 1] - 2 * target))
        for offset, name in enumerate(names):
            taken[first + offset] = name
    remaining = iter(others)
    for slot in range(count):
        if slot not in taken:
            taken[slot] = next(remaining)
    return [(taken[slot], CONTROL_LAYER, width,
             on_track(CONTROL_LAYER, slots[slot]))
            for slot in range(count)]


def write_pins(path, pins):
    lines = ["# Generated by flow/banff_tile/floorplan.py from the synthesized netlist",
             ""]
    for name, layer, x, y in pins:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                     f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
    Path(path).write_text("\n".join(lines) + "\n")


def write_areas(path, width, height):
    lines = [
        "# Generated by flow/banff_tile/floorplan.py from the synthesized netlist",
        f"export DIE_AREA  = 0 0 {width:.3f} {height:.3f}",
        f"export CORE_AREA = {CORE_MARGIN:.3f} {CORE_MARGIN:.3f} "
        f"{width - CORE_MARGIN:.3f} {height - CORE_MARGIN:.3f}",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    cells, synthesized, scanned = placed_area(options.netlist,
                                              lef_sizes(options.lef))
    core_area = scanned / UTILIZATION
    width, height, core_width, core_height, die_width, die_height = \
        outline(core_area)
    utilization = scanned / (core_width * core_height)

    pins = (data_pins("rx_flit", width, height)
            + data_pins("tx_flit", width, 0.0)
            + control_pins(width, height))

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    write_areas(out / "floorplan.mk", width, height)
    write_pins(out / "pins.tcl", pins)

    print(f"cells               {cells}")
    print(f"synthesized area    {synthesized:10.1f} um2")
    print(f"with scan flops     {scanned:10.1f} um2")
    print(f"tile                {width:10.3f} x {height:.3f} um")
    print(f"core                {core_width:10.3f} x {core_height:.3f} um")
    print(f"utilization         {100 * utilization:10.1f} %")
    pitch = (width - 2 * CORE_MARGIN) / (PORTS * SLICE_BITS)
    print(f"data pin pitch      {pitch:10.3f} um")
    print(f"die                 {die_width:10.3f} x {die_height:.3f} um")
    print(f"die aspect          {die_width / die_height:10.2f}")


if __name__ == "__main__":
    main()
