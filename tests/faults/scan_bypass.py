#!/usr/bin/env python3
"""Takes the second flop of one scan chain out of the chain, one cycle short of its report.

Usage: scan_bypass.py CHAINS.rpt NETLIST.v CHAIN OUT.v
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    if len(sys.argv) != 5:
        print(__doc__.strip())
        return 2
    report, netlist, chain, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    first = None
    for line in open(report):
        match = re.match(r"chain (\d+): .*?, (\S+) to \S+$", line.strip())
        if match and int(match.group(1)) == chain:
            first = match.group(2).replace("\\", "")
    if first is None:
        print("chain %d is not in %s" % (chain, report))
        return 1

    statements = open(netlist).read().split(";")
    pins = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if match:
            name = match.group(2).lstrip("\\")
            pins[name] = (index, dict(CONNECTION.findall(match.group(3))))
    if first not in pins:
        print("first flop %s of chain %d is not in %s" % (first, chain, netlist))
        return 1
    scan_input = pins[first][1]["SCD"]
    first_output = pins[first][1]["Q"]
    second = [name for name, (_, connections) in pins.items() if connections.get("SCD") == first_output]
    if len(second) != 1:
        print("the flop after %s is not unique: %s" % (first, second))
        return 1

    index = pins[second[0]][0]
    statements[index] = re.sub(r"\.SCD\(\s*[^()]*?\s*\)", lambda _: ".SCD(%s )" % scan_input, statements[index])
    open(output, "w").write(";".join(statements))
    print("chain %d: %s now shifts from %s, past %s" % (chain, second[0], scan_input, first))
    return 0


if __name__ == "__main__":
    sys.exit(main())
