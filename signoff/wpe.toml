include = ["signoff/wpe.limits.toml", "signoff/wpe_sources.toml", "signoff/wpe_block.toml"]
design = "build/eco3/design.json"

# Release 1.6 from revision 3's sources (make eco3-sources), which equivalence compares it with.

[files]
synth = "build/flow/results/1_synth.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# BAD INPUTS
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

# Each repair of release 1.6 taken back in the copy: the bench's pass_end run stalls on the run that ends
# on the last byte, on the START after the padding lines and on the trigger after a visit, and its
# reset_pulse run sees a sample word after the short pulse.
[[fault]]
name = "run_end_stall"
build = "patch -p1 -s -d build/eco3/src -i ../../../tests/faults/run_end_stall.patch"
fails = "bench"

[[fault]]
name = "start_after_padding"
build = "patch -p1 -s -d build/eco3/src -i ../../../tests/faults/start_after_padding.patch"
fails = "bench"

[[fault]]
name = "reset_pulse_ports"
build = "patch -p1 -s -d build/eco3/src -i ../../../tests/faults/reset_pulse_ports.patch"
fails = "bench"

[[fault]]
name = "armed_falls"
build = "patch -p1 -s -d build/eco3/src -i ../../../tests/faults/armed_falls.patch"
fails = "bench"
