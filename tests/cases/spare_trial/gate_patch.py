#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_patch.py
# Credit-limit refusal rebuilt on the cluster's spares
# ----------------------------------------------------------------------------

# The base (release 1.4) already refuses a CREDIT_LIMIT write to an enabled
# port. This patch builds that refusal again from the cluster's spare gates
# and cuts the base's own refusal out of the response registers, so that
# equivalence with the unchanged RTL shows that the spares carry it.
#
# Bit 5 of byte 1 takes the spares' refusal in place of the base's. Byte 2's
# value logic takes a constant there (no refusal), and the last gate before
# each of byte 2's bits 0 to 3 takes an AO22 that shows the addressed
# CREDIT_LIMIT on a refused write and the base's value otherwise. The write
# selects of CREDIT_LIMIT keep the base's refusal, because they lie on the
# credit counters' critical path through credit_limit_next.
#
# Every literal comes from a register's own output net or from a buffer or
# inverter copy that no hold cell drives, and no spare net drives more than
# five loads.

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
# Functions of a few nets
# ============================================================================

SIMPLE = re.compile(r"^(AND|OR|NAND|NOR)(\d)x")
COMPLEX = re.compile(r"^(AOI|OAI|AO|OA)(\d+)x")


def cell_value(master, values):
    """Output of a combinational cell for its input values (pin: 0 or 1),
    or None for a cell that is not a plain AND, OR, AND-OR or OR-AND form"""
    if re.match(r"^(BUF|HB)", master):
        return values["A"]
    if master.startswith("INV"):
        return 1 - values["A"]
    match = SIMPLE.match(master)
    if match:
        kind, count = match.group(1), int(match.group(2))
        terms = [values[pin] for pin in "ABCDE"[:count]]
        value = int(all(terms)) if kind in ("AND", "NAND") else int(any(terms))
        return 1 - value if kind.startswith("N") else value
    match = COMPLEX.match(master)
    if match:
        kind, sizes = match.group(1), [int(digit) for digit in match.group(2)]
        groups = []
        for letter, size in zip("ABCDE", sizes):
            pins = [letter] if size == 1 else [f"{letter}{k}" for k in range(1, size + 1)]
            terms = [values[pin] for pin in pins]
            groups.append(int(all(terms)) if kind.startswith("AO") else int(any(terms)))
        value = int(any(groups)) if kind.startswith("AO") else int(all(groups))
        return 1 - value if kind.endswith("I") else value
    return None


def functions_of(netlist, variables, wanted, depth=3):
    """Nets within depth cells after the variables (or their buffer and
    inverter copies) whose function of the variables alone is one of
    wanted: a truth table (bit k is the value where variable i is bit i of
    k) to the level given"""
    variables = sorted(variables)
    # Each variable stands for its root, the net before any buffer or
    # inverter, and every copy of that root
    known = {}
    for index, variable in enumerate(variables):
        root, invert = variable, 0
        while True:
            driver = netlist.driver(root)
            master = netlist.cells[driver][0] if driver in netlist.cells else ""
            if not re.match(r"^(BUF|HB|INV)", master):
                break
            invert ^= master.startswith("INV")
            root = netlist.cells[driver][1]["A"]
        for net, level in netlist.copies(root).items():
            known[net] = (index, level ^ invert)
    tables = {}

    def table(net, left):
        if net in known:
            index, level = known[net]
            return sum(((k >> index) & 1 ^ level) << k for k in range(1 << len(variables)))
        if net in tables:
            return tables[net]
        driver = netlist.driver(net)
        if left == 0 or driver not in netlist.cells:
            return None
        master, pins = netlist.cells[driver]
        inputs = {pin: other for pin, other in pins.items() if pin not in OUTPUTS}
        input_tables = {pin: table(other, left - 1) for pin, other in inputs.items()}
        if None in input_tables.values():
            return None
        result = 0
        for k in range(1 << len(variables)):
            value = cell_value(master, {pin: (t >> k) & 1 for pin, t in input_tables.items()})
            if value is None:
                return None
            result |= value << k
        tables[net] = result
        return result

    found = {}
    frontier = set(known)
    for _ in range(depth):
        outputs = set()
        for net in frontier:
            for cell, pin in netlist.loads(net):
                output = netlist.output(cell)
                if output and output not in known:
                    outputs.add(output)
        for net in outputs:
            value = table(net, depth)
            if value in wanted:
                found[net] = wanted[value]
        frontier = outputs
    return found


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, cells, nets, layers, places):
        self.cells, self.nets, self.layers, self.places = cells, nets, layers, places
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

    def copy_of(self, net, polarity, near=None, buffered=False, inverted=False):
        """A local net with net's value (0) or complement (1), or None: a
        buffer's or inverter's copy before the register's own net, the
        least loaded first, or with near (x, y) the copy placed nearest.
        Hold cells and every copy behind one are passed over, since a hold
        cell's delay lies on every path through it. The register's own QN
        is weak and its wire to a spare slowed the base's paths from it by
        up to 200 ps."""
        depth = {net: (0, 0)}
        pending = [net]
        while pending:
            current = pending.pop(0)
            for cell, pin in self.loads(current):
                master = self.cells[cell][0]
                if master.startswith("BUF"):
                    value = depth[current][1]
                elif master.startswith("INV"):
                    value = 1 - depth[current][1]
                else:
                    continue
                output = self.output(cell)
                if output and output not in depth:
                    depth[output] = (depth[current][0] + 1, value)
                    pending.append(output)
        found = []
        for candidate, (steps, value) in depth.items():
            if value != polarity or not self.local(candidate):
                continue
            master = self.cells[self.driver(candidate)][0]
            if (buffered and not master.startswith("BUF")) or \
                    (inverted and not master.startswith("INV")):
                continue
            if near is not None:
                x, y = self.places[self.driver(candidate)]
                steps = abs(x - near[0]) + abs(y - near[1])
            else:
                steps = 1 if steps == 0 else 0
            found.append((steps, len(self.loads(candidate)), candidate))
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

FANOUT = 4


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

    def label_of(name):
        return re.sub(r"\W+", "_", name.split(".")[-1].split("$")[0]).strip("_")

    def value(name, polarity, driven=False):
        """A local copy of a register's value (polarity 1) or complement (0).
        With driven, a buffer's copy of either level comes first, inverted
        by a spare NAND2 where it has the other level."""
        if driven:
            for level in (polarity, 1 - polarity):
                net = netlist.copy_of(cells[name][1]["QN"], level, buffered=True)
                if net is not None and level == polarity:
                    return net
                if net is not None:
                    return invert(name, net, polarity)
            for level in (polarity, 1 - polarity):
                net = netlist.copy_of(cells[name][1]["QN"], level, inverted=True)
                if net is not None and level == polarity:
                    return net
                if net is not None:
                    return invert(name, net, polarity)
        net = netlist.copy_of(cells[name][1]["QN"], polarity)
        if net is not None:
            return net
        # No local copy of this level without a hold cell, so a spare NAND2
        # with both inputs on the other level inverts it
        other = netlist.copy_of(cells[name][1]["QN"], 1 - polarity)
        if other is None:
            fail(f"{name} has no local copy")
        return invert(name, other, polarity)

    def invert(name, other, polarity):
        if other not in inverted:
            inverted[other] = gate("nand2", {"A": other, "B": other},
                                   f"trial_{label_of(name)}_{polarity}",
                                   f"{label_of(name)}, inverted")
        return inverted[other]

    def spread(net, label, loads, near=()):
        """Copies of net through spare BUFx4f, one for every FANOUT loads"""
        count = -(-loads // FANOUT)
        return [gate("buf", {"A": net}, f"trial_{label}_{index}" if count > 1 else f"trial_{label}",
                     f"{label}, buffered", near=near[index:index + 1])
                for index in range(count)]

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
    # The address registers lie 60 to 100 um from the cluster, and their own
    # QN and its inverters are weak and carry the base's slowest paths, so
    # their literals come from buffers' copies where there are any
    page_terms = {pin: value(address[bit], (LIMIT_PAGE >> (bit - 4)) & 1 if bit >= 4 else 0, True)
                  for pin, bit in zip("ABCDE", (7, 6, 5, 4, 3))}
    page = gate("and5", page_terms, "trial_limit_page", "CREDIT_LIMIT page, entries 0 to 7")
    halves = [enables[0:4], enables[4:8]]
    pages = spread(page, "limit_page", 8, near=[enables[1], enables[5]])

    # Byte 2's last gates load their value in reset as well, so the write
    # term of the decode is taken out of reset: a NOR2 of write_q's QN and
    # the reset copy nearest to it
    write_q = register("write_q")
    running = running_term(netlist, next_gate, refusal_pin)
    resets = [name for name in netlist.fan_in(running)]
    if len(resets) != 1:
        fail(f"{running} lies behind {len(resets)} reset registers, not one")
    reset_qn = cells[resets[0]][1]["QN"]
    asserted = netlist.copy_of(reset_qn, 1 - reset_level(netlist, reset_qn, running),
                               near=places[write_q])
    if asserted is None:
        fail(f"{resets[0]} has no local copy of the asserted reset")
    written = gate("nor2", {"A": value(write_q, 0), "B": asserted}, "trial_write_running",
                   "write out of reset")
    writes = spread(written, "write", 8, near=[enables[1], enables[5]])
    literal = {}
    for bit in range(3):
        for level in (0, 1):
            net = value(address[bit], level, True)
            # A spare NAND2's copy drives the four selects itself
            literal[bit, level] = net if net in made_by else \
                spread(net, f"address_{bit}_{level}", 4)[0]
    select = []
    for port in range(8):
        terms = {"A": pages[port // 4], "E": writes[port // 4]}
        for pin, bit in zip("BCD", range(3)):
            terms[pin] = literal[bit, (port >> bit) & 1]
        select.append(gate("and5", terms, f"trial_limit_write_{port}",
                           f"write to CREDIT_LIMIT[{port}]", near=halves[port // 4]))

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

    def either(kind, terms, output, comment, near=()):
        return gate(kind, dict(zip("ABC", terms)), output, comment, near=near)

    enabled = [value(name, 1) for name in enables]
    refused_terms = products("refused", enabled, "refused write")

    # ------------------------------------------------------------------------
    # Byte 2's entries: the input of each bit's last gate that carries data_q
    # ------------------------------------------------------------------------

    bytes2 = [register(f"response_byte_q[2][{bit}]") for bit in range(8)]
    entries = [last_entry(netlist, bit, bytes2[bit]) for bit in range(4)]

    # Two ORs of the same products keep each refusal net to four loads
    refused = [either("or3", refused_terms, "trial_refused", "refused CREDIT_LIMIT write",
                      near=[next_gate, entries[0][0], entries[1][0]]),
               either("or3", refused_terms, "trial_refused_high",
                      "refused CREDIT_LIMIT write, bits 2 and 3",
                      near=[entries[2][0], entries[3][0]])]
    accepted = gate("nand2", {"A": refused[0], "B": refused[0]}, "trial_accepted",
                    "no refused write", near=[entry[0] for entry in entries])

    # ------------------------------------------------------------------------
    # Bit 5 of byte 1
    # ------------------------------------------------------------------------

    moves.append((next_gate, refusal_pin, base_refusal, refused[0]))

    # ------------------------------------------------------------------------
    # Byte 2, bits 0 to 3: the addressed port's CREDIT_LIMIT, else the base
    # ------------------------------------------------------------------------

    # The limits are taken at the registers' own level, from the QN copies,
    # and their products' OR inverted. Only the written port's select is ever set, so the NOR
    # gives that port's limit whenever the refusal selects it.
    for bit, (cell, pin, net) in enumerate(entries):
        limits = [netlist.copy_of(cells[register(f"limit_q[{port}][{bit}]")][1]["QN"], 0)
                  for port in range(8)]
        if None in limits:
            fail(f"CREDIT_LIMIT bit {bit}: a register's QN runs on M6 or above")
        terms = products(f"limit_{bit}", limits, f"CREDIT_LIMIT bit {bit} of the written port")
        shown = either("nor3", terms, f"trial_limit_{bit}",
                       f"CREDIT_LIMIT bit {bit} of the written port", near=[cell])
        corrected = gate("ao22", {"A1": refused[bit // 2], "A2": shown, "B1": accepted, "B2": net},
                         f"trial_byte2_data_{bit}",
                         f"byte 2 bit {bit}: CREDIT_LIMIT on a refused write, else the base's",
                         near=[cell])
        moves.append((cell, pin, net, corrected))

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

    # The layout may have built the refusal's complement of its own, as a
    # NOR of the same products or, after the repair's restructuring, from
    # partial terms of them. Every net near the products whose function of
    # the three products is their OR (0) or NOR (1) reads the refusal.
    products_in = {n for p, n in cells[netlist.driver(source)][1].items() if p not in OUTPUTS}
    sources = functions_of(netlist, products_in, {0b11111110: 0, 0b00000001: 1})
    if sources.get(source) != 0:
        fail(f"{source} is not the OR of its driver's inputs")
    readers = {}
    for root, offset in sources.items():
        for net, level in netlist.copies(root).items():
            readers[net] = level ^ offset

    kept = set()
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
                kept |= ports
            else:
                fail(f"{cell}/{pin} reads the base refusal and reaches {len(reached)} registers")
    # A port whose write select the layout built from the products
    # themselves, with the refusal folded in, keeps the base's refusal too
    for port in sorted(set(range(8)) - kept):
        targets = {register(f"limit_q[{port}][{bit}]") for bit in range(4)}
        if any(targets & netlist.reach(net) for net in products_in):
            kept.add(port)
    if sorted(kept) != list(range(8)):
        fail(f"the base refusal reaches the write selects of ports {sorted(kept)} only")

    touched = {old for cell, pin, old, new in moves}
    touched |= {net for spare, kind, inputs, output, comment in gates
                for net in inputs.values() if net not in made_by}
    for net in sorted(touched):
        if not netlist.local(net):
            fail(f"the patch touches {net}, which runs on M6 or above")
    return gates, moves, source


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


def reset_level(netlist, root, net):
    """The level of net against root through buffers and inverters"""
    for copy, level in netlist.copies(root).items():
        if copy == net:
            return level
    fail(f"{net} is no copy of {root}")


def last_entry(netlist, bit, target):
    """The input of the gate before the register (past any buffers) that
    carries data_q[bit]: its cell, pin and net"""
    cells = netlist.cells
    data = register(f"data_q[{bit}]")
    cell = netlist.driver(cells[target][1]["D"])
    while re.match(r"^(BUF|HB)", cells[cell][0]):
        cell = netlist.driver(cells[cell][1]["A"])
    master, pins = cells[cell]
    if not re.match(r"^(AO|OR|AND)", master):
        fail(f"byte 2 bit {bit}: {cell} ({master}) does not pass its inputs at their level")
    carrying = [(pin, net) for pin, net in pins.items()
                if pin not in OUTPUTS and data in netlist.fan_in(net)]
    if len(carrying) != 1:
        fail(f"byte 2 bit {bit}: data_q[{bit}] reaches {cell} at {len(carrying)} pins")
    pin, net = carrying[0]
    if not netlist.local(net):
        fail(f"byte 2 bit {bit}: {net} runs on M6 or above")
    return cell, pin, net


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
    netlist = Netlist(cells, nets, read_layers(args.def_path), places)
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
