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


def build(cells, nets, places, layers, avoid, added_cells=False):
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
    def new_cell(master, inputs, output, near, comment):
        near = near + [made_by[net] for net in inputs.values() if net in made_by]
        x, y = centre(places, near)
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
    for port in range(8):
        hold, enable, muxes = select_nets(cells, nets, port)
        enable_register = f"{CONFIG}.port_enable_q[{port}]$_DFFE_PP_"
        disabled[port] = register_pin(enable_register)
        if local(enable) and local(hold):
            hold_new = gate("NAND2", {"A": enable, "B": disabled[port]}, f"eco_limit_hold_{port}",
                            muxes + [driver(nets, hold)],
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
        near = [decode, driver(nets, term)]
        term_low = gate("NAND2", {"A": term, "B": disabled[port]}, f"eco_limit_term_n_{port}", near,
                        f"CREDIT_LIMIT[{port}] decode term, inverted, unless disabled")
        term_new = gate("INV", {"A": term_low}, f"eco_limit_term_{port}", near,
                        f"CREDIT_LIMIT[{port}] decode term while disabled")
        moves.append((decode, pin, term, term_new))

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

    # The first added multiplexers stand beside the address registers, the
    # later ones towards byte 2's value logic
    near_value = [cell for cell, pin in loads(nets, value_select_of(cells, nets))]

    # The last level inverts, so that it gives PORT_ENABLE of the addressed
    # port itself, which the select's AOI21 takes.
    def cell_mux(bit, low, high, name, comment):
        master = "AOI22x1_ASAP7_75t_L" if bit == 2 else "AO22x2_ASAP7_75t_L"
        return new_cell(master, {"A1": select[bit], "A2": high, "B1": select_low[bit], "B2": low},
                        name, near_config, comment)

    level = [disabled[port] for port in range(8)]
    for bit in range(3):
        choose = cell_mux if added_cells else mux
        level = [choose(bit, level[2 * k], level[2 * k + 1], f"eco_disabled_{bit}_{k}",
                        f"PORT_ENABLE of the addressed port, inverted, level {bit}")
                 for k in range(len(level) // 2)]
    addressed_disabled = level[0]

    page_net = limit_page(cells, nets, address)
    if not local(page_net):
        fail(f"the CREDIT_LIMIT page decode {page_net} runs on M6 or above")
    if added_cells:
        off_page = driver_input(cells, nets, page_net)
        high_half = copy_of(cells[address[3]][1]["QN"], 1)
        if high_half is None or not local(off_page):
            fail("no local nets for the page decode and address bit 3")
        addressed_enabled = addressed_disabled
        on_page = gate("NOR2", {"A": off_page, "B": high_half}, "eco_limit_page", near_config,
                       "CREDIT_LIMIT page, entries 0 to 7")
        refused_low = gate("NAND2", {"A": addressed_enabled, "B": on_page}, "eco_refused_n",
                           near_config, "access to an enabled port's CREDIT_LIMIT, inverted")
        refused = gate("INV", {"A": refused_low}, "eco_refused", near_config,
                       "access to an enabled port's CREDIT_LIMIT")
    else:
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
    if added_cells:
        select_new = new_cell("AOI21x1_ASAP7_75t_L", {"A1": addressed_enabled, "A2": on_page,
                                                      "B": not_write},
                              "eco_value_write", [cell for cell, pin in value_loads],
                              "byte 2 shows the written value")
    else:
        select_new = gate("NOR2", {"A": not_write, "B": refused}, "eco_value_write",
                          [cell for cell, pin in value_loads], "byte 2 shows the written value")
    for cell, pin in value_loads:
        moves.append((cell, pin, value_select, select_new))

    # ------------------------------------------------------------------------
    # Bit 5 of byte 1: the refusal, on a write out of reset
    # ------------------------------------------------------------------------

    # The refusal is formed beside the configuration registers and driven
    # along the band to the bit's register beside tile 1, by two strong added
    # buffers, or else by spare buffers about 30 um apart.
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
    if added_cells:
        steps = 2
    else:
        steps = max(0, int(abs(end[0] - start[0]) // 30000))
    for step in range(1, steps + 1):
        point = (start[0] + (end[0] - start[0]) * step / (steps + 1),
                 start[1] + (end[1] - start[1]) * step / (steps + 1))
        if added_cells:
            name = f"eco_refusal_{step}"
            refusal = new_cell("BUFx6f_ASAP7_75t_L", {"A": refusal}, name, [],
                               "refused write access, buffered along the band")
            places[f"eco_cell_{name}"] = (round(point[0]), round(point[1]))
        else:
            refusal = gate("BUF", {"A": refusal}, f"eco_refusal_{step}", [],
                           "refused write access, buffered", at=point)
    next_low = gate("NOR2", {"A": held, "B": refusal}, "eco_refused_bit_n", [bit5],
                    "bit 5 of byte 1, inverted")
    bit5_next = gate("INV", {"A": next_low}, "eco_refused_bit", [bit5], "bit 5 of byte 1")
    moves.append((bit5, "D", held, bit5_next))

    # Every base net that the change touches keeps its wiring above M5
    touched = {old for cell, pin, old, new in moves}
    touched |= {net for spare, kind, inputs, output, comment in gates for net in inputs.values()
                if net not in made_by}
    for net in sorted(touched):
        if not local(net):
            fail(f"the change touches {net}, which runs on M6 or above")
    return gates, moves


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
    parser.add_argument("--added-cells", action="store_true",
                        help="decode the refusal for byte 2 by added cells, a base-layer change")
    parser.add_argument("--avoid", action="append", default=[],
                        help="a spare group or spare whose pins the router could not reach")
    args = parser.parse_args()
    cells, nets = read_netlist(args.netlist)
    places = read_places(args.def_path)
    gates, moves = build(cells, nets, places, read_layers(args.def_path), set(args.avoid),
                         args.added_cells)
    write_tcl(gates, moves, cells, places, args.out)
    for spare, kind, inputs, output, comment in gates:
        print(f"{spare:24s} {kind:6s} {output:22s} {' '.join(f'{p}={n}' for p, n in inputs.items())}")
    added = sum(1 for gate in gates if gate[0].startswith("eco_cell_"))
    print(f"{len(gates) - added} spare gates, {added} added cells, {len(moves)} base inputs moved")


if __name__ == "__main__":
    main()
