#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_eco_patch.py
# Exact effect of a gate-level patch on the spliced DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "L", "H", "CON", "SN"}
WIRE = re.compile(r"^\s*wire\s+\$block\s+\{?([^\s{}]+)\}?\s+(\w+)\s+\{?([^\s{}]+)\}?\s*$")
ROUTING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")


class PatchError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# ============================================================================
# Reading
# ============================================================================

def read_patch(path):
    """The patch's wire commands in order, as (instance, pin, net)"""
    wires = []
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            match = WIRE.match(line)
            if match:
                wires.append(tuple(unescape(group) for group in match.groups()))
    return wires


def read_def(path):
    """Components as their placement words, nets as their terminals and
    whole entries"""
    components, terminals, entries = {}, {}, {}
    section = None
    entry = []
    with open(path, encoding="ascii") as stream:
        for line in stream:
            words = line.split()
            if section is None:
                if len(words) == 3 and words[0] in ("COMPONENTS", "NETS") and words[2] == ";":
                    section = words[0]
                continue
            if words == ["END", section]:
                section = None
                continue
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(entry)
            entry = []
            head = text.split()
            if len(head) < 2 or head[0] != "-":
                raise PatchError(f"{path}: unread {section} entry {text[:60]!r}")
            name = unescape(head[1])
            if section == "COMPONENTS":
                components[name] = " ".join(head[2:])
                continue
            wiring = len(text)
            for marker in ROUTING:
                found = text.find(marker)
                if found >= 0:
                    wiring = min(wiring, found)
            pins = set()
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text[:wiring]):
                pins.add((unescape(inst), pin))
            terminals[name] = pins
            entries[name] = text
    if not components or not terminals:
        raise PatchError(f"{path}: no COMPONENTS or NETS section read")
    return components, terminals, entries


def net_of_pins(terminals):
    where = {}
    for net, pins in terminals.items():
        for pin in pins:
            where[pin] = net
    return where


# ============================================================================
# Checks
# ============================================================================

def check(args):
    wires = read_patch(args.patch)
    if not wires:
        raise PatchError(f"{args.patch} wires no pin")
    base_cells, base_nets, base_entries = read_def(args.base)
    cells, nets, entries = read_def(args.result)
    base_where = net_of_pins(base_nets)
    where = net_of_pins(nets)
    misses = []

    # Cells: the DEF components compared entry by entry
    added = sorted(set(cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(cells))
    changed = sorted(name for name in set(cells) & set(base_cells) if cells[name] != base_cells[name])
    for label, names in (("added", added), ("removed", removed), ("moved or resized", changed)):
        if names:
            misses.append(f"{len(names)} cells {label} (first: {names[0]})")

    # Pins: the last wire of each pin is where it stands
    final = {}
    for inst, pin, net in wires:
        if inst not in base_cells:
            misses.append(f"the patch wires {inst}/{pin}, and the base has no {inst}")
        final[(inst, pin)] = net
    spares, loads = set(), []
    for (inst, pin), net in sorted(final.items()):
        if where.get((inst, pin)) != net:
            misses.append(f"{inst}/{pin} is on {where.get((inst, pin))}, not on the patch's {net}")
        old = base_where.get((inst, pin))
        if inst.startswith(args.spare_prefix):
            spares.add(inst)
            if net.endswith(args.tie_suffix):
                misses.append(f"{inst}/{pin} stays on the tie net {net}")
            if pin not in OUTPUTS and old is not None and not old.endswith(args.tie_suffix):
                misses.append(f"{inst}/{pin} was on {old} in the base, not on a tie net")
        elif pin not in OUTPUTS:
            if old == net:
                misses.append(f"base load {inst}/{pin} stays on {net}")
            loads.append((inst, pin, old, net))
    if not loads:
        misses.append("the patch moves no base load")

    # Each net that the patch names has exactly one driver and some load
    for net in sorted(set(final.values())):
        pins = nets.get(net, set())
        drivers = [pin for pin in pins if pin[1] in OUTPUTS or pin[0] == "PIN"]
        if len(drivers) != 1 or len(pins) < 2:
            misses.append(f"{net} has {len(drivers)} drivers and {len(pins) - len(drivers)} loads")

    # Nets: the patch's own set, its pins' old and new nets, against the
    # nets whose terminals or wiring changed and the route's own list
    expected = set()
    for (inst, pin), net in final.items():
        old = base_where.get((inst, pin))
        if old != net:
            expected.add(net)
            if old is not None:
                expected.add(old)
    rewired = {net for net in set(nets) | set(base_nets) if nets.get(net) != base_nets.get(net)}
    rerouted = {net for net in set(entries) | set(base_entries)
                if entries.get(net) != base_entries.get(net)}
    routed = set(open(args.routed_nets).read().split())
    for label, found in (("with other terminals", rewired), ("rerouted", rerouted),
                         ("in the route's list", routed)):
        if found != expected:
            extra = sorted(found - expected)
            missing = sorted(expected - found)
            misses.append(f"{len(found)} nets {label}, the patch's count is {len(expected)}"
                          f" ({len(extra)} more, first {extra[:1]}; {len(missing)} fewer, first {missing[:1]})")

    figures = [
        ("pins wired", len(final)),
        ("spares used", len(spares)),
        ("base loads moved", len(loads)),
        ("nets of the patch", len(expected)),
        ("nets rerouted", len(rerouted)),
        ("cells added", len(added)),
        ("cells removed", len(removed)),
        ("cells moved", len(changed)),
    ]
    with open(args.report, "w", encoding="utf-8") as stream:
        for label, value in figures:
            stream.write(f"{label:20s} {value}\n")
    for label, value in figures:
        print(f"{label:20s} {value}")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="the gate-level patch, as wire commands")
    parser.add_argument("--base", required=True, help="the base DEF")
    parser.add_argument("--result", required=True, help="the spliced DEF")
    parser.add_argument("--routed-nets", required=True, help="the route's list of changed nets")
    parser.add_argument("--report", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--tie-suffix", default="_low")
    args = parser.parse_args()
    try:
        misses = check(args)
    except (OSError, PatchError) as error:
        print(f"check_eco_patch: {error}", file=sys.stderr)
        return 1
    for miss in misses:
        print(f"check_eco_patch: {miss}", file=sys.stderr)
    if misses:
        print(f"check_eco_patch: the patch's effect differs in {len(misses)} ways", file=sys.stderr)
        return 1
    print("check_eco_patch: the spliced DEF holds exactly the patch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
