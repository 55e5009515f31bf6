include = ["signoff/wpe.limits.toml", "signoff/wpe_sources.toml", "signoff/wpe_block.toml"]
design = "build/eco/design.json"

# The spare layout, whose function is release 1.4's: equivalence compares it with the resynthesized
# patched RTL.
[files]
synth = "build/eco/results/1_synth.v"
def = "build/spare/results/6_final.def"
gds = "build/spare/results/6_final.gds"

# FROZEN
# Release 1.4's routed layout, as the ECO stage rebuilds it.
[frozen]
start = "build/eco/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "spare cells go into free sites of release 1.4's layout, which keeps its ports, pins, outline, placement and clock tree; the spare flops are listed"
except = [
  # one spare scan flop in each group, its clock pin on the group's tie cell, so not a sink of any tree
  "spare_*_sdfxtp_1_0",
]

# OWN TARGETS
# From the plan's section on spare cells: nothing standing moved or removed, exactly the spare table's
# cells added, and at most 1,000 nets rerouted. The table has 892 rows; the sign-off's count leaves out
# diodes, as it does the antenna repair's, so the 73 spare diodes are not in its 819.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
min = 819
max = 819

[[goal]]
figure = "nets_rerouted"
max = 1000

# BAD INPUT
# A standing cell moved by one site breaks the placement. A spare flop hung on a clock leaf is the spare
# table check's bad input (make fault-spare-table), since the frozen clock tree lists the spare flops.
[[fault]]
name = "standing_cell_moved"
build = "python3 tests/faults/standing_cell_moved.py build/spare/results/6_final.def"
fails = "frozen"
