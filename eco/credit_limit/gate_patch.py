#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_patch.py
# Gate-level patch of the credit-limit protection on spares
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "L", "H"}
CONFIG = "u_ctrl.u_config"
LIMIT_PAGE = 0x2


def fail(text):
    sys.exit(f"gate_patch: {text}")


# ============================================================================
# Netlist and placement
# ============================================================================

def read_netlist(path):
    text = pathlib.Path(path).read_text()
    cells, nets = {}, {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip().lstrip("\\").strip()
            pins[pin] = net
            nets.setdefault(net, []).append((name, pin))
        cells[name] = (master, pins)
    return cells, nets


def read_places(path):
    places = {}
    text = pathlib.Path(path).read_text()
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                             section, re.M):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)), int(match.group(4)))
    return places


def read_layers(path):
    """Routing layers of each net in the DEF's NETS section"""
    text = pathlib.Path(path).read_text()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    layers = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.S | re.M):
        layers[match.group(1).replace("\\", "")] = set(re.findall(r"\b(M\d)\b", match.group(2)))
    return layers


def driver(nets, net):
    for cell, pin in nets.get(net, []):
        if pin in OUTPUTS:
            return cell
    fail(f"net {net} has no driver")


def loads(nets, net):
    return [(cell, pin) for cell, pin in nets.get(net, []) if pin not in OUTPUTS]


# ============================================================================
# Nets of the change
# ============================================================================

def select_nets(cells, nets, port):
    """Hold and enable nets of CREDIT_LIMIT[port]'s registers, from their muxes"""
    muxes = []
    for bit in range(4):
        register = f"{CONFIG}.limit_q[{port}][{bit}]$_DFFE_PP_"
        if register not in cells:
            fail(f"no register {register}")
        gate = driver(nets, cells[register][1]["D"])
        found = [driver(nets, net) for pin, net in cells[gate][1].items()
                 if pin not in OUTPUTS and cells[driver(nets, net)][0].startswith("AO32")]
        if len(found) != 1:
            fail(f"{register}: no single AO32 mux behind its reset gate")
        muxes.append(found[0])
    holds = {cells[mux][1]["A1"] for mux in muxes}
    enables = [set(cells[mux][1][pin] for pin in ("B1", "B2")) for mux in muxes]
    enables = set.intersection(*enables)
    if len(holds) != 1 or len(enables) != 1:
        fail(f"port {port}: the muxes share no single hold and enable net")
    return holds.pop(), enables.pop(), muxes


# ============================================================================
# Spares
# ============================================================================

KINDS = {"INV": "inv", "BUF": "buf", "NAND2": "nand", "NOR2": "nor", "AOI21": "aoi", "OAI21": "oai"}

# A two-input NAND or NOR can also be made of an OAI21 or an AOI21 with its
# A1 and A2 on one net, which spreads a patch over more of each group.
STAND_INS = {"NAND2": ["NAND2", "OAI21"], "NOR2": ["NOR2", "AOI21"]}


class Spares:
    def __init__(self, cells, places, avoid):
        self.free = {}
        for name in cells:
            match = re.match(r"^(spare_g\d+)_(inv|buf|nand|nor|aoi|oai)_\d+$", name)
            if match and name in places and match.group(1) not in avoid and name not in avoid:
                self.free.setdefault(match.group(2), []).append(name)
        self.places = places

    def nearest(self, kind, x, y):
        """The nearest free spare of the kind or a stand-in, and the kind taken"""
        choices = [(name, taken) for taken in STAND_INS.get(kind, [kind])
                   for name in self.free.get(KINDS[taken], [])]
        if not choices:
            fail(f"no spare {kind} left")
        best, taken = min(choices, key=lambda choice: abs(self.places[choice[0]][0] - x) +
                          abs(self.places[choice[0]][1] - y))
        self.free[KINDS[taken]].remove(best)
        return best, taken


def centre(places, names):
    points = [places[name] for name in names]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# ============================================================================
# Patch
# ============================================================================

HELD_LAYERS = {"M6", "M7", "M8", "M9"}

# Least distance between the places given to two added cells, in DEF units
SPREAD = 1500


def build(cells, nets, places, layers, avoid, spares_only=False):
    spares = Spares(cells, places, avoid)
    gates = []        # (spare or added cell, kind, {pin: net}, output net, comment)
    moves = []        # (cell, pin, old net, new net)
    made_by = {}

    # A gate stands at the spare nearest its inputs' drivers and its loads,
    # or at a given place
    def gate(kind, inputs, output, near, comment, at=None):
        near = near + [made_by[net] for net in inputs.values() if net in made_by]
        x, y = at if at else centre(places, near)
        spare, taken = spares.nearest(kind, x, y)
        if taken != kind:
            first, second = inputs["A"], inputs["B"]
            inputs = {"A1": first, "A2": first, "B": second}
        gates.append((spare, taken, inputs, output, comment))
        made_by[output] = spare
        places[output] = places[spare]
        return output

    # An added cell, where the spares cannot meet the timing: a base-layer
    # change, placed near its inputs' drivers and loads
    def new_cell(master, inputs, output, near, comment, at=None):
        near = near + [made_by[net] for net in inputs.values() if net in made_by]
        x, y = at if at else centre(places, near)
        # Cells whose places would coincide are set apart along the row, so
        # that their pins do not crowd the same tracks
        taken = [places[gate[0]] for gate in gates if gate[0].startswith("eco_cell_")]
        for k in range(40):
            shift = (k + 1) // 2 * SPREAD * (1 if k % 2 else -1)
            if all(abs(x + shift - px) >= SPREAD or abs(y - py) >= SPREAD for px, py in taken):
                x += shift
                break
        name = f"eco_cell_{output}"
        gates.append((name, master, inputs, output, comment))
        places[name] = (round(x), round(y))
        made_by[output] = name
        places[output] = places[name]
        return output

    # A base net that gains or loses a terminal is routed again on M2 to M5,
    # so it must have no wiring on M6 or above, which the change keeps.
    def local(net):
        return not (layers.get(net, set()) & HELD_LAYERS)

    def copy_of(net, polarity=0):
        """A local net with the value of net (polarity 0) or its complement (1)"""
        values = {net: 0}
        pending = [net]
        while pending:
            current = pending.pop()
            for cell, pin in loads(nets, current):
                master = cells[cell][0]
                if re.match(r"^(BUF|HB)", master):
                    value = values[current]
                elif master.startswith("INV"):
                    value = 1 - values[current]
                else:
                    continue
                output = cells[cell][1]["Y"]
                if output not in values:
                    values[output] = value
                    pending.append(output)
        for candidate, value in values.items():
            if value == polarity and local(candidate):
                return candidate
        return None

    def register_pin(name, pin="QN", polarity=0):
        net = copy_of(cells[name][1][pin], polarity)
        if net is None:
            fail(f"{name}/{pin} has no local copy of polarity {polarity}")
        return net

    # ------------------------------------------------------------------------
    # CREDIT_LIMIT registers and credit_limit_next: written only while disabled
    # ------------------------------------------------------------------------

    disabled = {}
    selects = {}      # port: the base's own select of a CREDIT_LIMIT write, before gating
    for port in range(8):
        hold, enable, muxes = select_nets(cells, nets, port)
        enable_register = f"{CONFIG}.port_enable_q[{port}]$_DFFE_PP_"
        disabled[port] = register_pin(enable_register)
        if not spares_only and disabled[port] == cells[enable_register][1]["QN"]:
            # The register's own output drives the base's enable for port p
            # with 60 to 95 ps to spare; the change's loads hang on a buffer
            # beside it, so that the output sees one more input only
            disabled[port] = new_cell("BUFx2_ASAP7_75t_L", {"A": disabled[port]},
                                      f"eco_enable_n_{port}", [enable_register],
                                      f"PORT_ENABLE[{port}], complement, buffered for the change")
        if local(enable) and local(hold):
            selects[port] = ("low", hold)
            hold_new = gate("NAND2", {"A": enable, "B": disabled[port]}, f"eco_limit_hold_{port}",
                            muxes + [driver(nets, hold), enable_register, enable_register],
                            f"CREDIT_LIMIT[{port}] held unless written while disabled")
            enable_new = gate("INV", {"A": hold_new}, f"eco_limit_write_{port}", muxes,
                              f"CREDIT_LIMIT[{port}] written")
            for mux in muxes:
                for pin in ("A1", "B1", "B2"):
                    net = cells[mux][1][pin]
                    if net == hold:
                        moves.append((mux, pin, hold, hold_new))
                    elif net == enable:
                        moves.append((mux, pin, enable, enable_new))
            continue

        # The enable runs on M6 or above, so its AND gate takes a gated input
        # instead, and the hold follows through the base inverter.
        decode = driver(nets, enable)
        if not re.match(r"^AND[23]x", cells[decode][0]):
            fail(f"port {port}: enable {enable} comes from {cells[decode][0]}, not an AND gate")
        inputs = {pin: net for pin, net in cells[decode][1].items() if pin not in OUTPUTS}
        candidates = [pin for pin, net in inputs.items() if local(net)]
        if not candidates:
            fail(f"port {port}: every input of {decode} runs on M6 or above")
        pin = min(candidates, key=lambda name: len(nets[inputs[name]]))
        term = inputs[pin]
        selects[port] = ("and", decode, dict(inputs))
        near = [decode, driver(nets, term), enable_register]
        term_low = gate("NAND2", {"A": term, "B": disabled[port]}, f"eco_limit_term_n_{port}", near,
                        f"CREDIT_LIMIT[{port}] decode term, inverted, unless disabled")
        term_new = gate("INV", {"A": term_low}, f"eco_limit_term_{port}", near,
                        f"CREDIT_LIMIT[{port}] decode term while disabled")
        moves.append((decode, pin, term, term_new))

    if spares_only:
        refusal_on_spares(cells, nets, places, gate, register_pin, copy_of, local, moves,
                          disabled)
    else:
        correction(cells, nets, places, gate, new_cell, register_pin, local, moves, selects,
                   disabled)

    # Every base net that the change touches keeps its wiring above M5
    touched = {old for cell, pin, old, new in moves}
    touched |= {net for spare, kind, inputs, output, comment in gates for net in inputs.values()
                if net not in made_by}
    for net in sorted(touched):
        if not local(net):
            fail(f"the change touches {net}, which runs on M6 or above")
    return gates, moves


def refusal_on_spares(cells, nets, places, gate, register_pin, copy_of, local, moves, disabled):
    """The refusal on spare gates alone: byte 2's select gated by a refusal
    decoded by a multiplexer tree of spares, and bit 5 of byte 1 behind a
    chain of spare buffers (R024's metal-only patch, which misses setup at SS)"""
    # ------------------------------------------------------------------------
    # Refusal from the registers: PORT_ENABLE[address] on the CREDIT_LIMIT page
    # ------------------------------------------------------------------------

    # The written value's select must see the refusal about as early as it
    # sees write_q, so the refusal is decoded from the address and enable
    # registers by a multiplexer tree, not from the write decode.
    address = [f"{CONFIG}.address_q[{bit}]$_DFFE_PP_" for bit in range(8)]
    near_config = address[:4]
    select_low = [register_pin(address[bit]) for bit in range(3)]
    select = []
    for bit in range(3):
        true_net = copy_of(cells[address[bit]][1]["QN"], 1)
        if true_net is None:
            true_net = gate("INV", {"A": select_low[bit]}, f"eco_address_{bit}", near_config,
                            f"address bit {bit}")
        select.append(true_net)

    # NAND-based multiplexers on the first and last level and NOR-based ones
    # between, both giving high ? x1 : x0, so that both kinds of spare serve
    def mux(bit, low, high, name, comment):
        kind = "NOR2" if bit == 1 else "NAND2"
        first = select_low[bit] if kind == "NOR2" else select[bit]
        second = select[bit] if kind == "NOR2" else select_low[bit]
        high_term = gate(kind, {"A": first, "B": high}, f"{name}_high", near_config,
                         f"{comment}, address bit {bit} set")
        low_term = gate(kind, {"A": second, "B": low}, f"{name}_low", near_config,
                        f"{comment}, address bit {bit} clear")
        return gate(kind, {"A": high_term, "B": low_term}, name, near_config, comment)

    level = [disabled[port] for port in range(8)]
    for bit in range(3):
        level = [mux(bit, level[2 * k], level[2 * k + 1], f"eco_disabled_{bit}_{k}",
                        f"PORT_ENABLE of the addressed port, inverted, level {bit}")
                 for k in range(len(level) // 2)]
    addressed_disabled = level[0]

    page_net = limit_page(cells, nets, address)
    if not local(page_net):
        fail(f"the CREDIT_LIMIT page decode {page_net} runs on M6 or above")
    low_half = register_pin(address[3])
    on_page_low = gate("NAND2", {"A": page_net, "B": low_half}, "eco_limit_page_n",
                       near_config, "CREDIT_LIMIT page, entries 0 to 7, inverted")
    refused = gate("NOR2", {"A": addressed_disabled, "B": on_page_low}, "eco_refused",
                   near_config, "access to an enabled port's CREDIT_LIMIT")

    # Byte 2 shows the written value only for a write that is not refused
    write_register = f"{CONFIG}.write_q$_DFFE_PP_"
    not_write = register_pin(write_register)
    write_true = register_pin(write_register, polarity=1)
    # The base feeds write_q to byte 2's value through a delay cell of its own
    value_select = None
    pending = [(cells[write_register][1]["QN"], 0)]
    seen = set()
    while pending:
        net, value = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in loads(nets, net):
            master = cells[cell][0]
            if master.startswith("HB") and value == 1:
                value_select = cells[cell][1]["Y"]
            if re.match(r"^(BUF|HB)", master):
                pending.append((cells[cell][1]["Y"], value))
            elif master.startswith("INV"):
                pending.append((cells[cell][1]["Y"], 1 - value))
    if value_select is None:
        fail("no value select found behind write_q")
    value_loads = loads(nets, value_select)
    select_new = gate("NOR2", {"A": not_write, "B": refused}, "eco_value_write",
                      [cell for cell, pin in value_loads], "byte 2 shows the written value")
    for cell, pin in value_loads:
        moves.append((cell, pin, value_select, select_new))

    # ------------------------------------------------------------------------
    # Bit 5 of byte 1: the refusal, on a write out of reset
    # ------------------------------------------------------------------------

    # The refusal is formed beside the configuration registers and driven
    # along the band to the bit's register beside tile 1 by spare buffers
    # about 30 um apart.
    bit5 = f"{CONFIG}.response_byte_q[1][5]$_DFFE_PP_"
    bit0 = f"{CONFIG}.response_byte_q[1][0]$_DFFE_PP_"
    running = cells[driver(nets, cells[bit0][1]["D"])][1]["A1"]
    not_access = register_pin(f"{CONFIG}.access_q$_DFF_P_")
    if not local(running):
        fail(f"the reset's complement {running} runs on M6 or above")
    held = cells[bit5][1]["D"]
    write_running = gate("NAND2", {"A": write_true, "B": running}, "eco_write_running_n",
                         near_config, "write out of reset, inverted")
    written = gate("NOR2", {"A": write_running, "B": not_access}, "eco_write_access",
                   near_config, "write access out of reset")
    refusal_low = gate("NAND2", {"A": refused, "B": written}, "eco_refusal_n", near_config,
                       "refused write access, inverted")
    refusal = gate("INV", {"A": refusal_low}, "eco_refusal", near_config, "refused write access")
    start = places[refusal]
    end = places[bit5]
    steps = max(0, int(abs(end[0] - start[0]) // 30000))
    for step in range(1, steps + 1):
        point = (start[0] + (end[0] - start[0]) * step / (steps + 1),
                 start[1] + (end[1] - start[1]) * step / (steps + 1))
        refusal = gate("BUF", {"A": refusal}, f"eco_refusal_{step}", [],
                       "refused write access, buffered", at=point)
    next_low = gate("NOR2", {"A": held, "B": refusal}, "eco_refused_bit_n", [bit5],
                    "bit 5 of byte 1, inverted")
    bit5_next = gate("INV", {"A": next_low}, "eco_refused_bit", [bit5], "bit 5 of byte 1")
    moves.append((bit5, "D", held, bit5_next))


# ============================================================================
# Correction of byte 2 by added cells
# ============================================================================

def transparent_inputs(cells, nets, bit):
    """The input of byte 2's value logic that carries data_q[bit] into the
    bit alone: the last gate on data_q's buffered copy inside the bit's cone,
    and whether that copy is data_q's complement"""
    register = f"{CONFIG}.response_byte_q[2][{bit}]$_DFFE_PP_"
    data = f"{CONFIG}.data_q[{bit}]$_DFFE_PP_"
    cone = set()
    pending = [cells[register][1]["D"]]
    while pending:
        net = pending.pop()
        if net in cone:
            continue
        cone.add(net)
        cell = driver(nets, net)
        master, pins = cells[cell]
        if master.startswith(("SDF", "DFF", "TIE")):
            continue
        pending += [n for pin, n in pins.items() if pin not in OUTPUTS]
    # data_q's copies, by polarity, through buffers and inverters
    copies = {cells[data][1]["QN"]: 1}
    pending = [cells[data][1]["QN"]]
    while pending:
        net = pending.pop()
        for cell, pin in loads(nets, net):
            master = cells[cell][0]
            if re.match(r"^(BUF|HB|INV)", master):
                output = cells[cell][1]["Y"]
                if output not in copies:
                    copies[output] = copies[net] ^ (1 if master.startswith("INV") else 0)
                    pending.append(output)
    found = []
    for net, complement in copies.items():
        for cell, pin in loads(nets, net):
            master, pins = cells[cell]
            if re.match(r"^(OR3|AND3)x", master) and pins["Y"] in cone:
                others = [n for name, n in pins.items() if name not in OUTPUTS and name != pin]
                if not any(n in copies for n in others):
                    found.append((cell, pin, net, complement, master[:3]))
    if len(found) != 1:
        fail(f"byte 2 bit {bit}: {len(found)} gates take data_q[{bit}] into the bit alone")
    return found[0]


def buffered_copy(cells, nets, local, register, polarity):
    """The nearest buffer's or inverter's copy of a register's QN with the
    given polarity (0: QN itself, 1: its complement), local, and not the
    register's own net, or None"""
    start = cells[register][1]["QN"]
    values = {start: 0}
    level = [start]
    while level:
        found = []
        following = []
        for net in level:
            for cell, pin in loads(nets, net):
                master = cells[cell][0]
                if not re.match(r"^(BUF|INV)", master):
                    continue
                output = cells[cell][1]["Y"]
                if output in values:
                    continue
                values[output] = values[net] ^ (1 if master.startswith("INV") else 0)
                following.append(output)
                if values[output] == polarity and local(output):
                    found.append(output)
        if found:
            return sorted(found)[0]
        level = following
    return None


def write_access_net(cells, nets, local):
    """The base's decode of a write access, access_q and write_q both set:
    the inverter behind the OR2 of the two registers' complements"""
    access = f"{CONFIG}.access_q$_DFF_P_"
    write = f"{CONFIG}.write_q$_DFFE_PP_"
    def copies(register):
        result = {cells[register][1]["QN"]}
        pending = list(result)
        while pending:
            net = pending.pop()
            for cell, pin in loads(nets, net):
                if re.match(r"^BUF", cells[cell][0]):
                    result.add(cells[cell][1]["Y"])
                    pending.append(cells[cell][1]["Y"])
        return result
    low_access, low_write = copies(access), copies(write)
    for name, (master, pins) in cells.items():
        if not master.startswith("OR2"):
            continue
        inputs = {pins["A"], pins["B"]}
        if inputs & low_access and inputs & low_write:
            for cell, pin in loads(nets, pins["Y"]):
                if cells[cell][0].startswith("INV") and local(cells[cell][1]["Y"]):
                    return cells[cell][1]["Y"]
    fail("no decode of a write access")


def correction(cells, nets, places, gate, new_cell, register_pin, local, moves, selects,
               disabled):
    """A refused write's byte 2 shows the addressed port's CREDIT_LIMIT: the
    refusal and that value are multiplexed by an own decode of the address,
    and replace data_q at the one gate of each bit's value logic that takes
    it, where data_q arrives 400 ps before it is needed. Bit 5 of byte 1 gets
    the refusal along the band on spare buffers."""

    # ------------------------------------------------------------------------
    # Address decode, low at the addressed port, from the address registers'
    # buffered copies
    # ------------------------------------------------------------------------

    # The base's write selects carry the write, the access and the page too,
    # and arrive 100 ps later; loading them would slow the base's credit
    # paths, which take them.
    address = [f"{CONFIG}.address_q[{bit}]$_DFFE_PP_" for bit in range(8)]
    literal = {}
    for bit in range(3):
        for polarity in (0, 1):
            literal[bit, polarity] = buffered_copy(cells, nets, local, address[bit], polarity)
        for polarity in (0, 1):
            if literal[bit, polarity] is None:
                other = literal[bit, 1 - polarity]
                if other is None:
                    fail(f"address bit {bit} has no buffered copy")
                literal[bit, polarity] = new_cell("INVx2_ASAP7_75t_L", {"A": other},
                                                  f"eco_address_{bit}_{polarity}",
                                                  [address[bit], driver(nets, other)],
                                                  f"address bit {bit}" +
                                                  (", complement" if polarity == 0 else ""))
    select_low = {}
    for port in range(8):
        # Each input is low where its address bit matches the port's
        inputs = {pin: literal[bit, 0 if (port >> bit) & 1 else 1]
                  for pin, bit in zip("ABC", range(3))}
        select_low[port] = new_cell("OR3x2_ASAP7_75t_L", inputs, f"eco_address_n_{port}",
                                    address[:3] + [driver(nets, net) for net in inputs.values()
                                                   if net in nets],
                                    f"address bits 2 to 0 equal {port}, inverted")

    # ------------------------------------------------------------------------
    # Multiplexers: OR-AND of (select low | complement) over the ports
    # ------------------------------------------------------------------------

    def register_low(name):
        """A register's complement output, which must be local"""
        net = cells[name][1]["QN"]
        if not local(net):
            net = register_pin(name)
        return net

    def multiplexer(label, registers, outputs, comment, values=None):
        """registers[p] holds the value for port p, values[p] its complement
        (by default the register's own); outputs names the wanted forms,
        'true' and 'low', each from its own last gate"""
        if values is None:
            values = [register_low(name) for name in registers]
        groups = [(0, 1, 2), (3, 4, 5), (6, 7)]
        products = []
        for index, group in enumerate(groups):
            master = "OA222x2_ASAP7_75t_L" if len(group) == 3 else "OA22x2_ASAP7_75t_L"
            inputs = {}
            for letter, port in zip("ABC", group):
                inputs[f"{letter}1"] = select_low[port]
                inputs[f"{letter}2"] = values[port]
            near = [registers[port] for port in group] + \
                   [driver(nets, select_low[port]) for port in group if select_low[port] in nets]
            products.append(new_cell(master, inputs, f"eco_{label}_low_{index}", near,
                                     f"{comment}, ports {group[0]} to {group[-1]}, complement"))
        made = {}
        for form in outputs:
            master = {"true": "NAND3x1_ASAP7_75t_L", "low": "AND3x2_ASAP7_75t_L"}[form]
            made[form] = new_cell(master, {"A": products[0], "B": products[1], "C": products[2]},
                                  f"eco_{label}" + ("" if form == "true" else "_n"), [],
                                  comment + ("" if form == "true" else ", inverted"))
        return made

    enables = [f"{CONFIG}.port_enable_q[{port}]$_DFFE_PP_" for port in range(8)]
    addressed = multiplexer("addressed_enable", enables, ["true"],
                            "PORT_ENABLE of the addressed port",
                            [disabled[port] for port in range(8)])["true"]
    write_access = write_access_net(cells, nets, local)
    page = limit_page(cells, nets, address)
    entries = buffered_copy(cells, nets, local, address[3], 0)
    for net in (write_access, page, entries):
        if net is None or not local(net):
            fail(f"no local net for the refusal's terms: {write_access} {page} {entries}")
    terms = {"A": addressed, "B": write_access, "C": page, "D": entries}
    near = [driver(nets, net) for net in (write_access, page, entries)]
    refusal = {
        "true": new_cell("AND4x2_ASAP7_75t_L", terms, "eco_refused", near,
                         "CREDIT_LIMIT write to an enabled port"),
        "low": new_cell("NAND4xp75_ASAP7_75t_L", terms, "eco_refused_n", near,
                        "CREDIT_LIMIT write to an enabled port, inverted"),
    }

    # The refusal out of reset, from the reset's complement beside the
    # configuration registers: bit 5 of byte 1 takes it, and so does a byte-2
    # bit whose correction stands behind the gate that its reset passes
    bit5 = f"{CONFIG}.response_byte_q[1][5]$_DFFE_PP_"
    bit0 = f"{CONFIG}.response_byte_q[1][0]$_DFFE_PP_"
    running = cells[driver(nets, cells[bit0][1]["D"])][1]["A1"]
    if not local(running):
        fail(f"the reset's complement {running} runs on M6 or above")
    far = new_cell("AND5x2_ASAP7_75t_L", dict(terms, E=running), "eco_refused_far", near,
                   "CREDIT_LIMIT write to an enabled port out of reset")
    refusal_running = None

    # ------------------------------------------------------------------------
    # Byte 2, bits 0 to 3
    # ------------------------------------------------------------------------

    for bit in range(4):
        cell, pin, data_net, complement, kind = transparent_inputs(cells, nets, bit)
        select = refusal
        if not local(data_net):
            # The copy runs on M6 or above: the gate's output, which passes
            # data_q on unchanged, is taken instead. Its other inputs, which
            # carry the reset there, no longer mask the correction, so the
            # refusal out of reset selects it.
            output = cells[cell][1]["Y"]
            after = loads(nets, output)
            if not local(output) or len(after) != 1:
                fail(f"byte 2 bit {bit}: neither {data_net} nor {output} can be taken")
            cell, pin = after[0]
            data_net = output
            if refusal_running is None:
                refusal_running = {
                    "true": far,
                    "low": new_cell("INVx1_ASAP7_75t_L", {"A": far}, "eco_refused_running_n", [],
                                    "CREDIT_LIMIT write to an enabled port out of reset, inverted"),
                }
            select = refusal_running
        limits = [f"{CONFIG}.limit_q[{port}][{bit}]$_DFFE_PP_" for port in range(8)]
        form = "low" if complement else "true"
        value = multiplexer(f"limit_{bit}", limits, [form],
                            f"CREDIT_LIMIT bit {bit} of the written port")[form]
        shown = new_cell("AO22x1_ASAP7_75t_L",
                         {"A1": select["true"], "A2": value, "B1": select["low"], "B2": data_net},
                         f"eco_byte2_data_{bit}", [cell],
                         f"byte 2 bit {bit}: the unchanged value of a refused write, else data_q")
        moves.append((cell, pin, data_net, shown))

    # ------------------------------------------------------------------------
    # Bit 5 of byte 1: the refusal, on a write out of reset
    # ------------------------------------------------------------------------

    held = cells[bit5][1]["D"]
    # The bit's register stands beside tile 1, 150 um along the band: the
    # refusal has a gate of its own there, and two strong added buffers
    # carry it, where a chain of spare buffers took 265 ps
    start = places[far]
    end = places[bit5]
    for step in (1, 2):
        point = (round(start[0] + (end[0] - start[0]) * step / 3),
                 round(start[1] + (end[1] - start[1]) * step / 3))
        name = f"eco_refusal_{step}"
        far = new_cell("BUFx6f_ASAP7_75t_L", {"A": far}, name, [],
                       "refused write, buffered along the band", at=point)
    # The base's own next value of the bit (its reset and hold) comes with
    # about 100 ps to spare, and passes the two spares next to the register
    next_low = gate("NOR2", {"A": held, "B": far}, "eco_refused_bit_n", [],
                    "bit 5 of byte 1, inverted", at=places[bit5])
    bit5_next = gate("INV", {"A": next_low}, "eco_refused_bit", [], "bit 5 of byte 1",
                     at=places[bit5])
    moves.append((bit5, "D", held, bit5_next))


def value_select_of(cells, nets):
    """The base's copy of write_q that byte 2's value logic takes, from its
    own delay cell"""
    pending = [(cells[f"{CONFIG}.write_q$_DFFE_PP_"][1]["QN"], 0)]
    seen = set()
    while pending:
        net, value = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in loads(nets, net):
            master = cells[cell][0]
            if master.startswith("HB") and value == 1:
                return cells[cell][1]["Y"]
            if re.match(r"^(BUF|HB)", master):
                pending.append((cells[cell][1]["Y"], value))
            elif master.startswith("INV"):
                pending.append((cells[cell][1]["Y"], 1 - value))
    fail("no value select found behind write_q")


def driver_input(cells, nets, net):
    """The input of the inverter that drives net"""
    cell = driver(nets, net)
    if not cells[cell][0].startswith("INV"):
        fail(f"{net} is not driven by an inverter")
    return cells[cell][1]["A"]


def limit_page(cells, nets, address):
    """The base's decode of the CREDIT_LIMIT page (PAGE_LIMIT, 0x2): the OR of
    the page bits that is low only there, and the inverter behind it"""
    wanted = set()
    for bit in range(4, 8):
        qn = cells[address[bit]][1]["QN"]
        if (LIMIT_PAGE >> (bit - 4)) & 1:
            wanted.add(qn)
        else:
            wanted |= {cells[cell][1]["Y"] for cell, pin in loads(nets, qn)
                       if cells[cell][0].startswith("INV")}
    for name, (master, pins) in cells.items():
        if not master.startswith("OR4"):
            continue
        inputs = [net for pin, net in pins.items() if pin not in OUTPUTS]
        if all(net in wanted for net in inputs) and len(set(inputs)) == 4:
            for cell, pin in loads(nets, pins["Y"]):
                if cells[cell][0].startswith("INV"):
                    return cells[cell][1]["Y"]
    fail("no decode of the CREDIT_LIMIT page")


def write_tcl(gates, moves, cells, places, out):
    lines = [
        "# " + "-" * 76,
        "# gates.tcl",
        "# Credit-limit protection on spare cells",
        "# " + "-" * 76,
        "",
        "# Written by eco/credit_limit/gate_patch.py from the base netlist and DEF.",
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
    output_pin = {"INV": "Y", "BUF": "Y", "NAND2": "Y", "NOR2": "Y", "AOI21": "Y", "OAI21": "Y"}
    for spare, kind, inputs, output, comment in gates:
        lines.append(f"# {comment}")
        if kind not in output_pin:
            x, y = places[spare]
            lines.append(f"set inst [odb::dbInst_create $block [[ord::get_db] findMaster {kind}] {spare}]")
            lines.append(f"$inst setLocation {x} {y}")
            lines.append("$inst setPlacementStatus PLACED")
        for pin, net in inputs.items():
            lines.append(f"wire $block {spare} {pin} {{{net}}}")
        lines.append(f"wire $block {spare} {output_pin.get(kind, 'Y')} {output}")
        lines.append("")
    lines += ["# " + "=" * 76, "# Base inputs moved to the patch", "# " + "=" * 76, ""]
    for cell, pin, old, new in moves:
        lines.append(f"wire $block {{{cell}}} {pin} {new}")
    pathlib.Path(out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spares-only", action="store_true",
                        help="R024's metal-only patch, which misses setup at SS")
    parser.add_argument("--avoid", action="append", default=[],
                        help="a spare group or spare whose pins the router could not reach")
    args = parser.parse_args()
    cells, nets = read_netlist(args.netlist)
    places = read_places(args.def_path)
    gates, moves = build(cells, nets, places, read_layers(args.def_path), set(args.avoid),
                         args.spares_only)
    write_tcl(gates, moves, cells, places, args.out)
    for spare, kind, inputs, output, comment in gates:
        print(f"{spare:24s} {kind:6s} {output:22s} {' '.join(f'{p}={n}' for p, n in inputs.items())}")
    added = sum(1 for gate in gates if gate[0].startswith("eco_cell_"))
    print(f"{len(gates) - added} spare gates, {added} added cells, {len(moves)} base inputs moved")


if __name__ == "__main__":
    main()
