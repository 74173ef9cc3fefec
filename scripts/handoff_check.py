#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_check.py
# Hand-off views of one level checked against each other
# ----------------------------------------------------------------------------

"""Check the hand-off views of one level against its final layout.

Every check prints PASS or FAIL with its figures, and one that cannot run
fails. The exit code is 1 when any check failed.
"""

import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as kdb

from handoff_netlist import NetlistError, read_module

DEF_UNITS = 1000
CORNERS = ("ss", "tt", "ff")


class CheckError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_lef(path):
    """Macros of a LEF file: size, class and pins with their rectangles."""
    macros = {}
    macro = pin = layer = None
    with open(path) as lines:
        for line in lines:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            word = fields[0]
            if word == "MACRO":
                macro = macros.setdefault(fields[1], {"size": None, "class": None, "pins": {}})
            elif macro is None:
                continue
            elif word == "SIZE":
                macro["size"] = (to_units(fields[1]), to_units(fields[3]))
            elif word == "CLASS" and pin is None:
                macro["class"] = fields[1]
            elif word == "PIN":
                pin = macro["pins"].setdefault(fields[1], {"direction": None, "use": "SIGNAL",
                                                           "shapes": set()})
            elif word == "OBS":
                pin = None
            elif pin is not None and word == "DIRECTION":
                pin["direction"] = fields[1].lower()
            elif pin is not None and word == "USE":
                pin["use"] = fields[1]
            elif pin is not None and word == "LAYER":
                layer = fields[1]
            elif pin is not None and word == "RECT":
                pin["shapes"].add((layer,) + tuple(to_units(value) for value in fields[1:5]))
            elif word == "END" and len(fields) > 1 and pin is not None and fields[1] != "PORT":
                pin = None
    return macros


def to_units(text):
    return round(float(text) * DEF_UNITS)


def def_sections(path):
    """Die, rows, components, pins and the net count of a DEF file."""
    layout = {"die": None, "rows": [], "components": [], "pins": {}, "nets": {},
              "units": None}
    section = None
    entry = []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            word = fields[0]
            if section is None:
                if word == "UNITS":
                    layout["units"] = int(fields[3])
                elif word == "DIEAREA":
                    numbers = [int(value) for value in fields if re.fullmatch(r"-?\d+", value)]
                    layout["die"] = tuple(numbers[:4])
                elif word == "ROW":
                    layout["rows"].append((int(fields[3]), int(fields[4]),
                                           int(fields[7]) * int(fields[11])))
                elif word in ("COMPONENTS", "PINS", "NETS"):
                    section = word
            elif word == "END" and len(fields) > 1 and fields[1] == section:
                section = None
            elif section == "COMPONENTS":
                found = re.search(r"^\s*-\s+(\S+)\s+(\S+).*?(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                                  line)
                if found:
                    name, master, _, x, y, orient = found.groups()
                    layout["components"].append((name, master, int(x), int(y), orient))
            elif section == "PINS":
                entry.extend(fields)
                if fields[-1] == ";":
                    name, shapes = def_pin(entry)
                    layout["pins"].setdefault(name, set()).update(shapes)
                    entry = []
            elif section == "NETS":
                if word == "-":
                    net = fields[1].replace("\\", "")
                    layout["nets"][net] = False
                if "ROUTED" in fields:
                    layout["nets"][net] = True
    if layout["units"] != DEF_UNITS:
        raise CheckError(f"{path}: {layout['units']} units a micron, not {DEF_UNITS}")
    return layout


def def_pin(fields):
    """A DEF pin's rectangles, moved to their place."""
    name = fields[1]
    shapes = set()
    pending = []
    index = 0
    while index < len(fields):
        word = fields[index]
        if word == "LAYER":
            layer = fields[index + 1]
            numbers = [int(value) for value in fields[index + 2:index + 12]
                       if re.fullmatch(r"-?\d+", value)][:4]
            pending.append((layer, numbers))
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(fields[index + 2]), int(fields[index + 3]), fields[index + 5]
            if orient != "N":
                raise CheckError(f"pin {name} is turned {orient}, which the check does not take")
            for layer, (x0, y0, x1, y1) in pending:
                shapes.add((layer, x + x0, y + y0, x + x1, y + y1))
            pending = []
        index += 1
    if pending:
        raise CheckError(f"pin {name} has shapes but no place")
    return name, shapes


def liberty_cell(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    header = {}
    for key in ("nom_voltage", "nom_temperature"):
        found = re.search(rf"\b{key}\s*:\s*([-\d.]+)", text)
        header[key] = float(found.group(1)) if found else None
    return text, header


# ============================================================================
# Checks
# ============================================================================

class Checker:
    def __init__(self, level):
        self.level = level
        self.failed = 0
        self.lines = []

    def result(self, name, misses, figures):
        if misses:
            self.failed += 1
            self.say(f"FAIL {name}: {figures}")
            for miss in misses[:10]:
                self.say(f"     {miss}")
            if len(misses) > 10:
                self.say(f"     and {len(misses) - 10} more")
        else:
            self.say(f"PASS {name}: {figures}")

    def say(self, line):
        print(f"handoff_check: {self.level} {line}")
        self.lines.append(line)

    def run(self, name, function, *args):
        try:
            function(*args)
        except (CheckError, NetlistError, OSError, ValueError, subprocess.SubprocessError) as error:
            self.result(name, [str(error)], "could not run")


def compare_sets(ours, theirs, our_name, their_name):
    misses = [f"{item} only in the {our_name}" for item in sorted(ours - theirs)]
    misses += [f"{item} only in the {their_name}" for item in sorted(theirs - ours)]
    return misses


def check_lef_def(checker, macro, layout):
    misses = []
    x0, y0, x1, y1 = layout["die"]
    if (x0, y0) != (0, 0):
        misses.append(f"the DEF's die starts at ({x0}, {y0})")
    if macro["size"] != (x1 - x0, y1 - y0):
        misses.append(f"LEF size {macro['size']} against the DEF's die {(x1 - x0, y1 - y0)}")
    if macro["class"] != "BLOCK":
        misses.append(f"LEF class {macro['class']}")
    misses += compare_sets(set(macro["pins"]), set(layout["pins"]), "LEF", "DEF")
    moved = 0
    for name in sorted(set(macro["pins"]) & set(layout["pins"])):
        if macro["pins"][name]["shapes"] != layout["pins"][name]:
            moved += 1
            if moved <= 5:
                misses.append(f"pin {name}: LEF shapes {sorted(macro['pins'][name]['shapes'])[:2]} "
                              f"against the DEF's {sorted(layout['pins'][name])[:2]}")
    if moved > 5:
        misses.append(f"{moved} pins differ in all")
    checker.result("LEF against DEF", misses,
                   f"{len(macro['pins'])} pins, size {macro['size'][0] / DEF_UNITS:g} x "
                   f"{macro['size'][1] / DEF_UNITS:g} um")


def placements(layout, cell, prefix):
    """A cell's own shapes by layer and its children's placements."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            shapes[str(layout.get_info(index))] = count
    children = sorted((instance.cell.name.removeprefix(prefix), str(instance.dcplx_trans),
                       instance.size())
                      for instance in cell.each_inst())
    return shapes, children


def check_gds(checker, path, macro, layout, blocks, block_gds):
    gds = kdb.Layout()
    gds.read(path)
    misses = []
    tops = [cell.name for cell in gds.top_cells()]
    if tops != [checker.level]:
        raise CheckError(f"top cells {tops}, not {checker.level}")
    top = gds.top_cells()[0]
    box = top.dbbox()
    size = (round(box.width() * DEF_UNITS), round(box.height() * DEF_UNITS))
    if (round(box.left * DEF_UNITS), round(box.bottom * DEF_UNITS)) != (0, 0) or size != macro["size"]:
        misses.append(f"GDS box {box} against the LEF's size {macro['size']}")

    # Pin labels, each on a shape of its own pin
    labels = {}
    for index in gds.layer_indexes():
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            point = shape.dtext.position()
            labels.setdefault(shape.dtext.string, []).append(
                (round(point.x * DEF_UNITS), round(point.y * DEF_UNITS)))
    misses += compare_sets(set(labels), set(macro["pins"]), "GDS labels", "LEF")
    astray = 0
    for name in sorted(set(labels) & set(macro["pins"])):
        rects = macro["pins"][name]["shapes"]
        for x, y in labels[name]:
            if not any(x0 <= x <= x1 and y0 <= y <= y1 for _, x0, y0, x1, y1 in rects):
                astray += 1
                if astray <= 5:
                    misses.append(f"label {name} at ({x}, {y}) lies on no LEF shape of its pin")
    figures = f"{sum(len(points) for points in labels.values())} labels"

    # Blocks merged in, each in the DEF's place
    for name, block in blocks.items():
        cell = gds.cell(name)
        placed = sorted((x, y) for _, master, x, y, _ in layout["components"] if master == name)
        if cell is None:
            misses.append(f"no cell {name} in the GDS")
            continue
        box = cell.dbbox()
        if (round(box.width() * DEF_UNITS), round(box.height() * DEF_UNITS)) != block["size"]:
            misses.append(f"cell {name} is {box}, its LEF {block['size']}")
        if cell.child_cells() == 0:
            misses.append(f"cell {name} is empty in the GDS")
        found = sorted((round(instance.dbbox().left * DEF_UNITS),
                        round(instance.dbbox().bottom * DEF_UNITS))
                       for instance in top.each_inst() if instance.cell.name == name)
        if found != placed:
            misses.append(f"{name} placed at {found[:3]} in the GDS, {placed[:3]} in the DEF")
        figures += f", {len(found)} {name} of {cell.child_cells()} cells"
        if name in block_gds:
            own = kdb.Layout()
            own.read(block_gds[name])
            if [each.name for each in own.top_cells()] != [name]:
                misses.append(f"{block_gds[name]} is not a GDS of {name} alone")
            elif placements(own, own.top_cell(), f"{name}_") != placements(gds, cell, f"{name}_"):
                misses.append(f"{name} in the GDS is not the layout of {block_gds[name]}")
            else:
                figures += f", the same as {os.path.basename(block_gds[name])}"
    checker.result("GDS against LEF and DEF", misses, figures)


def check_rows(checker, layout, cell_macros):
    """Every site of every row is covered by a cell, fillers included."""
    rows = {}
    for x, y, width in layout["rows"]:
        rows.setdefault(y, []).append([x, x + width, 0])
    misses = []
    for name, master, x, y, _ in layout["components"]:
        if master not in cell_macros:
            continue
        for row in rows.get(y, []):
            if row[0] <= x < row[1]:
                row[2] += cell_macros[master]["size"][0]
                break
    total = covered = 0
    for y, spans in sorted(rows.items()):
        for x0, x1, used in spans:
            total += x1 - x0
            covered += used
            if used != x1 - x0:
                misses.append(f"row at y {y / DEF_UNITS:g} from x {x0 / DEF_UNITS:g}: "
                              f"{used / DEF_UNITS:g} of {(x1 - x0) / DEF_UNITS:g} um covered")
    if not layout["rows"]:
        misses.append("the DEF has no rows")
    checker.result("rows filled", misses,
                   f"{len(layout['rows'])} rows, {covered / max(total, 1):.4%} of the sites covered")


def check_netlist(checker, module, macro):
    ours = {(bit, direction) for bit, direction in module.port_bits()}
    theirs = {(name, pin["direction"]) for name, pin in macro["pins"].items()
              if pin["use"] not in ("POWER", "GROUND")}
    checker.result("netlist against LEF", compare_sets(ours, theirs, "netlist", "LEF"),
                   f"{len(ours)} ports, {len(module.instances)} instances")


def check_liberty(checker, paths, kit_paths, module):
    ports = {(bit, direction) for bit, direction in module.port_bits()}
    delays = {}
    for corner in CORNERS:
        if corner not in paths or corner not in kit_paths:
            raise CheckError(f"no Liberty, or no kit Liberty, at {corner.upper()}")
        text, header = liberty_cell(paths[corner])
        _, kit = liberty_cell(kit_paths[corner])
        misses = []
        cells = re.findall(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
        if cells != [checker.level]:
            misses.append(f"cells {cells}")
        pins = set(re.findall(r'(?<![\w])pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)',
                              text))
        misses += compare_sets(pins, ports, "Liberty", "netlist")
        for key, value in header.items():
            if value is None or value != kit[key]:
                misses.append(f"{key} {value}, the kit's {corner.upper()} cells {kit[key]}")
        tables = re.findall(r"\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", text, re.S)
        numbers = [float(value) for table in tables
                   for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                                           table.split("values", 1)[-1])]
        delays[corner] = max(numbers) if numbers else None
        if delays[corner] is None:
            misses.append("no delay tables")
        checker.result(f"Liberty {corner.upper()}", misses,
                       f"{len(pins)} pins, {header['nom_voltage']} V, "
                       f"{header['nom_temperature']:g} C, longest arc {delays[corner]} ps")
    values = [delays[corner] for corner in CORNERS]
    order = [] if None not in values and values[0] > values[1] > values[2] else \
        [f"longest arcs SS {values[0]}, TT {values[1]}, FF {values[2]} ps do not fall in that order"]
    checker.result("Liberty corners in order", order,
                   ", ".join(f"{corner.upper()} {delays[corner]}" for corner in CORNERS) + " ps")


def check_spef(checker, paths, module, layout):
    directions = {"I": "input", "O": "output", "B": "inout"}
    ports = {(bit, direction) for bit, direction in module.port_bits()}
    for corner in CORNERS:
        if corner not in paths:
            raise CheckError(f"no SPEF at {corner.upper()}")
        names = {}
        found = set()
        nets = set()
        design = None
        section = None
        with open(paths[corner]) as lines:
            for line in lines:
                fields = line.split()
                if not fields:
                    continue
                if fields[0].startswith("*") and not fields[0][1:].isdigit():
                    section = fields[0]
                    if section == "*DESIGN":
                        design = fields[1].strip('"')
                    elif section == "*D_NET":
                        nets.add(names.get(fields[1], fields[1]))
                elif section == "*NAME_MAP":
                    names[fields[0]] = fields[1].replace("\\", "")
                elif section == "*PORTS" and len(fields) >= 2 and fields[1] in directions:
                    found.add((fields[0].replace("\\", ""), directions[fields[1]]))
        misses = []
        if design != checker.level:
            misses.append(f"design {design}")
        misses += compare_sets(found, ports, "SPEF", "netlist")
        routed = {net for net, wired in layout["nets"].items() if wired}
        misses += [f"net {net} has wires but no parasitics" for net in sorted(routed - nets)]
        misses += [f"net {net} is not in the DEF" for net in sorted(nets - set(layout["nets"]))]
        checker.result(f"SPEF {corner.upper()}", misses,
                       f"{len(nets)} nets, {len(found)} ports, "
                       f"{len(layout['nets']) - len(routed)} DEF nets without wires")


def check_sdc(checker, paths, module, script):
    if not paths:
        raise CheckError("no SDC given")
    names = sorted({bit for bit, _ in module.port_bits()} | set(module.ports))
    pins = sorted(f"{instance}/{pin}" for instance, (_, connections) in module.instances.items()
                  for pin in connections)
    listings = []
    for items, suffix in ((names, ".ports"), (pins, ".pins")):
        listing = tempfile.NamedTemporaryFile("w", suffix=suffix, delete=False)
        with listing:
            listing.write("\n".join(items) + "\n")
        listings.append(listing.name)
    try:
        for mode, path in sorted(paths.items()):
            run = subprocess.run(["tclsh", script, *listings, path], capture_output=True,
                                 text=True, timeout=300)
            output = run.stdout.strip().splitlines()
            misses = [line for line in output
                      if line.startswith("unmatched") or line.startswith("error")]
            if run.returncode != 0 and not misses:
                misses.append(run.stderr.strip() or f"tclsh exit {run.returncode}")
            summary = next((line for line in output if line.startswith("matched")), "no summary")
            checker.result(f"SDC {mode}", misses, summary)
    finally:
        for name in listings:
            os.unlink(name)


# ============================================================================
# Main
# ============================================================================

def pairs(items, option):
    found = {}
    for item in items:
        if "=" not in item:
            raise SystemExit(f"handoff_check: {option} takes KEY=FILE, not {item}")
        key, path = item.split("=", 1)
        found[key] = path
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--gds")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--kit-liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--block-gds", action="append", default=[], metavar="CELL=FILE",
                        help="a block's own GDS, which the level's GDS must hold")
    parser.add_argument("--only", choices=["sdc"], help="run this check alone")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if not args.only:
        absent = [option for option in ("lef", "def_file", "gds") if getattr(args, option) is None]
        if absent:
            parser.error("--lef, --def and --gds are needed unless --only is given")

    checker = Checker(args.level)
    here = os.path.dirname(os.path.abspath(__file__))
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    try:
        module = read_module(args.netlist, args.level)
        if args.only:
            macro = layout = None
        else:
            macro = read_lef(args.lef).get(args.level)
            if macro is None:
                raise CheckError(f"{args.lef} has no macro {args.level}")
            layout = def_sections(args.def_file)
        cell_macros = {}
        for path in args.cell_lef:
            cell_macros.update(read_lef(path))
        blocks = {}
        for path in args.block_lef:
            blocks.update(read_lef(path))
    except (CheckError, NetlistError, OSError) as error:
        sys.exit(f"handoff_check: {args.level}: {error}")

    if not args.only:
        checker.run("LEF against DEF", check_lef_def, checker, macro, layout)
        checker.run("GDS against LEF and DEF", check_gds, checker, args.gds, macro, layout, blocks,
                    pairs(args.block_gds, "--block-gds"))
        checker.run("rows filled", check_rows, checker, layout, cell_macros)
        checker.run("netlist against LEF", check_netlist, checker, module, macro)
        checker.run("Liberty", check_liberty, checker, pairs(args.liberty, "--liberty"),
                    pairs(args.kit_liberty, "--kit-liberty"), module)
        checker.run("SPEF", check_spef, checker, pairs(args.spef, "--spef"), module, layout)
    checker.run("SDC", check_sdc, checker, pairs(args.sdc, "--sdc"), module,
                os.path.join(here, "handoff_sdc.tcl"))

    with open(args.report, "w") as out:
        out.write(f"# Hand-off checks of {args.level}, by scripts/handoff_check.py\n")
        out.write("\n".join(checker.lines) + "\n")
    if checker.failed:
        sys.exit(f"handoff_check: {args.level}: {checker.failed} checks failed")


if __name__ == "__main__":
    main()
