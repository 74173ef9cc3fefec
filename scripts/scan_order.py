#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_order.py
# Scan chain order traced in final netlists
# ----------------------------------------------------------------------------

"""Trace every scan chain of one or more levels in their final netlists.

The netlists are given from the bottom up. A module that an earlier
netlist defines is a block in the later ones, and a chain that enters one
of its scan_in pins goes on through that block's own chain of the same
number, as traced in its own netlist.
"""

import argparse
import os
import re
import sys

from handoff_netlist import NetlistError, read_lef_pins, read_module

INVERTING = re.compile(r"^(INV|CKINV)")
BUFFERING = re.compile(r"^(BUF|HB)")


class TraceError(Exception):
    pass


class Chain:
    def __init__(self, number, scan_in):
        self.number = number
        self.scan_in = scan_in
        self.scan_out = None
        self.flops = []
        self.inversions = 0

    @property
    def polarity(self):
        return "inverting" if self.inversions % 2 else "non-inverting"


class Level:
    def __init__(self, module, cell_pins, blocks):
        self.module = module
        self.blocks = blocks
        self.drivers = {}
        self.loads = {}
        self.directions = dict(cell_pins)
        for name, level in blocks.items():
            self.directions[name] = dict(level.module.directions)
        self.outputs = {bit for bit, direction in module.port_bits() if direction == "output"}
        self.connect()

    def connect(self):
        for name, (cell, pins) in self.module.instances.items():
            if cell not in self.directions:
                raise TraceError(f"no LEF or netlist gives the pins of {cell} ({name})")
            directions = self.directions[cell]
            for pin, bits in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise TraceError(f"{cell} has no pin {pin} ({name})")
                for position, bit in enumerate(bits):
                    if bit is None:
                        continue
                    if direction == "input":
                        self.loads.setdefault(bit, []).append((name, pin, position))
                    elif direction == "output":
                        self.drivers[bit] = (name, pin, position)

        # An assign is a buffer without a cell
        for target, source in self.module.assigns:
            for bit_out, bit_in in zip(target, source):
                if bit_in is not None:
                    self.loads.setdefault(bit_in, []).append(("assign", bit_out, 0))

    def single_output(self, name):
        cell, pins = self.module.instances[name]
        inputs = []
        outputs = []
        for pin, bits in pins.items():
            connected = [bit for bit in bits if bit is not None]
            if not connected:
                continue
            if self.directions[cell][pin] == "input":
                inputs.extend(connected)
            elif self.directions[cell][pin] == "output":
                outputs.extend(connected)
        if len(inputs) == 1 and len(outputs) == 1:
            return outputs[0]
        return None

    def next_links(self, start):
        """Scan links reached from a net through buffers and inverters.

        Repair puts buffers and inverters into the links, so the search
        passes through every cell with one input and one output. Functional
        loads of a flop's output end at other cells and are dropped.
        """
        links = []
        open_nets = [(start, 0, True)]
        seen = set()
        while open_nets:
            net, inversions, known = open_nets.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and net.startswith("scan_out["):
                links.append(("port", net, inversions, known))
            for name, pin, position in self.loads.get(net, []):
                if name == "assign":
                    open_nets.append((pin, inversions, known))
                    continue
                cell = self.module.instances[name][0]
                if cell in self.blocks:
                    if pin == "scan_in":
                        links.append(("block", (name, position), inversions, known))
                    continue
                if pin == "SI":
                    links.append(("flop", name, inversions, known))
                    continue
                output = self.single_output(name)
                if output is None:
                    continue
                if INVERTING.match(cell):
                    open_nets.append((output, inversions + 1, known))
                else:
                    open_nets.append((output, inversions, known and bool(BUFFERING.match(cell))))
        return links

    def trace(self):
        chains = []
        for bit, direction in self.module.port_bits():
            found = re.fullmatch(r"scan_in\[(\d+)\]", bit)
            if direction == "input" and found:
                chains.append(self.trace_chain(Chain(int(found.group(1)), bit)))
        if not chains:
            raise TraceError(f"{self.module.name} has no scan_in ports")
        return sorted(chains, key=lambda chain: chain.number)

    def trace_chain(self, chain):
        net = chain.scan_in
        inversions = 0
        visited = set()
        while chain.scan_out is None:
            links = self.next_links(net)
            where = f"chain {chain.number} of {self.module.name} after {len(chain.flops)} flops"
            if len(links) != 1:
                kinds = ", ".join(link[0] for link in links) or "none"
                raise TraceError(f"{where}: {len(links)} links ({kinds})")
            kind, target, through, known = links[0]
            if not known:
                raise TraceError(f"{where}: the link passes a cell of unknown polarity")
            inversions += through
            if kind == "port":
                chain.scan_out = target
            elif kind == "flop":
                if target in visited:
                    raise TraceError(f"{where}: the chain loops at {target}")
                visited.add(target)
                chain.flops.append((target, inversions))
                net, inverts = self.flop_output(target)
                inversions += inverts
            else:
                net, inversions = self.enter_block(chain, target, inversions)
            if net is None:
                raise TraceError(f"{where}: the chain ends open")
        chain.inversions = inversions
        expected = chain.scan_in.replace("scan_in", "scan_out")
        if chain.scan_out != expected:
            raise TraceError(f"chain {chain.number} of {self.module.name} ends at {chain.scan_out}")
        return chain

    def flop_output(self, name):
        cell, pins = self.module.instances[name]
        for pin, inverts in (("QN", 1), ("Q", 0)):
            if pins.get(pin):
                return pins[pin][0], inverts
        raise TraceError(f"scan flop {name} ({cell}) drives nothing")

    def enter_block(self, chain, target, inversions):
        name, position = target
        cell, pins = self.module.instances[name]
        block = self.blocks[cell]
        inner = block.module.pin_index("scan_in", position)
        chains = {each.number: each for each in block.chains}
        if inner not in chains:
            raise TraceError(f"{cell} has no chain {inner} ({name})")
        for flop, before in chains[inner].flops:
            chain.flops.append((f"{name}/{flop}", inversions + before))
        out_bits = pins.get("scan_out", [])
        out_position = block.module.bit_position("scan_out", inner)
        net = out_bits[out_position] if out_position < len(out_bits) else None
        return net, inversions + chains[inner].inversions


# ============================================================================
# Cross-checks
# ============================================================================

def lengths_of(plusargs):
    lengths = {}
    for word in plusargs.split():
        found = re.fullmatch(r"\+length(\d+)=(\d+)", word)
        if not found:
            raise TraceError(f"'{word}' is not a +lengthN=FLOPS plusarg")
        lengths[int(found.group(1))] = int(found.group(2))
    if not lengths:
        raise TraceError("the simulation is given no chain length")
    return lengths


def check_lengths(chains, plusargs):
    """The simulation's lengths, chain for chain, and its polarity rule."""
    misses = []
    simulated = lengths_of(plusargs)
    traced = {chain.number: chain for chain in chains}
    for number in sorted(set(simulated) | set(traced)):
        if number not in traced:
            misses.append(f"chain {number}: simulated with {simulated[number]} flops, not traced")
        elif number not in simulated:
            misses.append(f"chain {number}: traced with {len(traced[number].flops)} flops, not simulated")
        elif simulated[number] != len(traced[number].flops):
            misses.append(f"chain {number}: {len(traced[number].flops)} flops traced, "
                          f"{simulated[number]} simulated")
        elif traced[number].inversions % 2 != simulated[number] % 2:
            misses.append(f"chain {number}: {traced[number].polarity} with "
                          f"{traced[number].inversions} inversions, which the simulation's "
                          "rule of one inversion a flop does not give")
    return misses


def check_stitch_order(chains, path):
    """The order that the stitching step wrote, for every chain it lists."""
    stitched = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 2 and fields[0].isdigit():
                stitched.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    if not stitched:
        raise TraceError(f"{path} lists no chain")
    misses = []
    traced = {chain.number: [flop for flop, _ in chain.flops] for chain in chains}
    for number, flops in sorted(stitched.items()):
        if number not in traced:
            misses.append(f"chain {number}: stitched but not traced")
            continue
        if flops == traced[number]:
            continue
        for position, (ours, theirs) in enumerate(zip(traced[number], flops)):
            if ours != theirs:
                misses.append(f"chain {number}: position {position} is {ours} in the netlist "
                              f"and {theirs} in the stitch order")
                break
        else:
            misses.append(f"chain {number}: {len(traced[number])} flops traced, "
                          f"{len(flops)} stitched")
    return misses


# ============================================================================
# Order file
# ============================================================================

def write_order(path, level, netlist, chains):
    flops = sum(len(chain.flops) for chain in chains)
    if not os.path.relpath(netlist).startswith(".."):
        netlist = os.path.relpath(netlist)
    with open(path, "w") as out:
        out.write(f"# Scan chains of {level}, traced in {netlist} by scripts/scan_order.py\n")
        out.write("# Position 0 is the flop next to scan_in. Inversions are counted from the\n")
        out.write("# chain's scan_in port to the flop's SI pin: every flop passes QN on and\n")
        out.write("# adds one, as does every inverter in a link.\n")
        out.write(f"# {len(chains)} chains, {flops} flops\n")
        out.write("#\n")
        out.write("# chain  flops  scan_in       scan_out      inversions  polarity\n")
        for chain in chains:
            out.write(f"chain {chain.number:3d}  {len(chain.flops):5d}  {chain.scan_in:12s}  "
                      f"{chain.scan_out:12s}  {chain.inversions:10d}  {chain.polarity}\n")
        out.write("#\n")
        out.write("# chain  position  inversions  flop\n")
        for chain in chains:
            for position, (flop, inversions) in enumerate(chain.flops):
                out.write(f"{chain.number} {position} {inversions} {flop}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", action="append", required=True, metavar="MODULE=FILE",
                        help="a level's netlist, bottom level first")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF for pin directions")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--sim-lengths", action="append", default=[], metavar="MODULE=FILE",
                        help="the +lengthN plusargs that the shift simulation of a level gets")
    parser.add_argument("--stitch-order", action="append", default=[], metavar="MODULE=FILE",
                        help="chain order written by the stitching step")
    args = parser.parse_args()

    cell_pins = read_lef_pins(args.lef)
    levels = {}
    traced = {}
    try:
        for item in args.netlist:
            name, path = item.split("=", 1)
            level = Level(read_module(path, name), cell_pins, dict(levels))
            level.chains = level.trace()
            levels[name] = level
            traced[name] = path
    except (NetlistError, TraceError, OSError) as error:
        sys.exit(f"scan_order: {error}")

    os.makedirs(args.out_dir, exist_ok=True)
    for name, level in levels.items():
        write_order(os.path.join(args.out_dir, f"{name}.scan"), name, traced[name], level.chains)
        for chain in level.chains:
            print(f"scan_order: {name} chain {chain.number:2d} {len(chain.flops):6d} flops "
                  f"{chain.inversions:6d} inversions, {chain.polarity}")

    misses = []
    try:
        for item in args.sim_lengths:
            name, path = item.split("=", 1)
            with open(path) as source:
                found = check_lengths(levels[name].chains, source.read())
            misses += [f"{name} {miss} (simulation lengths {path})" for miss in found]
            if not found:
                print(f"scan_order: {name} lengths and polarities agree with {path}")
        for item in args.stitch_order:
            name, path = item.split("=", 1)
            found = check_stitch_order(levels[name].chains, path)
            misses += [f"{name} {miss} ({path})" for miss in found]
            if not found:
                print(f"scan_order: {name} order agrees with {path}")
    except (TraceError, OSError, KeyError) as error:
        sys.exit(f"scan_order: {error}")
    for miss in misses:
        print(f"scan_order: MISMATCH {miss}", file=sys.stderr)
    if misses:
        sys.exit(f"scan_order: {len(misses)} mismatches with the simulation's inputs")


if __name__ == "__main__":
    main()
