#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Placed tile and top against the floorplan targets
# ----------------------------------------------------------------------------

import argparse
import collections
import math
import pathlib
import re
import sys
import tomllib

# ============================================================================
# Targets
# ============================================================================

TILE_UTILIZATION = (63.0, 73.0)
MAX_CHANNEL = 10.0
MAX_SLVT_SHARE = 35.0
ASPECT = (4.5, 5.5)
TILE_TOP_LAYER = "M5"
TOP_TOP_LAYER = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
TOP_CHAINS = 34
TILE_CHAINS = 4
CORNER_REACH = 10.0
CORNER_PINS = ["clk", "scan_clk", "test_mode", "scan_en", "rst_n"]
CONTROL_PINS = re.compile(r"^(clk|scan_en|scan_in|scan_out|wr_ctrl|rd_ctrl|xbar_ctrl|cfg_req|cfg_rsp)\b")
REPEATERS = re.compile(r"^(BUF|INV|HB|TAPCELL|FILLER|DECAP)")
LAYER_ORDER = [f"M{n}" for n in range(1, 10)]

# Spare cell groups
SPARE_REACH = 15.0
SPARE_BAND_PITCH = 30.0
SPARE_SHARE = {"tile": (1.0, 2.0), "top": (1.0, 3.0)}
SPARE_SPREAD = 6.0
SPARE_FLOPS = 2
SPARE_MASTERS = {
    "inv": "INV", "buf": "BUF", "nand": "NAND2", "nor": "NOR2",
    "aoi": "AOI", "oai": "OAI", "xor": "XOR2", "strong": "BUFx6f",
    "flop": "SDF", "tie": "TIELO", "flop_tie": "TIELO",
}
SPARE_GATES = ["inv", "buf", "nand", "nor", "aoi", "oai", "xor"]
SPARE_BAND_GATES = ["strong"]
SPARE_NAME = re.compile(r"^(spare_g\d+)_(?:(inv|buf|nand|nor|aoi|oai|xor|strong)_\d+|(spare_flop)_\d+|(flop_tie|tie))$")

# The top's cluster of spare groups over the units that SPARE_CLUSTER_UNITS
# names. Its box holds the middle three quarters of the units' cells on
# each axis, and each row site in it lies within the reach (x plus y) of a
# cell of every kind.
CLUSTER_NAME = re.compile(r"^(spare_c\d+)_(?:([a-z]+\d*)_0|(tie))$")
CLUSTER_TRIM = 0.125
CLUSTER_REACH = 10.0
SHARE_MAX = 3.0
REGISTERS = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")

# Placement orientations: where a shape's centre offset (x, y) goes
TURN = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

failures = 0


def report(ok, item, detail):
    global failures
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'}  {item:30s} {detail}")


# ============================================================================
# LEF
# ============================================================================

def read_lef(paths):
    """Sites, and size, class, pin centres (first shape), directions and uses of each macro."""
    sites, macros = {}, {}
    for path in paths:
        site = macro = pin = layer = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            head = words[0]
            if head == "SITE" and macro is None:
                site = words[1]
            elif head == "MACRO":
                macro = words[1]
                macros[macro] = {"size": (0.0, 0.0), "class": "", "pins": {}, "directions": {}, "uses": {}}
            elif head == "SIZE" and macro:
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif head == "SIZE" and site:
                sites[site] = (float(words[1]), float(words[3]))
            elif head == "CLASS" and macro and pin is None:
                macros[macro]["class"] = " ".join(words[1:])
            elif head == "PIN" and macro:
                pin, layer = words[1], None
            elif head == "LAYER" and pin:
                layer = words[1]
            elif head == "DIRECTION" and pin:
                macros[macro]["directions"][pin] = words[1]
            elif head == "USE" and pin:
                macros[macro]["uses"][pin] = words[1]
            elif head == "RECT" and pin and pin not in macros[macro]["pins"]:
                x1, y1, x2, y2 = (float(v) for v in words[1:5])
                macros[macro]["pins"][pin] = (layer, (x1 + x2) / 2, (y1 + y2) / 2)
            elif head == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == site:
                    site = None
    return sites, macros


# ============================================================================
# DEF
# ============================================================================

def sections(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.S | re.M)
    if not found:
        return []
    return [item.strip() for item in found.group(1).split(";") if item.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for found in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, _ = found.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count_x) * int(count_y), float(step_x) / units))

    components, unplaced = {}, {}
    for item in sections(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if placed:
            x, y, orient = placed.groups()
            components[unescape(words[1])] = (words[2], float(x) / units, float(y) / units, orient)
        else:
            unplaced[unescape(words[1])] = words[2]

    pins, directions, supply_pin_layers = {}, {}, set()
    for item in sections(text, "PINS"):
        name = unescape(item.split()[1])
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        if direction:
            directions[name] = direction.group(1)
        if "+ SPECIAL" in item or re.search(r"\+ USE (POWER|GROUND)", item):
            supply_pin_layers.update(re.findall(r"\+ LAYER (\S+)", item))
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if shape and placed:
            layer = shape.group(1)
            x1, y1, x2, y2 = (float(v) for v in shape.groups()[1:])
            dx, dy = TURN[placed.group(3)]((x1 + x2) / 2, (y1 + y2) / 2)
            pins[name] = (layer, (float(placed.group(1)) + dx) / units, (float(placed.group(2)) + dy) / units)

    blockages = []
    for item in sections(text, "BLOCKAGES"):
        found = re.search(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if found and "+ SOFT" in item:
            blockages.append([float(v) / units for v in found.groups()])

    nets, signal_layers = {}, set()
    for item in sections(text, "NETS"):
        name = unescape(item.split()[1])
        head = item.split("+", 1)[0]
        nets[name] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
        signal_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d)\b", item))

    supply_wires = {}
    for item in sections(text, "SPECIALNETS"):
        words = item.split()
        wires = supply_wires.setdefault(unescape(words[1]), [])
        segment = None
        at = 2
        while at < len(words):
            if words[at] in ("ROUTED", "FIXED", "COVER", "NEW") and at + 2 < len(words) \
                    and words[at + 1].startswith("M"):
                segment = {"layer": words[at + 1], "width": float(words[at + 2]) / units, "points": []}
                wires.append(segment)
                at += 3
            elif words[at] == "(" and segment is not None:
                close = words.index(")", at)
                px, py = words[at + 1], words[at + 2]
                last = segment["points"][-1] if segment["points"] else (0.0, 0.0)
                segment["points"].append((last[0] if px == "*" else float(px) / units,
                                          last[1] if py == "*" else float(py) / units))
                at = close + 1
            else:
                at += 1
    for name, wires in supply_wires.items():
        supply_wires[name] = [(w["layer"], w["width"], w["points"][0], w["points"][-1])
                              for w in wires if len(w["points"]) >= 2]

    return {
        "die": die, "rows": rows, "components": components, "unplaced": unplaced, "pins": pins,
        "directions": directions,
        "supply_pin_layers": supply_pin_layers, "blockages": blockages,
        "nets": nets, "signal_layers": signal_layers, "supply_wires": supply_wires,
    }


def read_config(path):
    settings = {}
    text = pathlib.Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1


def placed_pin(component, macro, pin):
    """Centre of a macro pin in the top's coordinates."""
    _, x0, y0, orient = component
    width, height = macro["size"]
    layer, px, py = macro["pins"][pin]
    dx, dy = TURN[orient](px - width / 2, py - height / 2)
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return layer, x0 + width / 2 + dx, y0 + height / 2 + dy


# ============================================================================
# Scan chains
# ============================================================================

def trace_chains(layout, count, scan_masters):
    """Number of chains that run from scan_in[i] to scan_out[i]."""
    net_of, port_net = {}, {}
    for net, members in layout["nets"].items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                port_net[pin] = net

    def following(net):
        """Nets one scan link, tile or repeater beyond this one."""
        for inst, pin in layout["nets"][net]:
            master = layout["components"].get(inst, ("",))[0]
            if master.startswith(scan_masters) and pin == "SI":
                yield net_of.get((inst, "QN")) or net_of.get((inst, "Q"))
            elif master == "banff_tile" and pin.startswith("scan_in["):
                yield net_of.get((inst, pin.replace("scan_in", "scan_out")))
            elif REPEATERS.match(master) and pin == "A":
                yield net_of.get((inst, "Y"))

    # A chain's links may share a net with functional loads, buffers among
    # them, so every branch through repeaters is followed.
    complete = 0
    for chain in range(count):
        start = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        frontier, seen = [start] if start else [], set()
        while frontier and end not in seen:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            frontier.extend(n for n in following(net) if n and n not in seen)
        complete += end is not None and end in seen
    return complete


# ============================================================================
# Checks
# ============================================================================

def check_tile(tile, start, lef_sites, lef_macros, config):
    # Starting utilization of the core rows, from the first placement
    row_area = 0.0
    for site, _, _, count, _ in start["rows"]:
        width, height = lef_sites[site]
        row_area += count * width * height
    cell_area = 0.0
    for master, *_ in start["components"].values():
        macro = lef_macros.get(master)
        if macro and macro["class"].startswith("CORE") and "WELLTAP" not in macro["class"] \
                and "SPACER" not in macro["class"]:
            cell_area += macro["size"][0] * macro["size"][1]
    utilization = 100 * cell_area / row_area if row_area else 0.0
    low, high = TILE_UTILIZATION
    report(low <= utilization <= high, "tile utilization", f"{utilization:.1f} % (target 68, {low:.0f} to {high:.0f})")

    # Pin sides and bit-major order
    x1, y1, x2, y2 = tile["die"]
    sides = {"rx_flit": [], "tx_flit": [], "control": []}
    wrong = []
    for name, (layer, x, y) in tile["pins"].items():
        if name.startswith("rx_flit["):
            sides["rx_flit"].append((x, name))
            if y < y2 - 1.0:
                wrong.append(name)
        elif name.startswith("tx_flit["):
            sides["tx_flit"].append((x, name))
            if y > y1 + 1.0:
                wrong.append(name)
        elif CONTROL_PINS.match(name):
            sides["control"].append((y, name))
            if x < x2 - 1.0:
                wrong.append(name)
    complete = len(sides["rx_flit"]) == 512 and len(sides["tx_flit"]) == 512 and len(sides["control"]) > 0
    report(complete and not wrong, "tile pin sides",
           f"{len(sides['rx_flit'])} rx_flit north, {len(sides['tx_flit'])} tx_flit south, "
           f"{len(sides['control'])} control east; {len(wrong)} misplaced" + (f" ({wrong[0]})" if wrong else ""))

    for bus in ("rx_flit", "tx_flit"):
        order = [int(name[len(bus) + 1:-1]) for _, name in sorted(sides[bus])]
        keys = [(index % 64, index // 64) for index in order]
        report(len(keys) == 512 and keys == sorted(keys), f"tile {bus} order",
               "bit-major, west to east" if keys == sorted(keys) else "not bit-major")

    # Layers
    top = config.get("MAX_ROUTING_LAYER", "")
    high_pins = [n for n, (layer, *_) in tile["pins"].items() if layer_index(layer) > layer_index(TILE_TOP_LAYER)]
    high_wires = {l for l in tile["signal_layers"] if layer_index(l) > layer_index(TILE_TOP_LAYER)}
    high_wires |= {w[0] for ws in tile["supply_wires"].values() for w in ws
                   if layer_index(w[0]) > layer_index(TILE_TOP_LAYER)}
    report(top == TILE_TOP_LAYER and not high_pins and not high_wires, "tile routing layers",
           f"MAX_ROUTING_LAYER {top or 'unset'}, {len(high_pins)} pins and "
           f"{len(high_wires)} layers of wires above {TILE_TOP_LAYER}")

    chains = trace_chains(tile, TILE_CHAINS, ("SDF",))
    report(chains == TILE_CHAINS, "tile scan chains", f"{chains} of {TILE_CHAINS} traced from scan_in to scan_out")


def check_top(top, tile_macro, lef_macros, config, sources):
    x1, y1, x2, y2 = top["die"]
    width, height = x2 - x1, y2 - y1
    aspect = width / height
    low, high = ASPECT
    report(low <= aspect <= high, "die aspect", f"{width:.3f} x {height:.3f} um, {aspect:.2f} ({low} to {high})")

    # Tiles in one row
    tiles = []
    for k in range(8):
        component = top["components"].get(f"u_tile{k}")
        if component is None or component[0] != "banff_tile":
            report(False, "tiles", f"u_tile{k} is missing or not banff_tile")
            return
        tiles.append(component)
    tile_w, tile_h = tile_macro["size"]
    one_row = len({round(c[2], 3) for c in tiles}) == 1
    in_order = all(tiles[k][1] < tiles[k + 1][1] for k in range(7))
    report(one_row and in_order, "tiles in one row", f"y {tiles[0][2]:.3f} um, west to east u_tile0..u_tile7")

    expected = ["N"] * 4 + ["FN"] * 4
    orients = [c[3] for c in tiles]
    report(orients == expected, "tile orientation", " ".join(orients) + " (tiles 4 to 7 mirrored, FN)")

    # Channels and strip
    def channel_from(west):
        widths = [bx2 - bx1 for bx1, _, bx2, _ in top["blockages"] if abs(bx1 - west) < 1e-3]
        return widths[0] if widths else None

    def channel_to(east):
        widths = [bx2 - bx1 for bx1, _, bx2, _ in top["blockages"] if abs(bx2 - east) < 1e-3]
        return widths[0] if widths else None

    gaps = [tiles[k + 1][1] - (tiles[k][1] + tile_w) for k in range(7)]
    strip_gap = gaps[3]
    channels = [gaps[k] for k in (0, 1, 2, 4, 5, 6)]
    strip_west = channel_from(tiles[3][1] + tile_w)
    strip_east = channel_to(tiles[4][1])
    report(strip_gap == max(gaps) and strip_west is not None and strip_east is not None,
           "strip between tiles 3 and 4",
           f"{strip_gap - (strip_west or 0) - (strip_east or 0):.3f} um wide" if strip_west and strip_east
           else "no channel blockages beside the strip")
    channels += [c for c in (strip_west, strip_east) if c is not None]
    report(len(channels) == 8 and max(channels) <= MAX_CHANNEL, "channel widths",
           f"{min(channels):.3f} to {max(channels):.3f} um (at most {MAX_CHANNEL})")

    # Channel keep-outs
    south, north = tiles[0][2], tiles[0][2] + tile_h
    spans = [(tiles[k][1] + tile_w, tiles[k + 1][1]) for k in (0, 1, 2, 4, 5, 6)]
    if strip_west and strip_east:
        spans += [(tiles[3][1] + tile_w, tiles[3][1] + tile_w + strip_west),
                  (tiles[4][1] - strip_east, tiles[4][1])]
    intruders = []
    for name, (master, x, y, _) in top["components"].items():
        macro = lef_macros.get(master)
        if not macro or master == "banff_tile":
            continue
        cx, cy = x + macro["size"][0] / 2, y + macro["size"][1] / 2
        if south < cy < north and any(w < cx < e for w, e in spans) and not REPEATERS.match(master):
            intruders.append(f"{name} ({master})")
    report(not intruders, "channel keep-outs",
           f"{len(intruders)} cells other than repeaters in channels" + (f", e.g. {intruders[0]}" if intruders else ""))

    # Control, clock and scan pins of every tile face the strip
    facing = []
    for k, component in enumerate(tiles):
        west_edge, east_edge = component[1], component[1] + tile_w
        for pin in tile_macro["pins"]:
            if CONTROL_PINS.match(pin):
                _, x, _ = placed_pin(component, tile_macro, pin)
                edge = east_edge if k < 4 else west_edge
                if abs(x - edge) > 1.0:
                    facing.append(f"u_tile{k}/{pin}")
    report(not facing, "tile control pins face strip", f"{len(facing)} do not" + (f" ({facing[0]})" if facing else ""))

    # Die pins over tile pins
    worst, missing, off = 0.0, 0, 0
    for side, edge in (("rx", y2), ("tx", y1)):
        for port in range(8):
            for bit in range(512):
                name = f"{side}{port}_flit[{bit}]"
                tile = bit // 64
                if name not in top["pins"]:
                    missing += 1
                    continue
                _, x, y = top["pins"][name]
                _, tx, _ = placed_pin(tiles[tile], tile_macro, f"{side}_flit[{64 * port + bit % 64}]")
                worst = max(worst, abs(x - tx))
                off += abs(x - tx) > 5e-4 or abs(y - edge) > 1.0
    report(missing == 0 and off == 0, "die pins over tile pins",
           f"{8192 - missing} flit pins, {off} not straight over their tile pin, worst {1000 * worst:.0f} nm")

    # Strip pins: inputs on the north edge, outputs on the south edge
    strip_x1 = tiles[3][1] + tile_w + (strip_west or 0)
    strip_x2 = tiles[4][1] - (strip_east or 0)
    stray = []
    strip_names = [f"{name}[{b}]" for port in range(8)
                   for name, width in ((f"rx{port}_sb", 24), (f"tx{port}_credit", 3),
                                       (f"tx{port}_sb", 24), (f"rx{port}_credit", 3))
                   for b in range(width)]
    strip_names += [f"scan_in[{i}]" for i in range(TOP_CHAINS)] + [f"scan_out[{i}]" for i in range(TOP_CHAINS)]
    for name in strip_names:
        pin = top["pins"].get(name)
        direction = top["directions"].get(name)
        edge = {"INPUT": y2, "OUTPUT": y1}.get(direction)
        if not pin or edge is None or not (strip_x1 <= pin[1] <= strip_x2) or abs(pin[2] - edge) > 1.0:
            stray.append(f"{name} ({direction or 'no direction'})")
    report(not stray, "strip pins by direction",
           f"{len(strip_names) - len(stray)} of {len(strip_names)} sideband, credit and scan pins "
           f"on the edge of their direction" + (f", first off: {stray[0]}" if stray else ""))
    far = [n for n in CORNER_PINS if n not in top["pins"]
           or abs(top["pins"][n][1] - x1) + abs(top["pins"][n][2] - y2) > CORNER_REACH]
    report(not far, "clock and test pins", f"{len(CORNER_PINS) - len(far)} of {len(CORNER_PINS)} "
           f"within {CORNER_REACH:.0f} um of the northwest corner")

    # Layers
    top_layer = config.get("MAX_ROUTING_LAYER", "")
    high_pins = [n for n, (layer, *_) in top["pins"].items() if layer_index(layer) > layer_index(TOP_TOP_LAYER)]
    high_wires = {l for l in top["signal_layers"] if layer_index(l) > layer_index(TOP_TOP_LAYER)}
    report(top_layer == TOP_TOP_LAYER and not high_pins and not high_wires, "top routing layers",
           f"MAX_ROUTING_LAYER {top_layer or 'unset'}, {len(high_pins)} signal pins and "
           f"{len(high_wires)} layers of signal wires above {TOP_TOP_LAYER}")
    supply_nets = set(top["supply_wires"])
    on_high = {w[0] for ws in top["supply_wires"].values() for w in ws} & SUPPLY_LAYERS
    report(on_high == SUPPLY_LAYERS and supply_nets <= {"VDD", "VSS"} and top["supply_pin_layers"] <= {"M9"},
           "M8 and M9 supply only", f"supply nets {' '.join(sorted(supply_nets))} on "
           f"{' '.join(sorted(on_high))}; supply pins on {' '.join(sorted(top['supply_pin_layers'])) or 'none'}")

    # Bumps
    points = sources.get("power", {}).get("sources", {})
    loose = 0
    total = 0
    for net, items in points.items():
        wires = [w for w in top["supply_wires"].get(net, []) if w[0] == "M9"]
        for layer, x, y in items:
            total += 1
            loose += not any(on_wire(w, x, y) for w in wires if layer == "M9")
    report(total > 0 and loose == 0, "power sources on M9 straps", f"{total - loose} of {total} feed points")

    # Scan chains
    ins = sum(f"scan_in[{i}]" in top["pins"] for i in range(TOP_CHAINS))
    outs = sum(f"scan_out[{i}]" in top["pins"] for i in range(TOP_CHAINS))
    scan_flops = [c for c in top["components"].values() if c[0].startswith("SDF")]
    plain_flops = [c for c in top["components"].values() if c[0].startswith("DFF")]
    if scan_flops or not plain_flops:
        chains = trace_chains(top, TOP_CHAINS, ("SDF",))
        report(ins == outs == chains == TOP_CHAINS, "top scan chains",
               f"{chains} of {TOP_CHAINS} traced; {ins} scan_in and {outs} scan_out ports")
    else:
        report(ins == outs == TOP_CHAINS, "top scan ports",
               f"{ins} scan_in and {outs} scan_out; chains not traced, since the top's "
               f"{len(plain_flops)} flops are not scan flops yet")


def on_wire(wire, x, y):
    _, width, (ax, ay), (bx, by) = wire
    half = width / 2 + 1e-3
    if ay == by:
        return min(ax, bx) - half <= x <= max(ax, bx) + half and abs(y - ay) <= half
    return min(ay, by) - half <= y <= max(ay, by) + half and abs(x - ax) <= half


# ============================================================================
# Spare cells
# ============================================================================

def spare_role(name):
    """Group and role of a spare cell, from its instance name."""
    found = SPARE_NAME.match(name)
    if found:
        group, gate, flop, tie = found.groups()
        return group, gate or ("flop" if flop else tie)
    found = CLUSTER_NAME.match(name)
    if found:
        group, kind, tie = found.groups()
        return group, kind or tie
    return None


def is_cluster(group):
    return group.startswith("spare_c")


def box_of(component, macro):
    _, x, y, orient = component
    width, height = macro["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def centre_of(component, macro):
    x1, y1, x2, y2 = box_of(component, macro)
    return (x1 + x2) / 2, (y1 + y2) / 2


# A level's cell area counts every standard cell, spares and tie cells
# included. Fill, decap and tap cells (the kit's SPACER and WELLTAP classes)
# and the partitions are left out.
def standard_cells(layout, lef_macros):
    """Area of each standard cell, and the masters that no LEF describes."""
    masters = dict(layout["unplaced"])
    masters.update((name, component[0]) for name, component in layout["components"].items())
    cells, unknown = {}, set()
    for name, master in masters.items():
        macro = lef_macros.get(master)
        if macro is None:
            unknown.add(master)
        elif macro["class"].startswith("CORE") and "WELLTAP" not in macro["class"] \
                and "SPACER" not in macro["class"]:
            cells[name] = macro["size"][0] * macro["size"][1]
    return cells, unknown


def level_regions(layout, sites, lef_macros):
    """Regions for spares, each with whether its groups hold flops, then channels and partitions."""
    ends = [(x, y, x + (count - 1) * step + sites[site][0], y + sites[site][1])
            for site, x, y, count, step in layout["rows"]]
    core = (min(e[0] for e in ends), min(e[1] for e in ends), max(e[2] for e in ends), max(e[3] for e in ends))
    partitions = sorted(box_of(component, lef_macros[component[0]])
                        for component in layout["components"].values()
                        if lef_macros.get(component[0], {}).get("class", "").startswith("BLOCK"))
    if not partitions:
        return {"core": (core, True)}, [], []

    # The strip fills the widest gap but for a channel as wide as the
    # narrowest gap on either side.
    south = min(box[1] for box in partitions)
    north = max(box[3] for box in partitions)
    gaps = [(a[2], b[0]) for a, b in zip(partitions, partitions[1:])]
    channel = min(east - west for west, east in gaps)
    strip_gap = max(gaps, key=lambda gap: gap[1] - gap[0])
    strip = (strip_gap[0] + channel, south, strip_gap[1] - channel, north)
    channels = [(west, south, east, north) for west, east in gaps if (west, east) != strip_gap]
    channels += [(strip_gap[0], south, strip[0], north), (strip[2], south, strip_gap[1], north)]
    regions = {
        "strip": (strip, True),
        "south band": ((core[0], core[1], core[2], south), False),
        "north band": ((core[0], north, core[2], core[3]), False),
    }
    return regions, channels, partitions


def region_of(point, regions, channels, partitions):
    x, y = point
    if any(x1 < x < x2 and y1 < y < y2 for x1, y1, x2, y2 in partitions):
        return "partition"
    if any(x1 < x < x2 and y1 < y < y2 for x1, y1, x2, y2 in channels):
        return "channel"
    for name, ((x1, y1, x2, y2), _) in regions.items():
        if x1 <= x <= x2 and y1 <= y <= y2:
            return name
    return "outside"


def farthest_site(rows, sites, box, points):
    """Row site in box farthest (x plus y) from its nearest point, and that distance."""
    west, south, east, north = box
    worst = (-1.0, None)
    for site, x0, y0, count, step in rows:
        width, height = sites[site]
        y = y0 + height / 2
        if not south <= y <= north:
            continue
        first = max(0, math.ceil((west - x0 - width / 2) / step - 1e-9))
        last = min(count - 1, math.floor((east - x0 - width / 2) / step + 1e-9))
        if last < first:
            continue

        # Each point seeds the sites on either side of it, and a sweep each
        # way along the row then gives every site its exact distance.
        start_x = x0 + width / 2 + first * step
        reach = [math.inf] * (last - first + 1)
        for px, py in points:
            rise = abs(py - y)
            below = math.floor((px - start_x) / step)
            for index in (below, below + 1):
                index = min(max(index, 0), len(reach) - 1)
                reach[index] = min(reach[index], rise + abs(start_x + index * step - px))
        for index in range(1, len(reach)):
            reach[index] = min(reach[index], reach[index - 1] + step)
        for index in range(len(reach) - 2, -1, -1):
            reach[index] = min(reach[index], reach[index + 1] + step)

        far = max(range(len(reach)), key=reach.__getitem__)
        if reach[far] > worst[0]:
            worst = (reach[far], (start_x + far * step, y))
    return worst


def site_area(layout, sites, partitions):
    """Area of the row sites outside partitions."""
    area = 0.0
    for site, x, y, count, step in layout["rows"]:
        width, height = sites[site]
        length = (count - 1) * step + width
        for x1, y1, x2, y2 in partitions:
            if y1 < y + height / 2 < y2:
                length -= max(0.0, min(x + length, x2) - max(x, x1))
        area += length * height
    return area


def check_spares(level, final, start, sites, lef_macros, config):
    regions, channels, partitions = level_regions(final, sites, lef_macros)
    masters = dict(final["unplaced"])
    masters.update((name, component[0]) for name, component in final["components"].items())

    # Groups
    spares, strays = {}, []
    for name in masters:
        if name.startswith("spare_"):
            role = spare_role(name)
            if role:
                spares[name] = role
            else:
                strays.append(name)
    groups = collections.defaultdict(dict)
    for name, (group, role) in spares.items():
        groups[group][name] = role

    # A group stands at the median of its cells' centres.
    centres = {name: centre_of(final["components"][name], lef_macros[masters[name]])
               for name in spares if name in final["components"] and masters[name] in lef_macros}
    group_centre, group_region = {}, {}
    for group, members in groups.items():
        points = [centres[name] for name in members if name in centres]
        if points:
            xs, ys = sorted(p[0] for p in points), sorted(p[1] for p in points)
            group_centre[group] = (xs[len(points) // 2], ys[len(points) // 2])
            group_region[group] = region_of(group_centre[group], regions, channels, partitions)
        else:
            group_region[group] = "nowhere"

    # Contents. A band's groups hold a strong buffer besides.
    region_groups = {group: members for group, members in groups.items() if not is_cluster(group)}
    incomplete = []
    for group, members in sorted(region_groups.items()):
        roles = collections.Counter(members.values())
        with_flops = regions.get(group_region[group], (None, False))[1]
        flops = (SPARE_FLOPS, 1) if with_flops else (0, 0)
        gates = SPARE_GATES + (SPARE_BAND_GATES if "band" in group_region[group] else [])
        wrong_master = [name for name, role in members.items()
                        if role not in SPARE_MASTERS or not masters[name].startswith(SPARE_MASTERS[role])]
        if any(roles[gate] < 1 for gate in gates) or roles["tie"] != 1 \
                or (roles["flop"], roles["flop_tie"]) != flops or wrong_master \
                or any(roles[gate] for gate in SPARE_BAND_GATES if gate not in gates):
            incomplete.append(group)
    per_region = collections.Counter(group_region[group] for group in region_groups)
    empty = [name for name in regions if not per_region[name]]
    flop_groups = sum("flop" in members.values() for members in groups.values())
    report(bool(region_groups) and not incomplete and not empty, f"{level} spare groups",
           f"{len(region_groups)} groups, " + ", ".join(f"{per_region[name]} in the {name}" for name in regions)
           + f"; {flop_groups} with {SPARE_FLOPS} scan flops; {len(incomplete)} incomplete"
           + (f" ({incomplete[0]})" if incomplete else "") + (f", none in the {empty[0]}" if empty else ""))

    # Still in place after routing
    unplaced = [name for name in spares if name not in final["components"]]
    astray = [name for name, (group, _) in spares.items() if name in centres
              and (group_region[group] not in regions
                   or region_of(centres[name], regions, channels, partitions) != group_region[group])]
    far = [name for name, (group, _) in spares.items() if name in centres and group in group_centre
           and abs(centres[name][0] - group_centre[group][0])
           + abs(centres[name][1] - group_centre[group][1]) > SPARE_SPREAD]
    first = {name for name in list(start["components"]) + list(start["unplaced"]) if spare_role(name)}
    lost, added = first - set(spares), set(spares) - first
    moved = unplaced + astray + far + sorted(lost) + sorted(added)
    report(bool(spares) and not moved, f"{level} spares in place",
           f"{len(spares) - len(unplaced)} of {len(spares)} placed, {len(astray)} outside their group's "
           f"region, {len(far)} over {SPARE_SPREAD:.0f} um from their group's centre; {len(lost)} lost and "
           f"{len(added)} added since the first placement" + (f" ({moved[0]})" if moved else ""))

    # Channels, partitions and the strip's flops
    if partitions:
        where = {name: region_of(centres[name], regions, channels, partitions) for name in centres}
        in_channels = [name for name, region in where.items() if region == "channel"]
        over = [name for name, region in where.items() if region == "partition"]
        report(not in_channels and not over, f"{level} spares off channels",
               f"{len(in_channels)} spares in the {len(channels)} channels, {len(over)} over partitions"
               + (f" ({(in_channels + over)[0]})" if in_channels or over else ""))
        flops = [name for name, (_, role) in spares.items() if role == "flop"]
        loose = [name for name in flops if where.get(name) != "strip"]
        report(bool(flops) and not loose, f"{level} spare flops in strip",
               f"{len(flops) - len(loose)} of {len(flops)} spare flops in the strip"
               + (f" ({loose[0]})" if loose else ""))

    # Reach, from each row site to the centre of the nearest spare. Only
    # the region's own groups count, so that a band's gates do not stand in
    # for the strip's.
    for name, (box, with_flops) in regions.items():
        if not with_flops:
            continue
        points = [centres[cell] for cell, (group, _) in spares.items()
                  if cell in centres and group_region[group] == name and not is_cluster(group)]
        distance, site = farthest_site(final["rows"], sites, box, points)
        report(site is not None and distance <= SPARE_REACH, f"{level} spare reach",
               (f"farthest row site of the {name} {distance:.2f} um (x plus y) from a group, "
                f"at ({site[0]:.2f}, {site[1]:.2f})" if site else f"no row sites in the {name}")
               + f" (at most {SPARE_REACH:.0f})")

    # Band pitch, between group centres. Each end of a band counts as a
    # neighbour at half the pitch, so that neither end is left bare.
    for name, (box, with_flops) in regions.items():
        if with_flops:
            continue
        xs = sorted(group_centre[group][0] for group in region_groups if group_region[group] == name)
        gaps = [b - a for a, b in zip(xs, xs[1:])]
        ends = [xs[0] - box[0], box[2] - xs[-1]] if xs else []
        report(bool(xs) and max(gaps, default=0.0) <= SPARE_BAND_PITCH and max(ends) <= SPARE_BAND_PITCH / 2,
               f"{level} {name} spare pitch",
               f"{len(xs)} groups, at most {max(gaps, default=0.0):.2f} um apart (at most "
               f"{SPARE_BAND_PITCH:.0f}), ends {' and '.join(f'{end:.2f}' for end in ends) or 'bare'} um "
               f"from the nearest (at most {SPARE_BAND_PITCH / 2:.0f})")

    # Wiring. A spare flop's clock pin counts as an input like any other,
    # so an open one fails.
    net_of = {}
    for net, members in final["nets"].items():
        for inst, pin in members:
            if inst in spares:
                net_of[(inst, pin)] = net
    driving, off_net, open_inputs, foreign = [], [], [], []
    for name, (group, role) in sorted(spares.items()):
        macro = lef_macros.get(masters[name])
        if macro is None:
            continue
        tie_net = f"{group}_flop_low" if role in ("flop", "flop_tie") else f"{group}_low"
        for pin, direction in macro["directions"].items():
            if macro["uses"].get(pin) in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if role in ("tie", "flop_tie"):
                if direction == "OUTPUT" and net != tie_net:
                    off_net.append(f"{name}/{pin}")
            elif direction == "OUTPUT" and net is not None:
                driving.append(f"{name}/{pin}")
            elif direction == "INPUT" and net is None:
                open_inputs.append(f"{name}/{pin}")
            elif direction == "INPUT" and net != tie_net:
                off_net.append(f"{name}/{pin}")
    for group, members in groups.items():
        for net in (f"{group}_low", f"{group}_flop_low"):
            foreign += [f"{net}: {inst}/{pin}" for inst, pin in final["nets"].get(net, []) if inst not in members]
    faults = driving + off_net + open_inputs + foreign
    report(bool(spares) and not faults, f"{level} spare wiring",
           f"{len(driving)} outputs connected, {len(off_net)} pins off their group's tie net, "
           f"{len(open_inputs)} inputs open, {len(foreign)} other pins on tie nets"
           + (f" ({faults[0]})" if faults else ""))

    # Area and counts
    cells, unknown = standard_cells(final, lef_macros)
    counted = [name for name in spares if name in cells]
    spare_area = sum(cells[name] for name in counted)
    total = sum(cells.values())
    share = 100 * spare_area / total if total else 0.0
    roles = collections.Counter(role for _, role in spares.values())
    ties = roles["tie"] + roles["flop_tie"]
    low, high = SPARE_SHARE[level]
    report(bool(spares) and not unknown and len(counted) == len(spares) and low <= share <= high,
           f"{level} spare area",
           f"{len(spares)} spares ({len(spares) - roles['flop'] - ties} gates, {roles['flop']} flops, "
           f"{ties} tie cells), {spare_area:.2f} um2, {share:.2f} % of {total:.1f} um2 of cells "
           f"({low:.0f} to {high:.0f})" + (f"; no LEF for {sorted(unknown)[0]}" if unknown else ""))
    report(len(cells) > len(counted) and not strays and not unknown, f"{level} design cells",
           f"{len(cells) - len(counted)} cells without the {len(counted)} spares"
           + (f"; {len(strays)} spare names fit no group ({strays[0]})" if strays else ""))

    # Starting utilization on the row sites outside partitions
    start_cells, start_unknown = standard_cells(start, lef_macros)
    start_spare_area = sum(area for name, area in start_cells.items() if spare_role(name))
    area = site_area(start, sites, level_regions(start, sites, lef_macros)[2])
    with_spares = 100 * sum(start_cells.values()) / area if area else 0.0
    without = 100 * (sum(start_cells.values()) - start_spare_area) / area if area else 0.0
    report(area > 0 and not start_unknown and bool(first) and not lost and not added,
           f"{level} start utilization",
           f"{without:.1f} % without spares, {with_spares:.1f} % with the {len(first)} spares "
           f"of the first placement")

    if "SPARE_CLUSTER_CELLS" in config:
        check_cluster(level, final, sites, lef_macros, config, regions, groups, centres, masters)
        check_share(level, start, lef_macros, config)


def unit_logic(layout, lef_macros, units):
    """The units' registers, by instance name, and every cell whose loads all lie among them."""
    components = layout["components"]
    prefixes = tuple(unit + "." for unit in units)
    logic = {name for name in components if name.startswith(prefixes)}
    driver, loads, inputs = {}, collections.defaultdict(list), collections.defaultdict(list)
    for net, members in layout["nets"].items():
        for inst, pin in members:
            macro = lef_macros.get(components.get(inst, ("",))[0])
            if macro is None:
                loads[net].append("PIN")
                continue
            direction = macro["directions"].get(pin)
            if direction == "OUTPUT":
                driver[net] = inst
            elif direction == "INPUT":
                loads[net].append(inst)
                if macro["uses"].get(pin) != "CLOCK":
                    inputs[inst].append(net)
    outputs = collections.defaultdict(list)
    for net, inst in driver.items():
        outputs[inst].append(net)

    queue = list(logic)
    while queue:
        for net in inputs[queue.pop()]:
            cell = driver.get(net)
            if cell is None or cell in logic:
                continue
            master = components[cell][0]
            if REGISTERS.match(master) or lef_macros[master]["class"].startswith("BLOCK"):
                continue
            if all(load in logic for out in outputs[cell] for load in loads[out]):
                logic.add(cell)
                queue.append(cell)
    return logic


def check_cluster(level, layout, sites, lef_macros, config, regions, groups, centres, masters):
    kinds = dict(zip(config["SPARE_CLUSTER_CELLS"].split()[::2], config["SPARE_CLUSTER_CELLS"].split()[1::2]))
    units = config.get("SPARE_CLUSTER_UNITS", "").split()
    cluster = {group: members for group, members in groups.items() if is_cluster(group)}

    # Contents and place
    wrong = []
    for group, members in sorted(cluster.items()):
        roles = collections.Counter(members.values())
        if roles != collections.Counter(list(kinds) + ["tie"]) or any(
                masters[name] != kinds[role] if role in kinds else not masters[name].startswith(SPARE_MASTERS[role])
                for name, role in members.items()):
            wrong.append(group)
    strip = regions.get("strip", (None,))[0]
    outside = [name for members in cluster.values() for name in members
               if name not in centres or strip is None
               or not (strip[0] <= centres[name][0] <= strip[2] and strip[1] <= centres[name][1] <= strip[3])]
    report(bool(cluster) and not wrong and not outside, f"{level} cluster groups",
           f"{len(cluster)} groups of {len(kinds)} kinds and a tie cell; {len(wrong)} with another mix, "
           f"{len(outside)} cells outside the strip" + (f" ({(wrong + outside)[0]})" if wrong or outside else ""))

    # The box of the units' logic
    logic = unit_logic(layout, lef_macros, units)
    points = [centre_of(layout["components"][name], lef_macros[layout["components"][name][0]]) for name in logic]
    if not points or strip is None:
        report(False, f"{level} cluster box", f"no cell of {' '.join(units) or 'SPARE_CLUSTER_UNITS'} placed")
        return
    xs, ys = sorted(p[0] for p in points), sorted(p[1] for p in points)
    low, high = int(CLUSTER_TRIM * (len(xs) - 1)), int((1 - CLUSTER_TRIM) * (len(xs) - 1))
    box = (max(strip[0], xs[low]), max(strip[1], ys[low]), min(strip[2], xs[high]), min(strip[3], ys[high]))
    inside = sum(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in points)
    report(box[0] < box[2] and box[1] < box[3], f"{level} cluster box",
           f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}), {box[2] - box[0]:.2f} x "
           f"{box[3] - box[1]:.2f} um, holding {inside} of the {len(points)} cells of {' '.join(units)}")

    # Reach of each kind
    nearest = {}
    for kind in kinds:
        cells = [centres[name] for members in cluster.values() for name, role in members.items()
                 if role == kind and name in centres]
        distance, site = farthest_site(layout["rows"], sites, box, cells)
        report(site is not None and distance <= CLUSTER_REACH, f"{level} cluster reach {kind}",
               (f"farthest row site {distance:.2f} um (x plus y) from a {kinds[kind]}, at "
                f"({site[0]:.2f}, {site[1]:.2f})" if site else "no row sites in the box")
               + f"; {len(cells)} cells (at most {CLUSTER_REACH:.0f})")
        nearest[kind] = cells
    covered = sum(all(cells and min(abs(x - cx) + abs(y - cy) for cx, cy in cells) <= CLUSTER_REACH
                      for cells in nearest.values()) for x, y in points)
    print(f"      {level} cluster: {covered} of the {len(points)} cells of the units lie within "
          f"{CLUSTER_REACH:.0f} um of every kind")


def check_share(level, layout, lef_macros, config):
    # The share of the placed groups against the stated one. A group is of
    # the cluster by its name, of the strip if it holds flops, else of a band.
    cells, unknown = standard_cells(layout, lef_macros)
    members = collections.defaultdict(dict)
    for name, area in cells.items():
        role = spare_role(name)
        if role:
            members[role[0]][role[1]] = members[role[0]].get(role[1], 0.0) + area
    classes = collections.defaultdict(list)
    for group, roles in members.items():
        kind = "cluster" if is_cluster(group) else "strip" if "flop" in roles else "band"
        classes[kind].append(sum(roles.values()))
    total = sum(cells.values())
    spare_area = sum(sum(areas) for areas in classes.values())
    share = 100 * spare_area / total if total else 0.0
    stated = config.get("SPARE_SHARE")
    try:
        stated_share = float(stated)
    except (TypeError, ValueError):
        stated_share = None
    parts = []
    for kind in ("strip", "band", "cluster"):
        areas = sorted(classes.get(kind, []))
        if areas:
            each = f"{areas[0]:.4f}" if areas[-1] - areas[0] < 1e-6 else f"{areas[0]:.4f} to {areas[-1]:.4f}"
            parts.append(f"{len(areas)} {kind} groups of {each} um2")
    report(not unknown and stated_share is not None and abs(share - stated_share) < 0.005 and share <= SHARE_MAX,
           f"{level} spare share",
           f"{spare_area:.2f} um2 ({', '.join(parts)}), {share:.3f} % of {total:.1f} um2 of cells at placement; "
           f"stated {stated or 'nothing'} (SPARE_SHARE), at most {SHARE_MAX:.0f}")


# ============================================================================
# Main
# ============================================================================

def check_slvt(level, layout, lef_macros):
    # SLVT share of the standard cells, taps and fill left out. An SLVT cell
    # counts by its name, so that one from a view the LEFs lack is seen.
    cells = slvt = 0
    for master, *_ in layout["components"].values():
        macro = lef_macros.get(master)
        is_slvt = master.endswith("_ASAP7_75t_SL")
        if is_slvt or (macro and macro["class"].startswith("CORE") and "WELLTAP" not in macro["class"]
                       and "SPACER" not in macro["class"]):
            cells += 1
            slvt += is_slvt
    share = 100 * slvt / cells if cells else 100.0
    report(cells > 0 and share <= MAX_SLVT_SHARE, f"{level} SLVT share",
           f"{share:.1f} % of {cells} cells (at most {MAX_SLVT_SHARE:.0f})")


def main():
    parser = argparse.ArgumentParser(description="Check the placed tile and top against the floorplan.")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def", required=True, help="the routed tile")
    parser.add_argument("--top-final-def", required=True, help="the routed top")
    parser.add_argument("--tile-start-def", required=True, help="the tile's first placement")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEFs")
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--tile-config", required=True)
    parser.add_argument("--sources", required=True, help="power sources of the top, as TOML")
    args = parser.parse_args()

    inputs = [args.top_def, args.top_final_def, args.tile_def, args.tile_start_def, args.tile_lef, args.top_config, args.tile_config, args.sources] + args.lef
    missing = [path for path in inputs if not pathlib.Path(path).is_file()]
    for path in missing:
        report(False, "input", f"{path} is missing")
    if missing:
        sys.exit(1)

    sites, macros = read_lef(args.lef + [args.tile_lef])
    tile = read_def(args.tile_def)
    tile_start = read_def(args.tile_start_def)
    top = read_def(args.top_def)
    top_final = read_def(args.top_final_def)
    sources = tomllib.loads(pathlib.Path(args.sources).read_text())

    check_tile(tile, tile_start, sites, macros, read_config(args.tile_config))
    check_top(top, macros["banff_tile"], macros, read_config(args.top_config), sources)
    check_slvt("tile", tile, macros)
    check_slvt("top", top_final, macros)
    check_spares("tile", tile, tile_start, sites, macros, read_config(args.tile_config))
    check_spares("top", top_final, top, sites, macros, read_config(args.top_config))

    print(f"{failures} of the checks failed" if failures else "all checks passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
