"""Deliberate test bug: the first spare flop of the table taken off its tie net and hung on the clock
leaf of the nearest standing scan flop, in the spare layout's DEF."""

import csv
import re
import sys

def_path, table_path = sys.argv[1:3]
spare = next(row for row in csv.DictReader(line for line in open(table_path) if not line.startswith("#")) if "sdfxtp" in row["cell"])
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x, y = float(spare["x_um"]) * units, float(spare["y_um"]) * units
flops = re.findall(r"^\s*- (\S+) sky130_fd_sc_hd__sdfxtp_\d [^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", text, re.M)
standing = [(abs(float(fx) - x) + abs(float(fy) - y), name) for name, fx, fy in flops if not name.startswith("spare_")]
neighbour = min(standing)[1]

tied = f"( {spare['instance']} CLK )"
if text.count(tied) != 1:
    sys.exit(f"spare clock sink: {tied} found {text.count(tied)} times")
text = text.replace(tied, "")
clocked = f"( {neighbour} CLK )"
if text.count(clocked) != 1:
    sys.exit(f"spare clock sink: {clocked} found {text.count(clocked)} times")
text = text.replace(clocked, f"{clocked} {tied}")
open(def_path, "w").write(text)
print(f"spare clock sink: {spare['instance']} clocked with {neighbour}")
