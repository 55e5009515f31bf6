include = ["signoff/wpe.limits.toml", "signoff/wpe_sources.toml", "signoff/wpe_block.toml"]
design = "build/eco3/design.json"

# The metal-only ECO's layout on the spare cells, and the resynthesized revision 3 RTL, which
# equivalence compares it with.
[files]
synth = "build/eco3/results/1_synth.v"
def = "build/metal/results/6_final.def"
gds = "build/metal/results/6_final.gds"

# FROZEN
# Release 1.5's spare layout, as the spare stage rebuilds it. Only spare and tie-cell pins are
# reconnected, so every cell stays in its place, fill included, and the grid's via4 and met5 are held.
[frozen]
start = "build/spare/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["via4", "met5"]
reason = "a metal-only fix on the spare cells changes met1 to met4 and their cuts and nothing below them; the used spare flops are listed"
except = [
  # the spare flops that the stage gives the new registers, which become sinks of ungated clk_smp leaves:
  # status_clear[2] and trigger_missed, both in the fill parser's band
  "spare_fill_parser_5_sdfxtp_1_0", "spare_link_table_1_sdfxtp_1_0",
]

# OWN TARGETS
# From the plan's section on the metal-only ECO: no cell added, removed, resized or moved, and at most
# 150 nets rerouted (about 50 nets routed anew and 45 that the router may move over new pins).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

# BAD INPUT
# The revision 3 bench on revision 2's RTL: registers fails on the ID, trigger and trigger_missed on
# STATUS bit 5.
[[fault]]
name = "revision2_rtl"
build = "cp build/eco/src/rtl/wpe.sv build/eco/src/rtl/wpe_fill_parser.sv build/eco/src/rtl/wpe_output_stage.sv build/eco3/src/rtl/"
fails = "bench"

# Mutations of revision 3's RTL in its copy, each caught by the bench's trigger_missed run.
[[fault]]
name = "eco3_clear_wins"
build = "patch -p1 -s -i tests/faults/eco3_clear_wins.patch build/eco3/src/rtl/wpe_output_stage.sv"
fails = "bench"

[[fault]]
name = "eco3_early_sets_missed"
build = "patch -p1 -s -i tests/faults/eco3_early_sets_missed.patch build/eco3/src/rtl/wpe_output_stage.sv"
fails = "bench"

[[fault]]
name = "eco3_missed_idle"
build = "patch -p1 -s -i tests/faults/eco3_missed_idle.patch build/eco3/src/rtl/wpe_output_stage.sv"
fails = "bench"

[[fault]]
name = "eco3_missed_word_valid"
build = "patch -p1 -s -i tests/faults/eco3_missed_word_valid.patch build/eco3/src/rtl/wpe_output_stage.sv"
fails = "bench"

[[fault]]
name = "eco3_soft_reset_kept"
build = "patch -p1 -s -i tests/faults/eco3_soft_reset_kept.patch build/eco3/src/rtl/wpe_output_stage.sv"
fails = "bench"

[[fault]]
name = "eco3_readback_bit4"
build = "patch -p1 -s -i tests/faults/eco3_readback_bit4.patch build/eco3/src/rtl/wpe_fill_parser.sv"
fails = "bench"

[[fault]]
name = "eco3_clear_bit4"
build = "patch -p1 -s -i tests/faults/eco3_clear_bit4.patch build/eco3/src/rtl/wpe_fill_parser.sv"
fails = "bench"

[[fault]]
name = "eco3_clear_held"
build = "patch -p1 -s -i tests/faults/eco3_clear_held.patch build/eco3/src/rtl/wpe_fill_parser.sv"
fails = "bench"

[[fault]]
name = "eco3_old_id"
build = "patch -p1 -s -i tests/faults/eco3_old_id.patch build/eco3/src/rtl/wpe_fill_parser.sv"
fails = "bench"
