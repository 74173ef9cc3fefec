#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tile_power.py
# Tile power under both power viruses, side by side
# ----------------------------------------------------------------------------

"""Activity and report steps of the tile's power under the router's virus.

The activity step turns the simulator's SAIF of one scope into a Tcl file of
set_power_activity commands on every pin of each recorded net. The report
step reads the power reports of that activity on both extractions, the
tile's own sign-off power run and the pin toggles of both viruses, and
writes them side by side.
"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

PIN_GROUPS = ("rx_flit", "wr_ctrl", "rd_ctrl", "xbar_ctrl", "cfg_rsp", "tx_flit", "cfg_req")
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Total")

# Share of the leaf pins that must carry recorded activity, as at sign-off
ANNOTATED_PCT = 95.0

# Largest difference between a run's clock and the signed-off period
PERIOD_TOLERANCE = 0.01

NUMBER = r"([0-9.]+(?:[eE][-+]?[0-9]+)?)"
NET_ROW = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TZ \d+\))? \(TC (\d+)\)")
POWER_ROW = re.compile(rf"^({'|'.join(POWER_GROUPS)})\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s")
PERIOD_ROW = re.compile(rf"^clock period \(ns\)\s+{NUMBER}\s*$")
PINS_ROW = re.compile(r"^leaf pins\s+(\d+)\s+annotated\s+(\d+)\s*$")
NETS_ROW = re.compile(r"^saif nets\s+(\d+)\s+found\s+(\d+)\s*$")


def fail(text):
    sys.exit(f"tile_power: {text}")


# ============================================================================
# SAIF
# ============================================================================

def read_saif(path, scope):
    """Nets of one instance path as {name: (t0, t1, tc)}, and the duration in ns."""
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    duration = re.search(r"\(DURATION (\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE (\d+) (fs|ps|ns)\)", text)
    if not duration or not timescale:
        fail(f"{path} has no DURATION or TIMESCALE")
    unit_ns = int(timescale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[timescale.group(2)]
    duration_ns = int(duration.group(1)) * unit_ns

    wanted = scope.split("/")
    stack = []
    nets = {}
    in_net = False
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line.startswith("(INSTANCE "):
            stack.append(line.split()[1])
            in_net = False
            continue
        if line == "(NET":
            in_net = True
            continue
        row = NET_ROW.match(line)
        if row:
            if in_net and stack == wanted:
                name = row.group(1).replace("\\", "")
                nets[name] = (int(row.group(2)) * unit_ns, int(row.group(3)) * unit_ns, int(row.group(5)))
            continue
        if in_net and line.startswith("("):
            fail(f"{path}, line {number}: unparsed net '{line}'")
        # A closing line ends the NET block or, outside one, an instance
        closing = line.count(")") - line.count("(")
        for _ in range(closing):
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
    if not nets:
        fail(f"{path} holds no nets under {scope}")
    return nets, duration_ns


def clock_period(nets, duration_ns, clock):
    if clock not in nets or nets[clock][2] == 0:
        fail(f"the clock {clock} does not toggle in the activity")
    return 2.0 * duration_ns / nets[clock][2]


def pin_toggles(nets, duration_ns, period_ns):
    """Toggles per bit per cycle of each pin group, and the bit count."""
    cycles = duration_ns / period_ns
    figures = {}
    for group in PIN_GROUPS:
        bits = [value for name, value in nets.items() if re.fullmatch(rf"{group}\[\d+\]", name)]
        if not bits:
            fail(f"no bits of {group} in the activity")
        figures[group] = (sum(value[2] for value in bits) / len(bits) / cycles, len(bits))
    return figures


# ============================================================================
# Activity step
# ============================================================================

def write_activity(args):
    nets, duration_ns = read_saif(args.saif, args.scope)
    period_ns = clock_period(nets, duration_ns, args.clock)
    if abs(period_ns / args.period_ns - 1.0) > PERIOD_TOLERANCE:
        fail(f"the run's clock period is {period_ns:.4f} ns, not {args.period_ns} ns")

    with open(args.out, "w") as out:
        out.write(f"# Activity of {args.scope} in {args.saif}, {duration_ns:.1f} ns\n")
        out.write("set_cmd_units -time ns\n")
        out.write("set saif_nets 0\nset found_nets 0\n")
        out.write("proc net_activity {name density duty} {\n"
                  "    incr ::saif_nets\n"
                  "    set net [get_nets -quiet $name]\n"
                  "    if {$net eq \"\"} { return }\n"
                  "    incr ::found_nets\n"
                  "    set pins [get_pins -quiet -of_objects $net]\n"
                  "    if {$pins ne \"\"} {\n"
                  "        set_power_activity -pins $pins -density $density -duty $duty\n"
                  "    }\n"
                  "}\n")
        for name, (low, high, toggles) in sorted(nets.items()):
            known = low + high
            duty = high / known if known > 0 else 0.5
            out.write(f"net_activity {{{name}}} {toggles / duration_ns:.6g} {duty:.6f}\n")
    print(f"tile_power: {len(nets)} nets of {args.scope}, {duration_ns:.1f} ns, "
          f"clock period {period_ns:.4f} ns, written to {args.out}")


# ============================================================================
# Report step
# ============================================================================

def read_power_report(path):
    if not path.is_file():
        fail(f"{path} is missing")
    period = pins = nets = None
    groups = {}
    for line in path.read_text().splitlines():
        if match := PERIOD_ROW.match(line):
            period = float(match.group(1))
        elif match := PINS_ROW.match(line):
            pins = (int(match.group(1)), int(match.group(2)))
        elif match := NETS_ROW.match(line):
            nets = (int(match.group(1)), int(match.group(2)))
        elif match := POWER_ROW.match(line):
            groups[match.group(1)] = [float(match.group(k)) * 1e3 for k in range(2, 6)]
    missing = [name for name, value in (("clock period", period), ("leaf pins", pins),
                                        ("saif nets", nets)) if value is None]
    missing += [group for group in POWER_GROUPS if group not in groups]
    if missing:
        fail(f"{path} has no row for {', '.join(missing)}")
    if pins[0] == 0 or 100.0 * pins[1] / pins[0] < ANNOTATED_PCT:
        fail(f"{path}: {pins[1]} of {pins[0]} leaf pins carry recorded activity, "
             f"below {ANNOTATED_PCT}%")
    if nets[1] != nets[0]:
        fail(f"{path}: {nets[0] - nets[1]} nets of the activity are not in the netlist")
    return period, pins, nets, groups


def read_signoff(folder, layout, workload):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"{path} is missing: run the tile's sign-off with its power check first")
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
        figures = {name: power["figures"][name]["value"]
                   for name in ("power_mw", "internal_power_mw", "switching_power_mw",
                                "leakage_power_mw", "workload_ns")}
        items = {item["name"]: item for item in power["items"]}
        inputs = report["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} cannot be read: {error}")
    if power["status"] != "pass":
        fail(f"{path}: the power check did not pass ({power['status']})")
    if f"on the run {workload}," not in items.get("total", {}).get("text", ""):
        fail(f"{path}: the power is not that of the run {workload}")
    # The run must be on the files as they are now, the layout among them
    if not any(Path(name).resolve() == layout.resolve() for name in inputs):
        fail(f"{path} was not run on {layout}")
    for name, recorded in inputs.items():
        if not Path(name).is_file():
            fail(f"{path} was run on {name}, which is missing now")
        if hashlib.sha256(Path(name).read_bytes()).hexdigest() != recorded:
            fail(f"{path} was run on another {name} than the present one")
    return figures


def write_report(args):
    for path in (args.netlist, args.flow_spef, args.signoff_spef, args.layout):
        if not path.is_file():
            fail(f"{path} is missing")
    powers = {}
    for name, path in (("signoff", args.signoff_power), ("flow", args.flow_power)):
        period, pins, nets, groups = read_power_report(path)
        if abs(period / args.period_ns - 1.0) > PERIOD_TOLERANCE:
            fail(f"{path}: clock period {period} ns, not {args.period_ns} ns")
        powers[name] = (pins, groups["Total"])
    signoff = read_signoff(args.signoff_run, args.layout, args.workload)

    top_nets, top_ns = read_saif(args.top_saif, args.top_scope)
    tile_nets, tile_ns = read_saif(args.tile_saif, args.tile_scope)
    top_toggles = pin_toggles(top_nets, top_ns, clock_period(top_nets, top_ns, "clk"))
    tile_toggles = pin_toggles(tile_nets, tile_ns, clock_period(tile_nets, tile_ns, "clk"))

    own = signoff["power_mw"]
    router = powers["signoff"][1][3]
    higher = "own virus" if own >= router else "router's virus"
    columns = "{:<26}{:>16}{:>16}{:>16}"
    own_column = [signoff["internal_power_mw"], signoff["switching_power_mw"],
                  signoff["leakage_power_mw"], own]
    lines = [
        f"Tile power under the power viruses, SS corner, clk at {args.period_ns:.3f} ns",
        "",
        columns.format("virus", "own", "router's", "router's"),
        columns.format("testbench", "banff_tile_tb", "banff_tb", "banff_tb"),
        columns.format("tile", "dut", "dut.u_tile0", "dut.u_tile0"),
        columns.format("power from", "sign-off", "tile_power", "tile_power"),
        columns.format("parasitics", "sign-off's", "sign-off's", "flow's"),
        columns.format("workload (ns)", f"{signoff['workload_ns']:.1f}", f"{top_ns:.1f}",
                       f"{top_ns:.1f}"),
    ]
    for index, label in enumerate(("internal power (mW)", "switching power (mW)",
                                   "leakage power (mW)", "total power (mW)")):
        lines.append(columns.format(label, f"{own_column[index]:.3f}",
                                    f"{powers['signoff'][1][index]:.3f}",
                                    f"{powers['flow'][1][index]:.3f}"))
    lines += [
        columns.format("annotated leaf pins", "", f"{powers['signoff'][0][1]}",
                       f"{powers['flow'][0][1]}"),
        "",
        f"higher of the two        {max(own, router):.3f} mW ({higher}, sign-off's parasitics)",
        f"router's against own     {100.0 * (router - own) / own:+.2f}%",
        f"netlist                  {args.netlist}",
        f"sign-off's parasitics    {args.signoff_spef}",
        f"flow's parasitics        {args.flow_spef}",
        "",
        "Pin toggles per bit per cycle",
        "",
        columns.format("pins (bits)", "own", "router's", "").rstrip(),
    ]
    for group in PIN_GROUPS:
        lines.append(columns.format(f"{group} ({top_toggles[group][1]})",
                                    f"{tile_toggles[group][0]:.3f}",
                                    f"{top_toggles[group][0]:.3f}", "").rstrip())
    lines.append("end")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest="step", required=True)

    activity = steps.add_parser("activity")
    activity.add_argument("--saif", required=True, type=Path)
    activity.add_argument("--scope", required=True, help="instance path, such as banff_tb/dut/u_tile0")
    activity.add_argument("--clock", default="clk")
    activity.add_argument("--period-ns", required=True, type=float)
    activity.add_argument("--out", required=True, type=Path)

    report = steps.add_parser("report")
    report.add_argument("--signoff-power", required=True, type=Path,
                        help="power report on sign-off's parasitics")
    report.add_argument("--flow-power", required=True, type=Path,
                        help="power report on the flow's parasitics")
    report.add_argument("--signoff-run", required=True, type=Path, help="the tile's sign-off folder")
    report.add_argument("--workload", default="test=power_virus")
    report.add_argument("--layout", required=True, type=Path, help="the DEF of the measured tile")
    report.add_argument("--netlist", required=True, type=Path)
    report.add_argument("--signoff-spef", required=True, type=Path)
    report.add_argument("--flow-spef", required=True, type=Path)
    report.add_argument("--period-ns", required=True, type=float)
    report.add_argument("--top-saif", required=True, type=Path)
    report.add_argument("--top-scope", default="banff_tb/dut/u_tile0")
    report.add_argument("--tile-saif", required=True, type=Path)
    report.add_argument("--tile-scope", default="banff_tile_tb/dut")
    report.add_argument("--out", required=True, type=Path)

    args = parser.parse_args()
    if args.step == "activity":
        write_activity(args)
    else:
        write_report(args)


if __name__ == "__main__":
    main()
