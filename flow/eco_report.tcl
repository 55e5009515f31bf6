# LIBRARIES AND LAYOUT
foreach lib [concat $::env(SLOW_LIB_FILES) [lindex $::env(FAST_LIB_FILES) 0]] { read_liberty $lib }
read_db $::env(ECO_OUTPUT)
set block [ord::get_db_block]
source $::env(WPE_ROOT)/flow/eco_timing.tcl
report_scenes "after ECO"
source $::env(ECO_PATCH)
set registers [lmap register $eco_registers { $block findInst [lindex $register 0] }]
set standing [dict create]
set names [open $::env(ECO_DIR)/standing.txt]
while {[gets $names name] >= 0} { dict set standing $name 1 }
close $names
proc is_new {inst} { return [expr {![dict exists $::standing [$inst getName]]}] }


# NEW CELLS
foreach inst [$block getInsts] {
  if {![is_new $inst] || [regexp {__fill_} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  puts [format "ECO cell %-48s %-28s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# NEW PATHS
foreach scene {func_slow func_fast shift_fast} {
  set side [expr {$scene eq "func_slow" ? "max" : "min"}]
  foreach inst $registers {
    report_checks -path_delay $side -scenes $scene -from [get_cells [$inst getName]] -format end
    report_checks -path_delay $side -scenes $scene -to [get_pins [$inst getName]/D] -format end
  }
}
foreach name {u_output_stage.underrun$_DFFE_PP_ u_output_stage.trigger_early$_DFFE_PP_} {
  report_checks -path_delay max -scenes func_slow -to [get_pins $name/D]
}
