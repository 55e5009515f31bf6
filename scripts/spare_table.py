"""The committed spare table against the spare stage's own table and the final layout."""

import csv
import re
import sys

committed_path, built_path, def_path, lef_path = sys.argv[1:5]
# A metal fix lists the spares that it used, with the net on each one's output.
used = {}
if len(sys.argv) > 5:
    for line in open(sys.argv[5]):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"FAIL {sys.argv[5]}: unparsed line {line.rstrip()!r}")
        used[words[0].replace("\\", "")] = words[1].replace("\\", "")
COLUMNS = ["instance", "cell", "x_um", "y_um", "orientation", "region", "group", "clock_leaf", "leaf_um"]

committed = [line for line in open(committed_path).read().splitlines() if not line.startswith("#")]
built = open(built_path).read().splitlines()
for number, (ours, theirs) in enumerate(zip(committed, built), 1):
    if ours != theirs:
        sys.exit(f"FAIL {committed_path} line {number} differs from the spare stage's table: {ours!r} against {theirs!r}")
if len(committed) != len(built):
    sys.exit(f"FAIL {committed_path} has {len(committed)} lines, the spare stage's table {len(built)}")

rows = list(csv.DictReader(committed))
if not rows or list(rows[0].keys()) != COLUMNS:
    sys.exit(f"FAIL {committed_path}: expected the columns {','.join(COLUMNS)}")

# FINAL LAYOUT
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
placed = {}
for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)",
                                             text, re.M):
    placed[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)

for row in rows:
    name = row["instance"]
    if name not in placed:
        sys.exit(f"FAIL spare {name} is not in {def_path}")
    master, x, y, orient = placed[name]
    if master != row["cell"] or abs(x - float(row["x_um"])) > 0.0005 or abs(y - float(row["y_um"])) > 0.0005:
        sys.exit(f"FAIL spare {name}: {row['cell']} at {row['x_um']} {row['y_um']} in the table, {master} at {x} {y} in the layout")
listed = {row["instance"] for row in rows}
unlisted = sorted(name for name in placed if name.startswith("spare_") and name not in listed)
if unlisted:
    sys.exit(f"FAIL {len(unlisted)} spares of the layout are not in the table, {unlisted[0]} first")

# TIES
# Every input of a spare, the flop's clock and scan pins included, is on its group's tie net and on
# nothing else, so no spare is a clock sink or in a chain. Outputs other than the tie cell's LO are open.
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
pins_of_spare = {}
for block in re.split(r"^\s*- ", nets, flags=re.M)[1:]:
    head = block.split("+", 1)[0]
    net = head.split()[0].replace("\\", "")
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
        instance = instance.replace("\\", "")
        if instance.startswith("spare_"):
            pins_of_spare.setdefault(instance, {})[pin] = net
inputs_of = {}
for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(lef_path).read(), re.S | re.M):
    inputs_of[macro] = {pin for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M)
                        if re.search(r"DIRECTION INPUT", pin_body) and not re.search(r"USE (POWER|GROUND)", pin_body)}
unknown = sorted(set(used) - {row["instance"] for row in rows})
if unknown:
    sys.exit(f"FAIL used spare {unknown[0]} is not in the table")
# A group with a spare clock gate (a derivative's gated regions) has the gate's clock input on the register
# tree, its enable on the tie cell's high output and its output on the group's clock net, which is also
# its flop's clock, and nothing else.
gated_groups = {(row["region"], row["group"]) for row in rows if "lclkp" in row["cell"]}
for row in rows:
    name = row["instance"]
    tie_net = f"spare_{row['region']}_{row['group']}_tie_lo"
    clock_net = f"spare_{row['region']}_{row['group']}_clock"
    high_net = f"spare_{row['region']}_{row['group']}_tie_hi"
    gated = (row["region"], row["group"]) in gated_groups
    if row["cell"] not in inputs_of:
        sys.exit(f"FAIL no cell {row['cell']} in {lef_path}")
    if name in used:
        # A used spare has every input off its tie net, and its output (or a diode's pin) on the listed net.
        pins = pins_of_spare.get(name, {})
        for pin in sorted(inputs_of[row["cell"]]):
            if pin not in pins or pins[pin] == tie_net:
                sys.exit(f"FAIL used spare {name}: input {pin} on {pins.get(pin, 'no net')}")
        outputs = {pin: net for pin, net in pins.items() if pin in ("X", "Y", "Q", "GCLK", "DIODE")}
        if used[name] not in outputs.values():
            sys.exit(f"FAIL used spare {name}: output not on {used[name]}")
        continue
    untied = sorted(inputs_of[row["cell"]] - set(pins_of_spare.get(name, {})))
    if untied:
        sys.exit(f"FAIL spare {name}: input {untied[0]} is on no net")
    pins = pins_of_spare.get(name, {})
    for pin, net in sorted(pins.items()):
        if row["cell"].endswith("__conb_1"):
            if gated and pin == "HI" and net == high_net:
                continue
            if pin != "LO" or net != tie_net:
                sys.exit(f"FAIL tie cell {name}: pin {pin} on net {net}, expected LO alone on {tie_net}")
        elif gated and "lclkp" in row["cell"] and pin == "GATE":
            if net != high_net:
                sys.exit(f"FAIL spare gate {name}: enable on net {net}, not its group's high tie {high_net}")
        elif gated and "lclkp" in row["cell"] and pin == "CLK":
            if net in (tie_net, clock_net):
                sys.exit(f"FAIL spare gate {name}: clock input on {net}, not on the register tree")
        elif gated and "lclkp" in row["cell"] and pin == "GCLK":
            if net != clock_net:
                sys.exit(f"FAIL spare gate {name}: output on net {net}, not its group's clock net {clock_net}")
        elif gated and "sdfxtp" in row["cell"] and pin == "CLK":
            if net != clock_net:
                sys.exit(f"FAIL spare {name}: input CLK on net {net}, not its tie net or its group's clock net {clock_net}")
        elif pin in ("X", "Y", "Q", "Q_N", "GCLK"):
            sys.exit(f"FAIL spare {name}: output {pin} drives net {net}")
        elif net != tie_net:
            sys.exit(f"FAIL spare {name}: input {pin} on net {net}, not its tie net {tie_net}")
    if not pins:
        sys.exit(f"FAIL spare {name} has no pin on a net")

groups = {(row["region"], row["group"]) for row in rows}
print(f"spare table: {len(rows)} cells in {len(groups)} groups and stations, each at its place in {def_path}, "
      f"{len(used)} used and connected, every other input tied")
