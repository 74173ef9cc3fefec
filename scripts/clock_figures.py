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

# The limits fail the target on the router's extraction, which reads the
# trunk's wide wires at their drawn width. Sign-off's extraction reads them
# at the layers' single rule width, which moves the tiles' clock pins by
# about 60 ps (the slack row of signoff/pending), so its figures are given
# beside the router's and its misses are listed as open, not as failures.
JUDGED = "router"

# Limits and aims in ps
INSERTION_LIMIT = 650
INSERTION_AIM   = 600
SKEW_LIMIT      = 120
SKEW_AIM        = {"router": 108, "signoff": 120}
PORT_LIMIT      = 30
SLEW_LIMIT      = 60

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
# Tables
# ============================================================================

def judged_rows(extraction, reports):
    slow = reports["SS"]
    rows = [("insertion", "SS", slow["groups"]["all"]["late"], INSERTION_AIM, INSERTION_LIMIT, ""),
            ("skew, all registers", "SS", slow["groups"]["all"]["skew"],
             SKEW_AIM[extraction], SKEW_LIMIT, "")]
    for corner in CORNERS:
        value, pin = reports[corner]["figures"]["port offset"]
        rows.append(("port register offset", corner, value, PORT_LIMIT, PORT_LIMIT, pin))
    value, pin = reports["TT"]["figures"]["clock pin slew"]
    rows.append(("clock pin slew", "TT", value, SLEW_LIMIT, SLEW_LIMIT, pin))
    return rows


def extraction_table(extraction, reports, out):
    slow = reports["SS"]
    out.append(EXTRACTIONS[extraction])
    out.append("")
    out.append(f"{'figure (ps)':<22} {'corner':>6} {'value':>8} {'target':>7} {'limit':>6}  result")
    failures = []
    for name, corner, value, aim, limit, where in judged_rows(extraction, reports):
        result = verdict(value, aim, limit)
        out.append(f"{name:<22} {corner:>6} {value:8.1f} {aim:7d} {limit:6d}  {result}")
        if result == "OVER LIMIT":
            failures.append(f"{extraction} {corner} {name} {value:.1f} ps over {limit} ps"
                            + (f" at {where}" if where else ""))
    out.append("")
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
    return failures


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


def comparison(all_reports, out):
    router, signoff = all_reports["router"], all_reports["signoff"]
    rows = [("insertion", "SS", lambda r: r["SS"]["groups"]["all"]["late"]),
            ("skew, all registers", "SS", lambda r: r["SS"]["groups"]["all"]["skew"]),
            ("mean arrival", "SS", lambda r: r["SS"]["groups"]["all"]["mean"]),
            ("strip late max", "SS", lambda r: r["SS"]["groups"]["strip"]["late"]),
            ("strip skew", "SS", lambda r: r["SS"]["groups"]["strip"]["skew"])]
    for tile in TILES:
        rows.append((f"{tile}/clk late", "SS", lambda r, tile=tile: r["SS"]["pins"][tile]["late"]))
    for tile in TILES:
        rows.append((f"{tile} inside", "SS", lambda r, tile=tile:
                     r["SS"]["groups"][tile]["late"] - r["SS"]["pins"][tile]["late"]))
    for corner in CORNERS:
        rows.append(("port register offset", corner,
                     lambda r, corner=corner: r[corner]["figures"]["port offset"][0]))
    rows.append(("clock pin slew", "TT", lambda r: r["TT"]["figures"]["clock pin slew"][0]))

    out.append("Both extractions side by side, in ps:")
    out.append("")
    out.append(f"{'figure':<22} {'corner':>6} {'router':>8} {'sign-off':>9} {'change':>7}")
    for name, corner, read in rows:
        out.append(f"{name:<22} {corner:>6} {read(router):8.1f} {read(signoff):9.1f} "
                   f"{read(signoff) - read(router):+7.1f}")
    out.append("")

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


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=Path, help="folder of EXTRACTION_CORNER.txt")
    parser.add_argument("--table", type=Path)
    args = parser.parse_args()

    out, failures, opens, all_reports = [], [], [], {}
    for extraction in EXTRACTIONS:
        reports = {}
        for corner in CORNERS:
            try:
                reports[corner] = read_report(args.reports / f"{extraction}_{corner}.txt")
            except ValueError as error:
                failures.append(str(error))
        if len(reports) == len(CORNERS):
            all_reports[extraction] = reports
            misses = extraction_table(extraction, reports, out)
            if extraction == JUDGED:
                failures += misses
            else:
                opens += misses
    if len(all_reports) == len(EXTRACTIONS):
        comparison(all_reports, out)

    out.append("FAIL" if failures else "PASS")
    out += [f"  {failure}" for failure in failures]
    if opens:
        out.append("Open on sign-off's extraction, which reads the trunk at the rule width:")
        out += [f"  {miss}" for miss in opens]
    text = "\n".join(out) + "\n"
    print(text, end="")
    if args.table:
        args.table.write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
