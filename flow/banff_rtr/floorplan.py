#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan.py
# Outline, partitions, pins and bumps of banff_rtr
# ----------------------------------------------------------------------------

import argparse
import math
import pathlib
import sys

# ============================================================================
# Kit grid
# ============================================================================

ROW = 0.27
SITE = 0.054
M5_PITCH = 0.048
GRID = 0.001

# Routing tracks: offset and pitch
VERTICAL_TRACKS = {"M3": (0.009, 0.036), "M5": (0.012, 0.048), "M7": (0.016, 0.064)}
HORIZONTAL_TRACKS = {"M4": (0.012, 0.048), "M6": (0.016, 0.064)}
TRACK_SPAN = 0.144

# ============================================================================
# Targets
# ============================================================================

BAND = 5.0
CHANNEL = 6.0
STRIP_UTILIZATION = 0.60
# Highest starting utilization of the strip at its frozen width: that of a
# tile (specification, section 12)
STRIP_START_LIMIT = 0.68
EDGE_PIN_PITCH = 3 * M5_PITCH

BUMP_PITCH = 50.0
PAD = 16.0
M9_PITCH = 5.0
M9_STEP = 2.0

TILES_WEST = [0, 1, 2, 3]
TILES_EAST = [4, 5, 6, 7]
PORTS = range(8)


def up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


# ============================================================================
# Inputs
# ============================================================================

def read_tile(lef):
    """Size and signal pins (layer and centre of the first shape) of banff_tile."""
    size = None
    pins = {}
    pin = use = layer = None
    for line in pathlib.Path(lef).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = float(words[1]), float(words[3])
        elif words[0] == "PIN":
            pin, use, layer = words[1], "SIGNAL", None
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT" and use == "SIGNAL" and pin not in pins:
            x1, y1, x2, y2 = (float(v) for v in words[1:5])
            pins[pin] = (layer, (x1 + x2) / 2, (y1 + y2) / 2)
        elif pin and words[0] == "END" and words[1:] == [pin]:
            pin = None
    if size is None:
        sys.exit(f"floorplan.py: no SIZE in {lef}")
    return {"width": size[0], "height": size[1], "pins": pins}


def missed(positions, tracks):
    """Number of (layer, position) pairs that miss the layer's tracks."""
    count = 0
    for layer, at in positions:
        offset, pitch = tracks[layer]
        steps = (at - offset) / pitch
        count += abs(steps - round(steps)) > 1e-6
    return count


def on_tracks(tile, x, y, mirrored):
    """Nearest origin at or after x, y that puts the most pins on track.

    A mirrored tile whose north and south pins lie on both M3 and M5 can't
    have both on track, since no axis mirrors both track grids onto
    themselves, so the number left off track is returned too.
    """
    width = tile["width"]
    upright = [(layer, px) for layer, px, _ in tile["pins"].values() if layer in VERTICAL_TRACKS]
    level = [(layer, py) for layer, _, py in tile["pins"].values() if layer in HORIZONTAL_TRACKS]
    if mirrored:
        upright = [(layer, width - px) for layer, px in upright]

    candidates = [round(k * GRID, 3) for k in range(round(TRACK_SPAN / GRID))]
    dx = min(candidates, key=lambda d: missed([(l, x + d + px) for l, px in upright], VERTICAL_TRACKS))
    dy = min(candidates, key=lambda d: missed([(l, y + d + py) for l, py in level], HORIZONTAL_TRACKS))
    x0, y0 = round(x + dx, 3), round(y + dy, 3)
    off = missed([(l, x0 + px) for l, px in upright], VERTICAL_TRACKS)
    off += missed([(l, y0 + py) for l, py in level], HORIZONTAL_TRACKS)
    return x0, y0, off


def cell_sizes(lefs):
    sizes = {}
    macro = None
    for lef in lefs:
        for line in pathlib.Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
                macro = None
    return sizes


def strip_area(report, sizes):
    """Standard-cell area of the synthesized top, the tiles left out.

    The flops are counted at the size of their scan twins, which replace
    them after the floorplan.
    """
    synthesized = scanned = 0.0
    for line in pathlib.Path(report).read_text().splitlines():
        words = line.split()
        if len(words) != 3 or not words[2].endswith(tuple(f"_ASAP7_75t_{vt}" for vt in ("R", "L", "SL"))):
            continue
        count, area, master = int(words[0]), float(words[1]), words[2]
        synthesized += area
        if master.startswith("DFFHQN"):
            twin = "SDFH" + master[len("DFFHQN"):]
            if twin not in sizes:
                sys.exit(f"floorplan.py: no size of {twin}")
            area = count * sizes[twin]
        scanned += area
    if synthesized == 0.0:
        sys.exit(f"floorplan.py: no cell area in {report}")
    return synthesized, scanned


# ============================================================================
# Strip edges
# ============================================================================

def strip_pins():
    """North and south pins of the strip, west to east.

    Inputs stand on the north edge and outputs on the south edge, as on the
    tiles.

    The scan ports stand on the strip's edges because every tile's chains
    start and end on its strip-facing edge, so a chain's wire follows the
    broadcast and the west edge keeps only the clock and test pins. The
    chains of tiles 0 to 3 take the west end, those of tiles 4 to 7 the east.
    """
    north = [f"scan_in[{i}]" for i in range(16)]
    south = [f"scan_out[{i}]" for i in range(16)]
    for port in PORTS:
        if port == 4:
            north += ["scan_in[32]", "scan_in[33]"]
            south += ["scan_out[32]", "scan_out[33]"]
        north += [f"rx{port}_sb[{bit}]" for bit in range(24)]
        north += [f"tx{port}_credit[{bit}]" for bit in range(3)]
        south += [f"tx{port}_sb[{bit}]" for bit in range(24)]
        south += [f"rx{port}_credit[{bit}]" for bit in range(3)]
    north += [f"scan_in[{i}]" for i in range(16, 32)]
    south += [f"scan_out[{i}]" for i in range(16, 32)]
    return north, south


CORNER_PINS = ["clk", "scan_clk", "test_mode", "scan_en", "rst_n"]

# The outline was frozen with the RTL. The strip keeps the width that it had
# then, sized for 60%, so that the die, the bumps and the pins stay where
# integration has them. A later synthesis of the strip only has to fit in it:
# its pins on the edges, and its cells, scan flops counted, at a starting
# utilization of at most STRIP_START_LIMIT.
STRIP_AT_FREEZE = 80.946


# ============================================================================
# Outline
# ============================================================================

def outline(tile, area):
    tile_w, tile_h = tile["width"], tile["height"]
    band = ROW + up(BAND, ROW)
    channel = up(CHANNEL, SITE)
    north, south = strip_pins()
    by_area = area / (STRIP_UTILIZATION * tile_h)
    by_pins = EDGE_PIN_PITCH * max(len(north), len(south))
    start = area / (STRIP_AT_FREEZE * tile_h)
    if by_pins > STRIP_AT_FREEZE:
        sys.exit(f"floorplan: the strip's pins need {by_pins:.3f} um, more than the "
                 f"{STRIP_AT_FREEZE:.3f} um of the outline frozen at RTL freeze")
    if start > STRIP_START_LIMIT:
        sys.exit(f"floorplan: the strip's cells fill {100 * start:.1f}% of the "
                 f"{STRIP_AT_FREEZE:.3f} um frozen at RTL freeze, more than "
                 f"{100 * STRIP_START_LIMIT:.0f}%")
    strip = STRIP_AT_FREEZE

    # Each tile moves east by less than 0.144 um to put its pins on the
    # top's tracks, so channels may exceed 6 um by that much.
    x = 0.0
    columns = []
    for name in [f"u_tile{k}" for k in TILES_WEST] + ["strip"] + [f"u_tile{k}" for k in TILES_EAST]:
        if columns:
            x += channel
        if name == "strip":
            columns.append((name, x, x + strip, None, None, 0))
            x += strip
            continue
        mirrored = int(name[-1]) in TILES_EAST
        x0, y0, off = on_tracks(tile, x, band, mirrored)
        columns.append((name, x0, x0 + tile_w, y0, "MY" if mirrored else "R0", off))
        x = x0 + tile_w

    return {
        "band": band,
        "channel": channel,
        "strip": strip,
        "strip_by_area": by_area,
        "strip_start": start,
        "strip_by_pins": by_pins,
        "width": round(up(x, SITE), 3),
        "height": round(up(max(c[3] for c in columns if c[3] is not None) + tile_h + band, ROW), 3),
        "columns": columns,
        "north": north,
        "south": south,
    }


# ============================================================================
# Bumps
# ============================================================================

def bump_grid(length):
    """Centres of a 50 um grid laid symmetrically over one side of the die."""
    count = max(1, round(length / BUMP_PITCH))
    first = (length - BUMP_PITCH * count) / 2 + BUMP_PITCH / 2
    return [first + BUMP_PITCH * i for i in range(count)]


def bumps(width, height):
    for j, y in enumerate(bump_grid(height)):
        for i, x in enumerate(bump_grid(width)):
            yield ("VDD" if (i + j) % 2 == 0 else "VSS"), x, y


def sources(width, height):
    """Feed points on the M9 straps of each bump's net, under its pad.

    pdn.tcl lays the M9 straps of one net every 5 um, VDD 1.25 um west and
    VSS 1.25 um east of each bump column, so three straps of each net pass
    under every 16 um pad.
    """
    points = {"VDD": [], "VSS": []}
    for net, x, y in bumps(width, height):
        side = -1 if net == "VDD" else 1
        straps = [x + side * M9_PITCH / 4 + k * M9_PITCH for k in (-1, 0, 1)]
        straps = [s for s in straps if abs(s - x) < PAD / 2]
        steps = int(PAD / 2 // M9_STEP)
        for strap in straps:
            for k in range(-steps + 1, steps):
                points[net].append((strap, y + k * M9_STEP))
    return points


# ============================================================================
# Outputs
# ============================================================================

def write_make(plan, path):
    # The core stops a row short of the north and south edges, so that the
    # outer rails and their vias stay inside the die.
    width, height = plan["width"], plan["height"]
    path.write_text(
        "# Generated by flow/banff_rtr/floorplan.py; do not edit.\n"
        f"export DIE_AREA  = 0 0 {width:.3f} {height:.3f}\n"
        f"export CORE_AREA = 0 {ROW:.3f} {width:.3f} {height - ROW:.3f}\n"
    )


def write_tcl(plan, path):
    band = plan["band"]
    lines = [
        "# Generated by flow/banff_rtr/floorplan.py; do not edit.",
        "",
        "set block [ord::get_db_block]",
        "set dbu [$block getDbUnitsPerMicron]",
        f"set die_width  {plan['width']:.3f}",
        f"set die_height {plan['height']:.3f}",
        "",
        "# " + "=" * 76,
        "# Partitions",
        "# " + "=" * 76,
        "",
        "# Tiles 4 to 7 are mirrored, so that every tile's control, clock and",
        "# scan pins face the strip. Each origin is chosen by floorplan.py to",
        "# put the tile's pins on the top's tracks.",
    ]
    for name, x0, _, y0, orientation, _ in plan["columns"]:
        if name == "strip":
            continue
        lines.append(f"place_macro -macro_name {name} -location {{{x0:.3f} {y0:.3f}}} "
                     f"-orientation {orientation} -exact")
    lines += [
        "",
        "foreach inst [$block getInsts] {",
        "    if {[[$inst getMaster] isBlock]} {",
        "        $inst setPlacementStatus LOCKED",
        "    }",
        "}",
        "",
        "# " + "=" * 76,
        "# Channels",
        "# " + "=" * 76,
        "",
        f"set channel {plan['channel']:.3f}",
        "set tile_box {}",
        "for {set tile 0} {$tile < 8} {incr tile} {",
        "    set box [[$block findInst u_tile$tile] getBBox]",
        "    lappend tile_box [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {",
        "        expr {$edge / double($dbu)}",
        "    }]",
        "}",
        "lassign [lindex $tile_box 0] - tile_south - tile_north",
        "set strip_west [expr {[lindex $tile_box 3 2] + $channel}]",
        "set strip_east [expr {[lindex $tile_box 4 0] - $channel}]",
        "",
        "# Soft blockages mark the channels, which hold only clock and broadcast",
        "# repeaters. close_channels.tcl adds hard ones until the clock tree.",
        "set gaps [list \\",
        "    [lindex $tile_box 0 2] [lindex $tile_box 1 0] \\",
        "    [lindex $tile_box 1 2] [lindex $tile_box 2 0] \\",
        "    [lindex $tile_box 2 2] [lindex $tile_box 3 0] \\",
        "    [lindex $tile_box 3 2] $strip_west \\",
        "    $strip_east [lindex $tile_box 4 0] \\",
        "    [lindex $tile_box 4 2] [lindex $tile_box 5 0] \\",
        "    [lindex $tile_box 5 2] [lindex $tile_box 6 0] \\",
        "    [lindex $tile_box 6 2] [lindex $tile_box 7 0]]",
        "foreach {west east} $gaps {",
        "    create_blockage -soft -region [list $west $tile_south $east $tile_north]",
        "}",
    ]
    lines += [
        "",
        "# " + "=" * 76,
        "# Flit pins",
        "# " + "=" * 76,
        "",
        "# Die pin rx{p}_flit[64k+b] stands straight above pin rx_flit[64p+b] of",
        "# u_tile{k}, and tx{p}_flit straight below tx_flit, on the tile pin's",
        "# layer. Above a mirrored tile the die order is therefore mirrored too.",
        "proc pin_layer {iterm} {",
        "    set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]",
        "    return [[$box getTechLayer] getName]",
        "}",
        "",
        "for {set tile 0} {$tile < 8} {incr tile} {",
        "    set inst [$block findInst u_tile$tile]",
        "    foreach iterm [$inst getITerms] {",
        "        set name [[$iterm getMTerm] getName]",
        "        if {![regexp {^(rx|tx)_flit\\[(\\d+)\\]$} $name -> side index]} {",
        "            continue",
        "        }",
        "        set port [expr {$index / 64}]",
        "        set bit [expr {64 * $tile + $index % 64}]",
        "        set box [$iterm getBBox]",
        "        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]",
        "        set y [expr {$side eq \"rx\" ? $die_height : 0.0}]",
        "        place_pin -pin_name \"${side}${port}_flit\\[$bit\\]\" -layer [pin_layer $iterm] \\",
        "            -location [list $x $y] -force_to_die_boundary",
        "    }",
        "}",
        "",
        "# " + "=" * 76,
        "# Strip pins",
        "# " + "=" * 76,
        "",
        "# Sidebands, credits and scan ports spread evenly over the strip's",
        "# north and south edges, in the order of the lists.",
    ]
    for side, pins, y in (("north", plan["north"], "$die_height"), ("south", plan["south"], "0.0")):
        lines.append(f"set strip_{side} {{")
        for start in range(0, len(pins), 6):
            lines.append("    " + " ".join("{" + pin + "}" for pin in pins[start:start + 6]))
        lines.append("}")
        lines += [
            f"set pitch [expr {{($strip_east - $strip_west) / [llength $strip_{side}]}}]",
            f"set x [expr {{$strip_west + $pitch / 2}}]",
            f"foreach pin $strip_{side} {{",
            f"    place_pin -pin_name $pin -layer M5 -location [list $x {y}] -force_to_die_boundary",
            "    set x [expr {$x + $pitch}]",
            "}",
            "",
        ]
    lines += [
        "# " + "=" * 76,
        "# Clock and test pins",
        "# " + "=" * 76,
        "",
        "# Northwest corner, on the west edge in the north band, beside the root",
        "# clock multiplexer.",
        "set y [expr {$die_height - 1.0}]",
        f"foreach pin {{{' '.join(CORNER_PINS)}}} {{",
        "    place_pin -pin_name $pin -layer M4 -location [list 0.0 $y] -force_to_die_boundary",
        "    set y [expr {$y - 0.48}]",
        "}",
        "",
        "# " + "=" * 76,
        "# Root clock multiplexer",
        "# " + "=" * 76,
        "",
        "# Its cells stand fixed in the top row beside the clock pins, where the",
        "# trunk to the strip begins, clear of the row's end cap.",
        "set top_row {}",
        "foreach row [$block getRows] {",
        "    if {$top_row eq {} || [[$row getBBox] yMin] > [[$top_row getBBox] yMin]} {",
        "        set top_row $row",
        "    }",
        "}",
        "set site_width [[$top_row getSite] getWidth]",
        "set x [expr {[[$top_row getBBox] xMin] + 10 * $site_width}]",
        "foreach inst [$block getInsts] {",
        "    if {![string match u_clock_mux.* [$inst getName]]} {",
        "        continue",
        "    }",
        "    $inst setOrient [$top_row getOrient]",
        "    $inst setLocation $x [[$top_row getBBox] yMin]",
        "    $inst setPlacementStatus FIRM",
        "    set x [expr {$x + $site_width + [[$inst getMaster] getWidth]}]",
        "}",
        "",
    ]
    path.write_text("\n".join(lines))


def write_sources(plan, path):
    points = sources(plan["width"], plan["height"])
    lines = [
        "# Generated by flow/banff_rtr/floorplan.py; do not edit.",
        "# Bumps on a 50 um checkerboard, fed on the M9 straps under each 16 um pad.",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        items = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{items}]")
    path.write_text("\n".join(lines) + "\n")

    listing = ["# net x_um y_um (bump centres)"]
    listing += [f"{net} {x:.3f} {y:.3f}" for net, x, y in bumps(plan["width"], plan["height"])]
    path.with_suffix(".txt").write_text("\n".join(listing) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Generate the floorplan of banff_rtr.")
    parser.add_argument("--tile-lef", required=True, help="abstract of banff_tile")
    parser.add_argument("--synth-cells", required=True, help="cell report of the synthesized top")
    parser.add_argument("--lef", action="append", required=True, help="cell LEFs, for the scan flops' size")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk, floorplan.tcl and bumps")
    args = parser.parse_args()

    tile = read_tile(args.tile_lef)
    synthesized, area = strip_area(args.synth_cells, cell_sizes(args.lef))
    plan = outline(tile, area)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_make(plan, out / "floorplan.mk")
    write_tcl(plan, out / "floorplan.tcl")
    write_sources(plan, out / "power_sources.toml")

    width, height = plan["width"], plan["height"]
    bound = "the outline at RTL freeze"
    print(f"tile        {tile['width']:8.3f} x {tile['height']:8.3f} um")
    print(f"strip area  {synthesized:8.1f} um2, {area:.1f} with scan flops")
    print(f"strip       {plan['strip']:8.3f} um  (by area at {100 * STRIP_UTILIZATION:.0f}% "
          f"{plan['strip_by_area']:.1f}, by pins {plan['strip_by_pins']:.1f}; {bound} binds, "
          f"starting utilization {100 * plan['strip_start']:.1f}%)")
    print(f"channels    {plan['channel']:8.3f} um")
    print(f"bands       {plan['band'] - ROW:8.3f} um of rows")
    print(f"die         {width:8.3f} x {height:8.3f} um, aspect {width / height:.2f}")
    print(f"bumps       {sum(1 for _ in bumps(width, height))}")
    for name, x0, _, y0, orientation, off in plan["columns"]:
        if name != "strip":
            print(f"{name:11s} {x0:8.3f} {y0:8.3f} {orientation}" + (f"  {off} pins off track" if off else ""))


if __name__ == "__main__":
    main()
