#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# splice_def.py
# Base DEF with a patch's routed nets spliced in
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import sys

ROUTING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")


class SpliceError(Exception):
    pass


# ============================================================================
# Reading
# ============================================================================

class Section:
    """One DEF section: its count line, entries in order, and its end line."""

    def __init__(self, start, count_line):
        self.start = start
        self.count_line = count_line
        self.names = []
        self.entries = {}
        self.first_line = {}
        self.end = None


def read_def(path):
    with open(path, encoding="ascii", newline="") as stream:
        lines = stream.readlines()
    if not lines or not lines[-1].endswith("\n"):
        raise SpliceError(f"{path}: empty, or its last line is cut short")

    sections = {}
    key = None
    entry = None
    for number, line in enumerate(lines):
        words = line.split()
        if key is None:
            if len(words) == 3 and words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS") \
                    and words[2] == ";":
                key = words[0]
                if key in sections:
                    raise SpliceError(f"{path}:{number + 1}: a second {key} section")
                sections[key] = Section(number, line)
            continue
        current = sections[key]
        if entry is None:
            if words == ["END", key]:
                current.end = number
                key = None
                continue
            if len(words) < 2 or words[0] != "-":
                raise SpliceError(f"{path}:{number + 1}: unread line {line.rstrip()!r}")
            name = words[1]
            if name in current.entries:
                raise SpliceError(f"{path}:{number + 1}: {name} is given twice")
            entry = [line]
            current.names.append(name)
            current.entries[name] = entry
            current.first_line[name] = number
        else:
            entry.append(line)
        if line.rstrip().endswith(";"):
            entry = None

    for key in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if key not in sections:
            raise SpliceError(f"{path}: no {key} section")
    for key, section in sections.items():
        if section.end is None:
            raise SpliceError(f"{path}: the {key} section has no end")
        declared = int(section.count_line.split()[1])
        if declared != len(section.names):
            raise SpliceError(f"{path}: {key} declares {declared} entries and holds {len(section.names)}")
    return lines, sections


def description(entry):
    """An entry's words ahead of its wiring: name, connections and properties."""
    words = []
    for line in entry:
        if line.lstrip().startswith(ROUTING):
            break
        words.extend(line.split())
    if words and words[-1] == ";":
        words.pop()
    elif words and words[-1].endswith(";"):
        words[-1] = words[-1][:-1]
    return words


def is_routed(entry):
    return any(line.lstrip().startswith(ROUTING) for line in entry)


# ============================================================================
# Checks
# ============================================================================

def outside_sections(lines, sections):
    """Lines outside VIAS, COMPONENTS, SPECIALNETS and NETS, without comments."""
    inside = set()
    for section in sections.values():
        inside.update(range(section.start, section.end + 1))
    return [(number, line) for number, line in enumerate(lines)
            if number not in inside and not line.startswith("#")]


def check_outside(base_lines, base, routed_lines, routed):
    ours = outside_sections(base_lines, base)
    theirs = outside_sections(routed_lines, routed)
    for (number, line), (_, other) in zip(ours, theirs):
        if line != other:
            raise SpliceError(f"the routed DEF differs from the base at base line {number + 1}: "
                              f"{line.rstrip()[:100]!r} against {other.rstrip()[:100]!r}")
    if len(ours) != len(theirs):
        raise SpliceError(f"the routed DEF has {len(theirs)} lines outside the vias and nets, "
                          f"the base {len(ours)}")


def new_vias(base, routed):
    ours = base.get("VIAS")
    theirs = routed.get("VIAS")
    if ours is None and theirs is None:
        return []
    if ours is None or theirs is None:
        raise SpliceError("only one of the two DEFs has a VIAS section")
    for name in ours.names:
        if theirs.entries.get(name) != ours.entries[name]:
            raise SpliceError(f"via {name} differs or is missing in the routed DEF")
    return [name for name in theirs.names if name not in ours.entries]


def wiring(entry):
    """An entry's lines from its first wiring statement on"""
    for index, line in enumerate(entry):
        if line.lstrip().startswith(ROUTING):
            return entry[index:]
    return []


def check_special(base, routed, listed, cells_changed=False):
    ours = base["SPECIALNETS"]
    theirs = routed["SPECIALNETS"]
    for name in ours.names:
        if name not in theirs.entries:
            raise SpliceError(f"special net {name} is missing in the routed DEF")
        # With components added or removed the session lists a supply's cell
        # pins one by one where the base gives them as ( * VDD ), so only
        # the wiring is compared then. The base's entry is kept either way.
        if cells_changed:
            if wiring(theirs.entries[name]) != wiring(ours.entries[name]):
                raise SpliceError(f"special net {name}'s wiring differs in the routed DEF")
        elif theirs.entries[name] != ours.entries[name]:
            raise SpliceError(f"special net {name} differs in the routed DEF")
    regular = base["NETS"].entries
    held = 0
    for name in theirs.names:
        if name in ours.entries:
            continue
        if name in listed:
            raise SpliceError(f"changed net {name} was held as special wiring")
        if name not in regular:
            raise SpliceError(f"special net {name} of the routed DEF is not in the base")
        held += 1
    return held


def placed(entry):
    """A component's words with its placement status taken out, since the
    scratch session fixes every base cell while it legalizes added ones"""
    words = " ".join(entry).split()
    return [word for word in words if word not in ("PLACED", "FIXED", "FIRM")]


def check_components(base, routed, cells):
    ours = base["COMPONENTS"].entries
    theirs = routed["COMPONENTS"].entries
    added = [name for name, change in cells.items() if change == "added"]
    removed = [name for name, change in cells.items() if change == "removed"]
    resized = [name for name, change in cells.items() if change == "resized"]
    unknown = [change for change in cells.values() if change not in ("added", "removed", "resized")]
    if unknown:
        raise SpliceError(f"unknown component change {unknown[0]!r}")
    for name in resized:
        if name not in ours or name not in theirs:
            raise SpliceError(f"resized component {name} is missing in the base or the routed DEF")
    for name in added:
        if name in ours or name not in theirs:
            raise SpliceError(f"added component {name} is in the base or missing in the routed DEF")
    for name in removed:
        if name not in ours or name in theirs:
            raise SpliceError(f"removed component {name} is missing in the base or still routed")
    for name in ours:
        if name in cells:
            continue
        if name not in theirs:
            raise SpliceError(f"component {name} is gone from the routed DEF and not listed")
        if placed(theirs[name]) != placed(ours[name]):
            raise SpliceError(f"component {name} moved or changed its master and is not listed")
    for name in theirs:
        if name not in ours and name not in cells:
            raise SpliceError(f"component {name} is new in the routed DEF and not listed")
    return added, removed, resized


def check_nets(base, routed, listed):
    ours = base["NETS"].entries
    theirs = routed["NETS"].entries
    for name in listed:
        if name not in ours and name not in theirs:
            raise SpliceError(f"listed net {name} is in neither DEF")
    for name in theirs:
        if name in listed:
            continue
        if name not in ours:
            raise SpliceError(f"net {name} is new in the routed DEF and not listed")
        if description(theirs[name]) != description(ours[name]):
            raise SpliceError(f"net {name} changed its connections or properties and is not listed")
        if is_routed(theirs[name]) and theirs[name] != ours[name]:
            raise SpliceError(f"net {name} was routed again and is not listed")
    for name in ours:
        if name not in theirs and name not in listed:
            raise SpliceError(f"net {name} is gone from the routed DEF and not listed")


# ============================================================================
# Splice
# ============================================================================

def count_line(line, count):
    words = line.split()
    return line[:len(line) - len(line.lstrip())] + f"{words[0]} {count} ;\n"


def splice(base_lines, base, routed, listed, vias, cells_added=(), cells_removed=(),
           cells_resized=()):
    nets = base["NETS"]
    routed_nets = routed["NETS"]
    added = [name for name in routed_nets.names if name in listed and name not in nets.entries]
    removed = [name for name in nets.names if name in listed and name not in routed_nets.entries]

    # Each change is (base line, lines replaced, new lines, what)
    changes = []
    components = base["COMPONENTS"]
    if cells_added or cells_removed:
        changes.append((components.start, 1,
                        [count_line(components.count_line,
                                    len(components.names) + len(cells_added) - len(cells_removed))],
                        "COMPONENTS count"))
        for name in cells_removed:
            changes.append((components.first_line[name], len(components.entries[name]), [],
                            f"component {name} removed"))
    for name in cells_resized:
        changes.append((components.first_line[name], len(components.entries[name]),
                        routed["COMPONENTS"].entries[name], f"component {name} resized"))
    if cells_added or cells_removed:
        changes.append((components.end, 0,
                        [line for name in cells_added for line in routed["COMPONENTS"].entries[name]],
                        f"{len(cells_added)} components added"))
    if vias:
        section = base["VIAS"]
        changes.append((section.start, 1, [count_line(section.count_line, len(section.names) + len(vias))],
                        "VIAS count"))
        changes.append((section.end, 0,
                        [line for name in vias for line in routed["VIAS"].entries[name]],
                        "vias " + " ".join(vias)))
    if len(added) != len(removed):
        changes.append((nets.start, 1,
                        [count_line(nets.count_line, len(nets.names) + len(added) - len(removed))],
                        "NETS count"))
    for name in nets.names:
        if name not in listed:
            continue
        start = nets.first_line[name]
        replacement = routed_nets.entries.get(name, [])
        changes.append((start, len(nets.entries[name]), replacement,
                        f"net {name}" + ("" if replacement else " removed")))
    if added:
        changes.append((nets.end, 0, [line for name in added for line in routed_nets.entries[name]],
                        "nets added " + " ".join(added)))

    changes.sort(key=lambda change: change[0])
    result = []
    position = 0
    for start, length, replacement, _ in changes:
        result.extend(base_lines[position:start])
        result.extend(replacement)
        position = start + length
    result.extend(base_lines[position:])
    return result, changes, added, removed


def check_kept(base, result_path, patterns, listed):
    touched = [name for name in listed if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
    if touched:
        raise SpliceError(f"the patch changes kept nets: {' '.join(touched[:10])}")
    _, result = read_def(result_path)
    compared = 0
    for name in base["NETS"].names:
        if not any(fnmatch.fnmatchcase(name, p) for p in patterns):
            continue
        if result["NETS"].entries.get(name) != base["NETS"].entries[name]:
            raise SpliceError(f"kept net {name} differs in the result")
        compared += 1
    if compared == 0:
        raise SpliceError(f"no net matches {' '.join(patterns)}")
    return compared


# ============================================================================
# Report
# ============================================================================

def write_report(args, base_length, result, changes, listed, added, removed, held, compared):
    replaced = len(listed) - len(added) - len(removed)
    with open(args.report, "w", encoding="ascii") as report:
        report.write(f"base         {args.base}\n")
        report.write(f"routed       {args.routed}\n")
        report.write(f"result       {args.out}\n")
        report.write(f"nets         {replaced} replaced, {len(added)} added, {len(removed)} removed\n")
        report.write(f"nets held    {held} as special wiring in the routed DEF\n")
        if args.keep:
            report.write(f"nets kept    {compared} matching {' '.join(args.keep)}, identical\n")
        report.write(f"lines        {base_length} in the base, {len(result)} in the result\n\n")
        report.write(f"{'base lines':<20} {'removed':>8} {'added':>8}  change\n")
        for start, length, replacement, what in changes:
            span = f"{start + 1}-{start + length}" if length else f"before {start + 1}"
            report.write(f"{span:<20} {length:>8} {len(replacement):>8}  {what}\n")
        removed_lines = sum(change[1] for change in changes)
        added_lines = sum(len(change[2]) for change in changes)
        report.write(f"{'total':<20} {removed_lines:>8} {added_lines:>8}\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Splice a patch's routed nets into the base DEF.")
    parser.add_argument("--base", required=True, help="base DEF")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True, help="spliced DEF")
    parser.add_argument("--report", required=True, help="lines that differ from the base")
    parser.add_argument("--cells", help="components added, removed or resized, one a line with its change")
    parser.add_argument("--keep", action="append", default=[],
                        help="pattern of nets that must stay as in the base")
    args = parser.parse_args()

    try:
        with open(args.nets, encoding="ascii") as stream:
            listed = {line.strip() for line in stream if line.strip()}
        if not listed:
            raise SpliceError(f"{args.nets} names no net")

        base_lines, base = read_def(args.base)
        routed_lines, routed = read_def(args.routed)
        check_outside(base_lines, base, routed_lines, routed)
        vias = new_vias(base, routed)
        cells = {}
        if args.cells:
            with open(args.cells, encoding="ascii") as stream:
                for line in stream:
                    if line.strip():
                        change, name = line.split()
                        cells[name] = change
        held = check_special(base, routed, listed, bool(cells))
        check_nets(base, routed, listed)
        cells_added, cells_removed, cells_resized = check_components(base, routed, cells)

        result, changes, added, removed = splice(base_lines, base, routed, listed, vias,
                                                 cells_added, cells_removed, cells_resized)
        with open(args.out + ".next", "w", encoding="ascii", newline="") as stream:
            stream.writelines(result)
        compared = check_kept(base, args.out + ".next", args.keep, listed) if args.keep else 0
        os.replace(args.out + ".next", args.out)
        write_report(args, len(base_lines), result, changes, listed, added, removed, held, compared)
    except (SpliceError, OSError, ValueError) as error:
        print(f"splice_def: {error}", file=sys.stderr)
        return 1

    with open(args.report, encoding="ascii") as report:
        print(report.read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
