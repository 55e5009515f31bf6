include = ["signoff/wpe.limits.toml", "signoff/wpe_sources.toml", "signoff/wpe_block.toml"]
design = "build/eco/design.json"

# The ECO's own layout and the resynthesized patched RTL, which equivalence compares it with.
[files]
synth = "build/eco/results/1_synth.v"
def = "build/eco/results/6_final.def"
gds = "build/eco/results/6_final.gds"

# FROZEN
# Release 1.3.1's routed layout, as the base flow rebuilds it from the frozen sources.
[frozen]
start = "build/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the released layout keeps its ports, pins, outline, placement and clock tree; the gates that it removes and the registers that it adds are listed"
except = [
  # old cones of underrun, trigger_early and rb_data_q[1:0] that drive nothing after the ECO, with
  # the repair buffers in front of them
  "_29245_", "_29246_", "_29247_", "_29257_", "_29258_", "_29259_", "_29261_", "_47209_", "_47210_",
  "_47211_", "_47212_", "_47213_", "load_slew7986", "rebuffer1418", "rebuffer1419", "rebuffer4052",
  "rebuffer6590", "rebuffer6591",
  # the two new registers, added sinks of the clk_smp leaf clock_tree_smp_leaf2776_out
  "u_fill_parser.status_clear[0]$_SDFF_PP0_", "u_fill_parser.status_clear[1]$_SDFF_PP0_",
]

# OWN TARGETS
# Goals on the frozen figures, from the plan's ECO section: no standing cell moved, at most twice the
# estimate of 40 added cells, and at most 300 nets rerouted.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "nets_rerouted"
max = 300

# BAD INPUT
# The patched bench on the unpatched RTL: registers fails on the ID and status_clear on the first clear.
[[fault]]
name = "unpatched_rtl"
build = "cp rtl/wpe.sv rtl/wpe_fill_parser.sv rtl/wpe_output_stage.sv build/eco/src/rtl/"
fails = "bench"

# Mutations of the ECO's own RTL in the patched copy, each caught by the patched bench's status_clear run.
[[fault]]
name = "eco_clear_wins"
build = "patch -p1 -s -i tests/faults/eco_clear_wins.patch build/eco/src/rtl/wpe_output_stage.sv"
fails = "bench"

[[fault]]
name = "eco_bits_swapped"
build = "patch -p1 -s -i tests/faults/eco_bits_swapped.patch build/eco/src/rtl/wpe_fill_parser.sv"
fails = "bench"

[[fault]]
name = "eco_address"
build = "patch -p1 -s -i tests/faults/eco_address.patch build/eco/src/rtl/wpe_fill_parser.sv"
fails = "bench"

[[fault]]
name = "eco_clear_held"
build = "patch -p1 -s -i tests/faults/eco_clear_held.patch build/eco/src/rtl/wpe_fill_parser.sv"
fails = "bench"

[[fault]]
name = "eco_early_bit"
build = "patch -p1 -s -i tests/faults/eco_early_bit.patch build/eco/src/rtl/wpe_output_stage.sv"
fails = "bench"

[[fault]]
name = "eco_old_id"
build = "patch -p1 -s -i tests/faults/eco_old_id.patch build/eco/src/rtl/wpe_fill_parser.sv"
fails = "bench"
