#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Placed tile and top against the floorplan targets
# ----------------------------------------------------------------------------

import argparse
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
    """Sites, and size, class and pin centres (first shape) of each macro."""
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
                macros[macro] = {"size": (0.0, 0.0), "class": "", "pins": {}}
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
        rows.append((site, float(x) / units, float(y) / units, int(count_x) * int(count_y)))

    components = {}
    for item in sections(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if placed:
            x, y, orient = placed.groups()
            components[unescape(words[1])] = (words[2], float(x) / units, float(y) / units, orient)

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
        "die": die, "rows": rows, "components": components, "pins": pins,
        "directions": directions,
        "supply_pin_layers": supply_pin_layers, "blockages": blockages,
        "nets": nets, "signal_layers": signal_layers, "supply_wires": supply_wires,
    }


def read_config(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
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
    for site, _, _, count in start["rows"]:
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
    top = read_def(args.top_def)
    sources = tomllib.loads(pathlib.Path(args.sources).read_text())

    check_tile(tile, read_def(args.tile_start_def), sites, macros, read_config(args.tile_config))
    check_top(top, macros["banff_tile"], macros, read_config(args.top_config), sources)
    check_slvt("tile", tile, macros)
    check_slvt("top", read_def(args.top_final_def), macros)

    print(f"{failures} of the checks failed" if failures else "all checks passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
