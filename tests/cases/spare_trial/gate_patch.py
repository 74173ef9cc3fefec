#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_patch.py
# Credit-limit refusal rebuilt on the cluster's spares
# ----------------------------------------------------------------------------

# The base (release 1.4) already refuses a CREDIT_LIMIT write to an enabled
# port. This patch builds that refusal again from the cluster's spare gates
# and cuts the base's own refusal out of the registers that read it, so that
# equivalence with the unchanged RTL shows that the spares carry it.
#
# Base logic bypassed: the net that ORs each port's CREDIT_LIMIT hit with
# its PORT_ENABLE bit (the refusal without write_q), with everything that
# the base decodes for it, loses every load. Bit 5 of byte 1 takes the
# spares' refusal in its place, byte 2's value logic takes a constant 0
# there (no refusal) and a corrected data_q, and each port's write select of
# CREDIT_LIMIT takes a spare gate's own refusal of that port.
#
# Base nets still read: the QN outputs of address_q, write_q, data_q[3:0],
# limit_q and port_enable_q and the base's own inverted copies of them, and
# in each port's write select the base's decode of the write access and of
# the port's hit.

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "eco"))
from gate_netlist import OUTPUTS, read_layers, read_netlist, read_places  # noqa: E402

CONFIG = "u_ctrl.u_config"
LIMIT_PAGE = 0x2
HELD_LAYERS = {"M6", "M7", "M8", "M9"}
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
SPARE = re.compile(r"^(spare_c\d+)_([a-z]+\d*)_0$")


def fail(text):
    sys.exit(f"spare trial gate_patch: {text}")


def register(name):
    return f"{CONFIG}.{name}$_DFFE_PP_"


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, cells, nets, layers):
        self.cells, self.nets, self.layers = cells, nets, layers
        self.reach_cache = {}

    def driver(self, net):
        for cell, pin in self.nets.get(net, []):
            if pin in OUTPUTS:
                return cell
        return None

    def loads(self, net):
        return [(cell, pin) for cell, pin in self.nets.get(net, []) if pin not in OUTPUTS]

    def output(self, cell):
        outputs = [net for pin, net in self.cells[cell][1].items() if pin in OUTPUTS]
        return outputs[0] if outputs else None

    def local(self, net):
        return not (self.layers.get(net, set()) & HELD_LAYERS)

    def copies(self, net):
        """Nets with the value of net (0) or its complement (1), through
        buffers and inverters"""
        values = {net: 0}
        pending = [net]
        while pending:
            current = pending.pop()
            for cell, pin in self.loads(current):
                master = self.cells[cell][0]
                if re.match(r"^(BUF|HB)", master):
                    value = values[current]
                elif master.startswith("INV"):
                    value = 1 - values[current]
                else:
                    continue
                output = self.output(cell)
                if output and output not in values:
                    values[output] = value
                    pending.append(output)
        return values

    def copy_of(self, net, polarity):
        """A local net with net's value (0) or complement (1), or None: a
        buffer's or inverter's output before the register's own, and the
        least loaded first"""
        found = [(REGISTER.match(self.cells[self.driver(candidate)][0]) is not None,
                  len(self.loads(candidate)), candidate)
                 for candidate, value in self.copies(net).items()
                 if value == polarity and self.local(candidate)]
        return min(found)[2] if found else None

    def reach(self, net):
        """Registers (and ports) that a net reaches through logic"""
        if net in self.reach_cache:
            return self.reach_cache[net]
        found, seen, pending = set(), set(), [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            terminals = self.loads(current)
            if not terminals and self.driver(current) is None:
                continue
            for cell, pin in terminals:
                if cell not in self.cells:
                    found.add(cell)
                    continue
                master = self.cells[cell][0]
                if REGISTER.match(master) or master.startswith("banff_tile"):
                    found.add(cell)
                    continue
                output = self.output(cell)
                if output:
                    pending.append(output)
        self.reach_cache[net] = found
        return found

    def fan_in(self, net):
        """Registers behind a net"""
        found, seen, pending = set(), set(), [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            cell = self.driver(current)
            if cell is None:
                continue
            master, pins = self.cells[cell]
            if REGISTER.match(master):
                found.add(cell)
                continue
            pending += [n for pin, n in pins.items() if pin not in OUTPUTS]
        return found


# ============================================================================
# Spares
# ============================================================================

class Spares:
    def __init__(self, cells, places, avoid):
        self.free = {}
        self.places = places
        self.low = {}
        for name in sorted(places):
            match = SPARE.match(name)
            if match and match.group(1) not in avoid and name not in avoid:
                self.free.setdefault(match.group(2), []).append(name)
            elif re.match(r"^spare_c\d+_tie$", name) and name in cells:
                self.low[name[:-4]] = next(net for pin, net in cells[name][1].items()
                                           if pin in OUTPUTS)

    def take(self, kind, x, y):
        choices = self.free.get(kind, [])
        if not choices:
            fail(f"no spare {kind} left")
        best = min(choices, key=lambda name: abs(self.places[name][0] - x) +
                   abs(self.places[name][1] - y))
        choices.remove(best)
        return best


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# ============================================================================
# Patch
# ============================================================================

def build(netlist, places, avoid):
    cells = netlist.cells
    spares = Spares(cells, places, avoid)
    gates = []        # (spare, kind, {pin: net}, output net, comment)
    moves = []        # (cell, pin, old net, new net)
    made_by = {}

    def place_of(net):
        if net in made_by:
            return places[made_by[net]]
        cell = netlist.driver(net)
        return places.get(cell)

    def gate(kind, inputs, output, comment, near=()):
        points = [place_of(net) for net in inputs.values()] + [places[n] for n in near]
        points = [p for p in points if p is not None]
        spare = spares.take(kind, *centre(points))
        gates.append((spare, kind, dict(inputs), output, comment))
        made_by[output] = spare
        return output

    inverted = {}

    def value(name, polarity):
        """A local copy of a register's value (polarity 1) or complement (0)"""
        net = netlist.copy_of(cells[name][1]["QN"], polarity)
        if net is not None:
            return net
        # Every copy of this level runs on M6 or above, so a spare NAND2
        # with both inputs on the other level inverts it
        other = netlist.copy_of(cells[name][1]["QN"], 1 - polarity)
        if other is None:
            fail(f"{name} has no local copy")
        if other not in inverted:
            label = re.sub(r"\W+", "_", name.split(".")[-1].split("$")[0]).strip("_")
            inverted[other] = gate("nand2", {"A": other, "B": other}, f"trial_{label}_{polarity}",
                                   f"{label}, inverted")
        return inverted[other]

    # ------------------------------------------------------------------------
    # Base refusal: the input of bit 5's next-value gate behind PORT_ENABLE
    # ------------------------------------------------------------------------

    bit5 = register("response_byte_q[1][5]")
    enables = [register(f"port_enable_q[{port}]") for port in range(8)]
    next_gate = netlist.driver(cells[bit5][1]["D"])
    while re.match(r"^(BUF|HB)", cells[next_gate][0]):
        next_gate = netlist.driver(cells[next_gate][1]["A"])
    behind = [(pin, net) for pin, net in cells[next_gate][1].items()
              if pin not in OUTPUTS and set(enables) & netlist.fan_in(net)]
    if len(behind) != 1:
        fail(f"{next_gate}: {len(behind)} inputs lie behind PORT_ENABLE, not one")
    refusal_pin, base_refusal = behind[0]
    # The refusal's source is the first gate behind any buffers
    source = base_refusal
    while re.match(r"^(BUF|HB)", cells[netlist.driver(source)][0]):
        source = cells[netlist.driver(source)][1]["A"]

    # ------------------------------------------------------------------------
    # Address decode: CREDIT_LIMIT page, entries 0 to 7, on a write
    # ------------------------------------------------------------------------

    address = [register(f"address_q[{bit}]") for bit in range(8)]
    literal = {(bit, level): value(address[bit], level) for bit in range(8) for level in (0, 1)}
    page_terms = {pin: literal[bit, (LIMIT_PAGE >> (bit - 4)) & 1 if bit >= 4 else 0]
                  for pin, bit in zip("ABCDE", (7, 6, 5, 4, 3))}
    page = gate("and5", page_terms, "trial_limit_page", "CREDIT_LIMIT page, entries 0 to 7")
    # Each literal of the port decode drives four spares across the cluster,
    # which loaded the address registers' own nets by 30 fF and cost them
    # 250 ps, so a spare BUFx4f beside the tap carries them
    buffered = {}

    def fanned(net, label):
        if net not in buffered:
            buffered[net] = gate("buf", {"A": net}, f"trial_{label}", f"{label}, buffered")
        return buffered[net]

    write = fanned(value(register("write_q"), 1), "write")
    select = []
    for port in range(8):
        terms = {"A": page, "E": write}
        for pin, bit in zip("BCD", range(3)):
            level = (port >> bit) & 1
            terms[pin] = fanned(literal[bit, level], f"address_{bit}_{level}")
        select.append(gate("and5", terms, f"trial_limit_write_{port}",
                           f"write to CREDIT_LIMIT[{port}]", near=[enables[port]]))

    # ------------------------------------------------------------------------
    # Multiplexers over the ports: AO222, AO222 and AO22, then their OR
    # ------------------------------------------------------------------------

    groups = [(0, 1, 2), (3, 4, 5), (6, 7)]

    def products(label, values, comment):
        made = []
        for index, group in enumerate(groups):
            kind = "ao222" if len(group) == 3 else "ao22"
            inputs = {}
            for letter, port in zip("ABC", group):
                inputs[f"{letter}1"] = select[port]
                inputs[f"{letter}2"] = values[port]
            made.append(gate(kind, inputs, f"trial_{label}_{index}",
                             f"{comment}, ports {group[0]} to {group[-1]}"))
        return made

    def either(kind, terms, output, comment):
        return gate(kind, dict(zip("ABC", terms)), output, comment)

    enabled = [value(name, 1) for name in enables]
    refused_terms = products("refused", enabled, "refused write")
    refused = either("or3", refused_terms, "trial_refused", "refused CREDIT_LIMIT write")

    # ------------------------------------------------------------------------
    # Bit 5 of byte 1
    # ------------------------------------------------------------------------

    moves.append((next_gate, refusal_pin, base_refusal, refused))

    # ------------------------------------------------------------------------
    # Byte 2, bits 0 to 3: data_q, or the addressed port's CREDIT_LIMIT
    # ------------------------------------------------------------------------

    # The correction enters each bit where data_q's path first reaches that
    # bit alone. Where that path has passed a gate with the reset, the reset
    # no longer masks the correction, so the refusal selects it only out of
    # reset.
    running = running_term(netlist, next_gate, refusal_pin)
    while re.match(r"^(BUF|HB)", cells[netlist.driver(running)][0]):
        running = cells[netlist.driver(running)][1]["A"]
    levels = netlist.copies(running)
    same = [net for net, level in levels.items() if level == 0 and netlist.local(net)]
    other = [net for net, level in levels.items() if level == 1 and netlist.local(net)]
    if same:
        running = min(same, key=lambda net: len(netlist.loads(net)))
    elif other:
        running = gate("nand2", {"A": other[0], "B": other[0]}, "trial_running",
                       "out of reset")
    else:
        fail(f"the reset's complement {running} runs on M6 or above")
    selects = {}

    def selects_for(direct):
        key = "direct" if direct else "running"
        if key not in selects:
            if direct:
                accepted = gate("nand2", {"A": refused, "B": refused}, "trial_accepted",
                                "no refused write")
                selects[key] = (refused, accepted)
            else:
                chosen = gate("and2", {"A": refused, "B": running}, "trial_refused_running",
                              "refused write out of reset")
                kept = gate("nand2", {"A": refused, "B": running}, "trial_accepted_running",
                            "no refused write out of reset")
                selects[key] = (chosen, kept)
        return selects[key]

    bytes2 = [register(f"response_byte_q[2][{bit}]") for bit in range(8)]
    for bit in range(4):
        cell, pin, data_net, level, direct = data_entry(netlist, bit, bytes2[bit])
        limits = [value(register(f"limit_q[{port}][{bit}]"), 1) for port in range(8)]
        terms = products(f"limit_{bit}", limits, f"CREDIT_LIMIT bit {bit} of the written port")
        # A complement of data_q takes the limit's complement
        shown = either("or3" if level else "nor3", terms, f"trial_limit_{bit}",
                       f"CREDIT_LIMIT bit {bit} of the written port" +
                       ("" if level else ", complement"))
        chosen, kept = selects_for(direct)
        corrected = gate("ao22", {"A1": chosen, "A2": shown, "B1": kept, "B2": data_net},
                         f"trial_byte2_data_{bit}",
                         f"byte 2 bit {bit}: CREDIT_LIMIT on a refused write, else data_q",
                         near=[cell])
        moves.append((cell, pin, data_net, corrected))

    # ------------------------------------------------------------------------
    # The base refusal's other loads
    # ------------------------------------------------------------------------

    # Byte 2's value logic takes a constant in its place: 0 where it reads
    # the refusal, 1 where it reads the complement. The complement comes
    # from a spare NAND2 whose inputs stay on its group's tie.
    constants = {}

    def constant(level, near):
        if level not in constants and level == 0:
            x, y = places[near]
            group = min(spares.low, key=lambda name: abs(places[f"{name}_tie"][0] - x) +
                        abs(places[f"{name}_tie"][1] - y))
            constants[0] = spares.low[group]
        elif level not in constants:
            spare = spares.take("nand2", *places[near])
            gates.append((spare, "nand2", {}, "trial_no_refusal_n",
                          "constant 1, inputs left on the tie"))
            constants[1] = "trial_no_refusal_n"
        return constants[level]

    # The layout may have merged the refusal's OR with a later inverter: a
    # NOR of the same products is the refusal's complement
    products_in = {n for p, n in cells[netlist.driver(source)][1].items() if p not in OUTPUTS}
    sources = {source: 0}
    for product in products_in:
        for cell, pin in netlist.loads(product):
            master, pins = cells[cell]
            if {n for p, n in pins.items() if p not in OUTPUTS} == products_in:
                if master.startswith("NOR"):
                    sources[netlist.output(cell)] = 1
                elif master.startswith("OR"):
                    sources[netlist.output(cell)] = 0
    readers = {}
    for root, offset in sources.items():
        for net, level in netlist.copies(root).items():
            readers[net] = level ^ offset

    write_selects = {}
    for net, level in readers.items():
        for cell, pin in netlist.loads(net):
            master = cells[cell][0]
            if re.match(r"^(BUF|HB|INV)", master):
                continue
            if (cell, pin) == (next_gate, refusal_pin):
                continue
            reached = netlist.reach(netlist.output(cell))
            ports = {port for port in range(8)
                     if any(register(f"limit_q[{port}][{bit}]") in reached for bit in range(4))}
            if reached and reached <= set(bytes2):
                moves.append((cell, pin, net, constant(level, cell)))
            elif len(ports) == 1 and level == 1:
                if ports.copy().pop() in write_selects:
                    fail(f"port {ports.pop()}: two write selects read the base refusal")
                write_selects[ports.pop()] = (cell, pin, net)
            else:
                fail(f"{cell}/{pin} reads the base refusal and reaches {len(reached)} registers")

    # ------------------------------------------------------------------------
    # Each port's CREDIT_LIMIT write select
    # ------------------------------------------------------------------------

    if sorted(write_selects) != list(range(8)):
        fail(f"the base refusal reaches the write selects of ports {sorted(write_selects)} only")
    for port, (cell, pin, net) in sorted(write_selects.items()):
        kept = gate("nand2", {"A": select[port], "B": enabled[port]},
                    f"trial_limit_kept_{port}", f"CREDIT_LIMIT[{port}] write not refused",
                    near=[cell])
        moves.append((cell, pin, net, kept))

    touched = {old for cell, pin, old, new in moves}
    touched |= {net for spare, kind, inputs, output, comment in gates
                for net in inputs.values() if net not in made_by}
    for net in sorted(touched):
        if not netlist.local(net):
            fail(f"the patch touches {net}, which runs on M6 or above")
    return gates, moves, source


INVERTING = re.compile(r"^(INV|NAND|NOR|AOI|OAI)")
MONOTONE = re.compile(r"^(BUF|HB|AND|OR|AO|OA)")


def data_entry(netlist, bit, target):
    """The pin where data_q[bit]'s path first reaches the bit alone: its
    cell, pin and net, the net's level against data_q (1 true, 0
    complement) and whether the net is a plain copy of data_q"""
    cells = netlist.cells
    data = register(f"data_q[{bit}]")
    copies = netlist.copies(cells[data][1]["QN"])
    cone = set()
    pending = [cells[target][1]["D"]]
    while pending:
        net = pending.pop()
        if net in cone:
            continue
        cone.add(net)
        cell = netlist.driver(net)
        if cell is None or REGISTER.match(cells[cell][0]):
            continue
        pending += [n for pin, n in cells[cell][1].items() if pin not in OUTPUTS]
    carrying = {net for net in cone if data in netlist.fan_in(net)}
    found = []
    for net in carrying:
        if net not in copies and netlist.reach(net) == {target}:
            continue
        for cell, pin in netlist.loads(net):
            output = netlist.output(cell)
            if output in cone and not re.match(r"^(BUF|HB|INV)", cells[cell][0]) \
                    and netlist.reach(output) == {target}:
                found.append((cell, pin, net))
            elif output in cone and net not in copies and netlist.reach(output) == {target}:
                found.append((cell, pin, net))
    if len(found) != 1:
        fail(f"byte 2 bit {bit}: data_q[{bit}] reaches the bit alone at {len(found)} pins")
    cell, pin, net = found[0]
    # A copy that runs on M6 or above must keep its wiring, so the gate's
    # output, which then carries the other terms of the bit as well, is
    # taken instead
    while not netlist.local(net):
        net = netlist.output(cell)
        following = netlist.loads(net)
        if len(following) != 1:
            fail(f"byte 2 bit {bit}: {net} has {len(following)} loads")
        cell, pin = following[0]
    if net in copies:
        return cell, pin, net, copies[net], True
    # An inverter right behind the entry is passed, so that the limit is
    # taken true rather than from a weak NOR3
    output = netlist.output(cell)
    if cells[cell][0].startswith("INV") and len(netlist.loads(output)) == 1 \
            and netlist.local(output):
        net = output
        cell, pin = netlist.loads(output)[0]

    # The level of a gate's output follows data_q through its one input on
    # data_q's path
    level_of = {n: v for n, v in copies.items()}

    def level(current):
        if current in level_of:
            return level_of[current]
        gate = netlist.driver(current)
        master, pins = cells[gate]
        on_path = [n for p, n in pins.items() if p not in OUTPUTS and data in netlist.fan_in(n)]
        if len(on_path) != 1 or not (INVERTING.match(master) or MONOTONE.match(master)):
            fail(f"byte 2 bit {bit}: {gate} ({master}) does not pass data_q[{bit}] at one level")
        result = level(on_path[0]) ^ (1 if INVERTING.match(master) else 0)
        level_of[current] = result
        return result

    return cell, pin, net, level(net), False


def running_term(netlist, gate, refusal_pin):
    """The reset's complement in the refusal's own product of bit 5's
    next-value gate"""
    cells = netlist.cells
    letter = refusal_pin[0]
    terms = [net for pin, net in cells[gate][1].items()
             if pin not in OUTPUTS and pin != refusal_pin and pin[0] == letter
             and all("rst" in name for name in netlist.fan_in(net))
             and netlist.fan_in(net)]
    if len(terms) != 1:
        fail(f"{gate}: no single reset term beside {refusal_pin}")
    return terms[0]


# ============================================================================
# Script
# ============================================================================

def write_tcl(gates, moves, out):
    lines = [
        "# " + "-" * 76,
        "# gates.tcl",
        "# Credit-limit refusal on the cluster's spares",
        "# " + "-" * 76,
        "",
        "# Written by tests/cases/spare_trial/gate_patch.py from the base netlist and DEF.",
        "",
        "set block [ord::get_db_block]",
        "",
        "proc pin_of {block inst_name pin} {",
        "    set inst [$block findInst $inst_name]",
        "    if {$inst eq \"NULL\"} { error \"gates: no instance $inst_name\" }",
        "    set iterm [$inst findITerm $pin]",
        "    if {$iterm eq \"NULL\"} { error \"gates: no pin $inst_name/$pin\" }",
        "    return $iterm",
        "}",
        "",
        "proc net_of {block name} {",
        "    set net [$block findNet $name]",
        "    if {$net eq \"NULL\"} { set net [odb::dbNet_create $block $name] }",
        "    return $net",
        "}",
        "",
        "proc wire {block inst_name pin net_name} {",
        "    set iterm [pin_of $block $inst_name $pin]",
        "    $iterm disconnect",
        "    $iterm connect [net_of $block $net_name]",
        "}",
        "",
        "# " + "=" * 76,
        "# Spare gates",
        "# " + "=" * 76,
        "",
    ]
    for spare, kind, inputs, output, comment in gates:
        lines.append(f"# {comment}")
        for pin, net in inputs.items():
            lines.append(f"wire $block {spare} {pin} {{{net}}}")
        lines.append(f"wire $block {spare} Y {output}")
        lines.append("")
    lines += ["# " + "=" * 76, "# Base inputs moved to the patch", "# " + "=" * 76, ""]
    for cell, pin, old, new in moves:
        lines.append(f"wire $block {{{cell}}} {pin} {{{new}}}")
    pathlib.Path(out).write_text("\n".join(lines) + "\n")


def fill_inputs(gates):
    """Every input of a spare that the patch uses but leaves unnamed takes a
    named one, which keeps an AND-type gate's function"""
    pins = {"and5": "ABCDE", "or3": "ABC", "nor3": "ABC", "nand2": "AB", "and2": "AB"}
    done = []
    for spare, kind, inputs, output, comment in gates:
        if inputs and kind in pins:
            first = next(iter(inputs.values()))
            for pin in pins[kind]:
                inputs.setdefault(pin, first)
        if inputs and kind in ("ao222", "ao22"):
            count = 3 if kind == "ao222" else 2
            for letter in "ABC"[:count]:
                if f"{letter}1" not in inputs:
                    fail(f"{spare}: term {letter} left open")
        done.append((spare, kind, inputs, output, comment))
    return done


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--avoid", action="append", default=[],
                        help="a spare group or spare whose pins the router could not reach")
    args = parser.parse_args()
    cells, nets = read_netlist(args.netlist)
    places = read_places(args.def_path)
    netlist = Netlist(cells, nets, read_layers(args.def_path))
    gates, moves, source = build(netlist, places, set(args.avoid))
    gates = fill_inputs(gates)
    write_tcl(gates, moves, args.out)
    for spare, kind, inputs, output, comment in gates:
        print(f"{spare:22s} {kind:6s} {output:22s} {' '.join(f'{p}={n}' for p, n in inputs.items())}")
    for cell, pin, old, new in moves:
        print(f"move {cell}/{pin}: {old} -> {new}")
    kinds = {}
    for gate in gates:
        kinds[gate[1]] = kinds.get(gate[1], 0) + 1
    print(f"base refusal {source}; {len(gates)} spare gates "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"{len(moves)} base inputs moved")


if __name__ == "__main__":
    main()
