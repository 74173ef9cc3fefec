#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_figures.py
# Clock figures of both extractions in one table
# ----------------------------------------------------------------------------

import argparse
import re
import statistics
import sys
from pathlib import Path

EXTRACTIONS = {"router": "Router's extraction", "signoff": "Sign-off's extraction"}
CORNERS = ("SS", "TT", "FF")
GROUPS = ("all", "strip") + tuple(f"u_tile{tile}" for tile in range(8))
TILES = GROUPS[2:]

# The limits are judged on sign-off's extraction, whose slack accepts the
# trunk. The router's extraction is given beside it, and its misses are
# listed as open.
JUDGED = "signoff"

# Limits and aims in ps
INSERTION_LIMIT = 650
INSERTION_AIM   = 620
SKEW_LIMIT      = 120
SKEW_AIM        = 108
PORT_LIMIT      = 30
SLEW_LIMIT      = 60

# Skew parts at SS and their budgets in ps, which add up to the skew limit
SKEW_PARTS = (("top", "derate on the top's insertion", 40),
              ("inside", "inside a tile", 60),
              ("pins", "between tile clock pins", 10),
              ("strip", "strip against the tiles", 10))

# The parts bound the skew, so a sum below the total by more than the
# reports' rounding means a report that does not add up, which fails.
ROUNDING = 0.3

# Expected difference of the two extractions at a tile clock pin in ps
PIN_AGREEMENT = 1.0
PIN_CORNERS   = ("SS", "FF")

NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"
GROUP_ROW = re.compile(rf"^({'|'.join(GROUPS)})\s+([0-9]+)" + rf"\s+{NUMBER}" * 4 + r"\s*$")
PIN_ROW = re.compile(rf"^(u_tile[0-7])/clk" + rf"\s+{NUMBER}" * 3 + r"\s*$")
FIGURE_ROW = re.compile(rf"^(instances|port registers|port offset|clock pin slew|session time \(s\))"
                        rf"\s+{NUMBER}(?:\s+(\S+))?\s*$")
PATH_ROW = re.compile(rf"^path (u_tile[0-7])\s+(\S+)\s+{NUMBER}\s+{NUMBER}\s*$")
FIGURES = ("instances", "port registers", "port offset", "clock pin slew", "session time (s)")


def read_report(path):
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1].strip() != "end":
        raise ValueError(f"{path} ends early")
    groups, pins, figures, paths = {}, {}, {}, {}
    for line in lines:
        if match := GROUP_ROW.match(line):
            name, count, early, late, mean, skew = match.groups()
            groups[name] = {"registers": int(count), "early": float(early), "late": float(late),
                            "mean": float(mean), "skew": float(skew)}
        elif match := PIN_ROW.match(line):
            tile, late, early, slew = match.groups()
            pins[tile] = {"late": float(late), "early": float(early), "slew": float(slew)}
        elif match := PATH_ROW.match(line):
            tile, pin, late, slew = match.groups()
            paths.setdefault(tile, []).append((pin, float(late)))
        elif match := FIGURE_ROW.match(line):
            name, value, where = match.groups()
            figures[name] = (float(value), where or "")
    missing = [name for name in GROUPS if name not in groups]
    missing += [f"{tile}/clk" for tile in TILES if tile not in pins]
    missing += [name for name in FIGURES if name not in figures]
    missing += [f"path to {tile}/clk" for tile in TILES if tile not in paths]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return {"groups": groups, "pins": pins, "figures": figures, "paths": paths}


def verdict(value, aim, limit):
    if value > limit:
        return "OVER LIMIT"
    return "met" if value <= aim else "above aim"


# ============================================================================
# Skew parts
# ============================================================================

def skew_parts(slow):
    groups, pins = slow["groups"], slow["pins"]
    inside_late = [groups[tile]["late"] - pins[tile]["late"] for tile in TILES]
    inside_early = [groups[tile]["early"] - pins[tile]["early"] for tile in TILES]
    tiles_late = max(groups[tile]["late"] for tile in TILES)
    tiles_early = min(groups[tile]["early"] for tile in TILES)
    return {"top": max(pins[tile]["late"] - pins[tile]["early"] for tile in TILES),
            "inside": max(inside_late) - min(inside_early),
            "pins": max(pins[tile]["late"] for tile in TILES)
                    - min(pins[tile]["late"] for tile in TILES),
            "strip": max(0.0, groups["strip"]["late"] - tiles_late)
                     + max(0.0, tiles_early - groups["strip"]["early"])}


def skew_table(extraction, slow, out, explain):
    parts = skew_parts(slow)
    total = slow["groups"]["all"]["skew"]
    if explain:
        out.append("The skew at SS in four parts, each over the eight tiles. The derate on the")
        out.append("top's insertion is the largest late less early arrival at a tile clock pin.")
        out.append("Inside a tile is the latest late arrival less the earliest early one, both")
        out.append("counted from the tile's pin. Between tile clock pins compares late arrivals.")
        out.append("Strip against the tiles is how far the strip's registers reach past the")
        out.append("tiles' registers, the late and early sides added, so with the tiles' own")
        out.append("skew it makes up the total exactly. If the latest tile register is in tile")
        out.append("a and the earliest in tile b, the tiles' skew is pin a's late arrival less")
        out.append("pin b's, plus pin b's late less early arrival, plus tile a's late arrival")
        out.append("from its pin less tile b's early one. Each term is at most the part of that")
        out.append("name, so the four parts bound the total. The total is judged, the parts")
        out.append("are not.")
    else:
        out.append("The skew at SS in the four parts defined above:")
    out.append("")
    out.append(f"{'part (ps)':<32} {'value':>8} {'budget':>7}  result")
    overs = []
    for key, name, budget in SKEW_PARTS:
        result = "met" if parts[key] <= budget else "OVER BUDGET"
        out.append(f"{name:<32} {parts[key]:8.1f} {budget:7d}  {result}")
        if parts[key] > budget:
            overs.append(f"{extraction} SS {name} {parts[key]:.1f} ps over {budget} ps")
    out.append(f"{'sum of the parts':<32} {sum(parts.values()):8.1f} {SKEW_LIMIT:7d}")
    out.append(f"{'skew, all registers':<32} {total:8.1f} {SKEW_LIMIT:7d}")
    out.append("")
    failures = []
    if sum(parts.values()) < total - ROUNDING:
        failures.append(f"{extraction} SS skew parts add up to {sum(parts.values()):.1f} ps, "
                        f"below the skew of {total:.1f} ps")
    return failures, overs


# ============================================================================
# Tables
# ============================================================================

def judged_rows(reports):
    slow = reports["SS"]
    rows = [("insertion", "SS", slow["groups"]["all"]["late"], INSERTION_AIM, INSERTION_LIMIT, ""),
            ("skew, all registers", "SS", slow["groups"]["all"]["skew"], SKEW_AIM, SKEW_LIMIT, "")]
    for corner in CORNERS:
        value, pin = reports[corner]["figures"]["port offset"]
        rows.append(("port register offset", corner, value, PORT_LIMIT, PORT_LIMIT, pin))
    value, pin = reports["TT"]["figures"]["clock pin slew"]
    rows.append(("clock pin slew", "TT", value, SLEW_LIMIT, SLEW_LIMIT, pin))
    return rows


def extraction_table(extraction, reports, out, explain):
    slow = reports["SS"]
    role = "judged" if extraction == JUDGED else "given beside the judged one"
    out.append(f"{EXTRACTIONS[extraction]}, {role}")
    out.append("")
    out.append(f"{'figure (ps)':<22} {'corner':>6} {'value':>8} {'target':>7} {'limit':>6}  result")
    misses = []
    for name, corner, value, aim, limit, where in judged_rows(reports):
        result = verdict(value, aim, limit)
        out.append(f"{name:<22} {corner:>6} {value:8.1f} {aim:7d} {limit:6d}  {result}")
        if result == "OVER LIMIT":
            misses.append(f"{extraction} {corner} {name} {value:.1f} ps over {limit} ps"
                          + (f" at {where}" if where else ""))
    out.append("")
    failures, overs = skew_table(extraction, slow, out, explain)
    out.append("Registers by group at SS, with the arrival at each tile's clock pin and the")
    out.append("tile's own share (latest register less the pin's late arrival), in ps. The")
    out.append("mean is taken over each register's late and early arrivals averaged.")
    out.append("")
    out.append(f"{'group':<8} {'registers':>9} {'early min':>9} {'late max':>9} {'mean':>7} "
               f"{'skew':>6} {'pin late':>9} {'pin early':>9} {'inside':>7}")
    for name in GROUPS:
        group = slow["groups"][name]
        line = (f"{name:<8} {group['registers']:9d} {group['early']:9.1f} {group['late']:9.1f} "
                f"{group['mean']:7.1f} {group['skew']:6.1f}")
        if name in slow["pins"]:
            pin = slow["pins"][name]
            line += f" {pin['late']:9.1f} {pin['early']:9.1f} {group['late'] - pin['late']:7.1f}"
        out.append(line)
    out.append("")
    registers = slow["figures"]["port registers"][0]
    times = ", ".join(f"{corner} {reports[corner]['figures']['session time (s)'][0]:.0f} s"
                      for corner in CORNERS)
    out.append(f"{registers:.0f} registers on port paths. Sessions: {times}.")
    out.append("")
    return misses, failures, overs


# ============================================================================
# Extractions compared
# ============================================================================

def spread(values):
    return f"{min(values):+.1f} to {max(values):+.1f} ps (mean {statistics.mean(values):+.1f} ps)"


def trunk_steps(mine, theirs):
    steps = {}
    for tile in TILES:
        times = dict(theirs[tile])
        path = [(pin, late) for pin, late in mine[tile] if pin in times]
        if len(path) != len(mine[tile]) or len(path) != len(theirs[tile]):
            return {}
        for (start, before), (end, after) in zip(path, path[1:]):
            steps[(start, end)] = (after - before, times[end] - times[start])
    return steps


def pin_table(router, signoff, out):
    out.append("Sign-off's extraction against the router's at each tile clock pin, at SS")
    out.append("for setup and at FF for hold, in ps. The two are expected to agree within")
    out.append(f"{PIN_AGREEMENT:.0f} ps. A row over that is marked, not failed, because sign-off's own")
    out.append("slack on the port paths into the tiles accepts the trunk.")
    out.append("")
    out.append(f"{'':<19} {'late':>8} {'late':>8} {'':>6} {'early':>8} {'early':>8}")
    out.append(f"{'pin':<12} {'corner':>6} {'router':>8} {'sign-off':>8} {'change':>6} "
               f"{'router':>8} {'sign-off':>8} {'change':>6} {'expected':>9}  result")
    marked = []
    for corner in PIN_CORNERS:
        for tile in TILES:
            mine, theirs = router[corner]["pins"][tile], signoff[corner]["pins"][tile]
            late = theirs["late"] - mine["late"]
            early = theirs["early"] - mine["early"]
            result = "agrees"
            if max(abs(late), abs(early)) > PIN_AGREEMENT:
                result = f"OVER {PIN_AGREEMENT:.0f} ps"
                marked.append(f"{corner} {tile}/clk late {late:+.2f} ps, early {early:+.2f} ps")
            out.append(f"{tile + '/clk':<12} {corner:>6} {mine['late']:8.2f} {theirs['late']:8.2f} "
                       f"{late:+6.2f} {mine['early']:8.2f} {theirs['early']:8.2f} {early:+6.2f} "
                       f"{'within ' + format(PIN_AGREEMENT, '.0f'):>9}  {result}")
    out.append("")
    return marked


def comparison(all_reports, out):
    router, signoff = all_reports["router"], all_reports["signoff"]
    rows = [("insertion", "SS", lambda r: r["SS"]["groups"]["all"]["late"]),
            ("skew, all registers", "SS", lambda r: r["SS"]["groups"]["all"]["skew"]),
            ("mean arrival", "SS", lambda r: r["SS"]["groups"]["all"]["mean"]),
            ("strip late max", "SS", lambda r: r["SS"]["groups"]["strip"]["late"]),
            ("strip skew", "SS", lambda r: r["SS"]["groups"]["strip"]["skew"])]
    for key, name, _ in SKEW_PARTS:
        rows.append((name, "SS", lambda r, key=key: skew_parts(r["SS"])[key]))
    for tile in TILES:
        rows.append((f"{tile} inside", "SS", lambda r, tile=tile:
                     r["SS"]["groups"][tile]["late"] - r["SS"]["pins"][tile]["late"]))
    for corner in CORNERS:
        rows.append(("port register offset", corner,
                     lambda r, corner=corner: r[corner]["figures"]["port offset"][0]))
    rows.append(("clock pin slew", "TT", lambda r: r["TT"]["figures"]["clock pin slew"][0]))

    out.append("Both extractions side by side, in ps:")
    out.append("")
    out.append(f"{'figure':<30} {'corner':>6} {'router':>8} {'sign-off':>9} {'change':>7}")
    for name, corner, read in rows:
        out.append(f"{name:<30} {corner:>6} {read(router):8.1f} {read(signoff):9.1f} "
                   f"{read(signoff) - read(router):+7.1f}")
    out.append("")

    marked = pin_table(router, signoff, out)

    pins = [signoff["SS"]["pins"][tile]["late"] - router["SS"]["pins"][tile]["late"] for tile in TILES]
    inside = [(signoff["SS"]["groups"][tile]["late"] - signoff["SS"]["pins"][tile]["late"])
              - (router["SS"]["groups"][tile]["late"] - router["SS"]["pins"][tile]["late"])
              for tile in TILES]
    strip = signoff["SS"]["groups"]["strip"]["late"] - router["SS"]["groups"]["strip"]["late"]
    out.append("Against the router's extraction, sign-off's moves the late arrival at the tile")
    out.append(f"clock pins (trunk and spines) by {spread(pins)},")
    out.append(f"the tiles' own trees by {spread(inside)},")
    out.append(f"and the strip's latest register by {strip:+.1f} ps.")
    out.append("")
    steps = trunk_steps(router["SS"]["paths"], signoff["SS"]["paths"])
    if steps:
        out.append("Each step from clk to the tile pins at SS, a cell or the wire to the next")
        out.append("cell, with its late delay in ps:")
        out.append("")
        out.append(f"{'from':<28} {'to':<28} {'router':>7} {'sign-off':>9} {'change':>7}")
        for (start, end), (mine, theirs) in steps.items():
            out.append(f"{start:<28} {end:<28} {mine:7.1f} {theirs:9.1f} {theirs - mine:+7.1f}")
    else:
        out.append("Note that the paths to the tile pins pass different pins in the two netlists.")
    counts = [(reports["SS"]["figures"]["instances"][0], reports["SS"]["groups"]["all"]["registers"])
              for reports in (router, signoff)]
    if counts[0] != counts[1]:
        out.append(f"Note that the netlists differ ({counts[0][0]:.0f} and {counts[1][0]:.0f} instances,")
        out.append(f"{counts[0][1]} and {counts[1][1]} registers), so the layouts are not the same.")
    out.append("")
    return marked


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=Path, help="folder of EXTRACTION_CORNER.txt")
    parser.add_argument("--table", type=Path)
    args = parser.parse_args()

    out, failures, opens, overs, marked, all_reports = [], [], [], [], [], {}
    for extraction in (JUDGED,) + tuple(name for name in EXTRACTIONS if name != JUDGED):
        reports = {}
        for corner in CORNERS:
            try:
                reports[corner] = read_report(args.reports / f"{extraction}_{corner}.txt")
            except ValueError as error:
                failures.append(str(error))
        if len(reports) == len(CORNERS):
            misses, broken, over = extraction_table(extraction, reports, out, not all_reports)
            all_reports[extraction] = reports
            failures += broken
            overs += over
            if extraction == JUDGED:
                failures += misses
            else:
                opens += misses
    if len(all_reports) == len(EXTRACTIONS):
        marked = comparison(all_reports, out)

    out.append("FAIL" if failures else "PASS")
    out += [f"  {failure}" for failure in failures]
    if opens:
        out.append("Open on the router's extraction, which is not judged:")
        out += [f"  {miss}" for miss in opens]
    if overs:
        out.append("Skew parts over their budgets, not judged:")
        out += [f"  {over}" for over in overs]
    if marked:
        out.append(f"Tile clock pins where the extractions differ by more than {PIN_AGREEMENT:.0f} ps, "
                   "not judged:")
        out += [f"  {pin}" for pin in marked]
    text = "\n".join(out) + "\n"
    print(text, end="")
    if args.table:
        args.table.write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
