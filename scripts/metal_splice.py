#!/usr/bin/env python3
"""Put the metal stage's routed nets into the start DEF and check what changed.

The metal stage routes the changed nets with every other net held as fixed shapes, so its own DEF
carries the held nets as special nets. The layout of the ECO is the start DEF with the entries of the
changed nets taken from that DEF. Before writing it, the cells of both must be equal line for line, every
other net must keep its pins, and a changed net may gain or lose only pins of spare cells and the
standing pins that the stage lists (the rewired register inputs and the scan links of the new
registers).
"""

import argparse
import re
import sys


def sections(path):
    """Header lines, and the lines of each section keyed by its name."""
    head = []
    parts = {}
    order = []
    current = None
    for line in open(path):
        word = line.split()[0] if line.split() else ""
        if current is None and word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES",
                                        "BLOCKAGES", "REGIONS", "GROUPS"):
            current = word
            parts[current] = [line]
            order.append(current)
            continue
        if current is not None:
            parts[current].append(line)
            if line.startswith("END " + current):
                current = None
            continue
        head.append(line)
    if current is not None:
        sys.exit(f"metal_splice: {path}: section {current} has no end")
    return head, parts, order


def entries(lines):
    """Statements of a section body by their name: '- NAME ... ;'."""
    found = {}
    names = []
    statement = None
    for line in lines[1:-1]:
        text = line.strip()
        if statement is None:
            if not text:
                continue
            if not text.startswith("- "):
                sys.exit(f"metal_splice: statement does not start with '-': {text[:80]}")
            statement = [line]
        else:
            statement.append(line)
        if text.endswith(";"):
            name = statement[0].split()[1]
            if name in found:
                sys.exit(f"metal_splice: {name} twice")
            found[name] = "".join(statement)
            names.append(name)
            statement = None
    if statement is not None:
        sys.exit("metal_splice: last statement has no ';'")
    return found, names


def pins(statement):
    first = statement.split("+", 1)[0]
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", first))


def component_key(statement):
    return " ".join(statement.split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="start DEF (release 1.5's layout)")
    parser.add_argument("routed", help="DEF written by the metal stage")
    parser.add_argument("changed", help="the stage's list of changed nets and standing pins")
    parser.add_argument("output", help="DEF of the ECO")
    args = parser.parse_args()

    changed = []
    standing = set()
    for line in open(args.changed):
        words = line.split()
        if len(words) != 2 or words[0] not in ("net", "pin"):
            sys.exit(f"metal_splice: {args.changed}: unparsed line: {line.rstrip()}")
        if words[0] == "net":
            changed.append(words[1])
        else:
            inst, pin = words[1].rsplit("/", 1)
            standing.add((inst.replace("\\", ""), pin))
    if not changed:
        sys.exit("metal_splice: no changed nets listed")

    head, start, order = sections(args.start)
    _, routed, _ = sections(args.routed)
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if name not in start or name not in routed:
            sys.exit(f"metal_splice: section {name} missing")

    start_cells, _ = entries(start["COMPONENTS"])
    routed_cells, _ = entries(routed["COMPONENTS"])
    errors = []
    if set(start_cells) != set(routed_cells):
        errors.append(f"cells added {sorted(set(routed_cells) - set(start_cells))[:5]}, "
                      f"removed {sorted(set(start_cells) - set(routed_cells))[:5]}")
    for name in set(start_cells) & set(routed_cells):
        if component_key(start_cells[name]) != component_key(routed_cells[name]):
            errors.append(f"cell {name} changed: {component_key(routed_cells[name])[:120]}")

    start_nets, start_names = entries(start["NETS"])
    routed_nets, _ = entries(routed["NETS"])
    routed_special, _ = entries(routed["SPECIALNETS"])
    start_special, _ = entries(start["SPECIALNETS"])
    for name in changed:
        if name not in routed_nets:
            errors.append(f"changed net {name} not among the routed nets")
    listed = set(changed)
    for name, statement in start_nets.items():
        if name in listed:
            continue
        other = routed_nets.get(name) or routed_special.get(name)
        if other is None:
            errors.append(f"net {name} lost")
        elif pins(other) != pins(statement):
            errors.append(f"net {name} changed pins but is not listed")
    for name in routed_nets:
        if name not in start_nets and name not in listed:
            errors.append(f"new net {name} not listed")
    for name in routed_special:
        if name not in start_nets and name not in start_special:
            errors.append(f"special net {name} not in the start")

    reconnected = 0
    for name in changed:
        before = pins(start_nets[name]) if name in start_nets else set()
        after = pins(routed_nets.get(name, ""))
        for inst, pin in before ^ after:
            bare = inst.replace("\\", "")
            if inst == "PIN":
                errors.append(f"net {name}: port {pin} reconnected")
            elif not bare.startswith("spare_") and (bare, pin) not in standing:
                errors.append(f"net {name}: standing pin {bare}/{pin} reconnected")
            else:
                reconnected += 1

    if errors:
        for error in errors[:30]:
            print("metal_splice:", error)
        sys.exit(f"metal_splice: {len(errors)} faults")

    body = [start["NETS"][0].replace(str(len(start_names)), str(len(start_names) + len(listed - set(start_nets))), 1)]
    for name in start_names:
        body.append(routed_nets[name] if name in listed else start_nets[name])
    for name in changed:
        if name not in start_nets:
            body.append(routed_nets[name])
    body.append(start["NETS"][-1])

    with open(args.output, "w") as output:
        tail = False
        for line in open(args.start):
            if line.startswith("NETS "):
                output.write("".join(body))
                tail = True
                continue
            if tail:
                if line.startswith("END NETS"):
                    tail = False
                continue
            output.write(line)
    print(f"metal_splice: {len(changed)} nets routed anew, {len(listed - set(start_nets))} of them new, "
          f"{reconnected} pins reconnected, {len(standing)} of them on standing cells, cells unchanged")


if __name__ == "__main__":
    main()
