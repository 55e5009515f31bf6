set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# LIBRARIES
# The slow corner comes first and sets the units. The SRAMs come last.
read_liberty $::env(SYNTH_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
set_dont_use $::env(DONT_USE_CELLS)

# DESIGN RULES
# Registers keep their names and polarity, so that the sign-off rtl check and the equivalence check
# can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)
link_design $::env(DESIGN_NAME)

# The hub's clock muxes, delay cell and dividers keep their form, since the trees are balanced around them.
# Clock gates stay too, also those whose enable is constant.
set_dont_touch [get_cells -hierarchical $::env(HUB_INSTANCE)]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ $::env(CLOCK_GATE_CELLS)" *]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out/stages
report_results
report_cell_usage
write_netlist $out/1_synth.v
write_register_record $out/registers.txt

# CELL COUNT AND AREA
set cells [get_cells -hierarchical *]
set cell_area 0.0
set macro_area 0.0
foreach cell $cells {
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
  } else {
    set cell_area [expr {$cell_area + [get_property $cell area]}]
  }
}
set report [open $::env(SYNTH_REPORT) w]
puts $report [format "%-24s %10d" "instances" [llength $cells]]
puts $report [format "%-24s %10d" "registers" [llength [all_registers -cells]]]
puts $report [format "%-24s %12.1f" "cell area (um2)" $cell_area]
puts $report [format "%-24s %12.1f" "macro area (um2)" $macro_area]
close $report
