# LIBRARIES AND LAYOUT
foreach lib [concat $::env(SLOW_LIB_FILES) [lindex $::env(FAST_LIB_FILES) 0]] { read_liberty $lib }
read_db $::env(METAL_OUTPUT)
set block [ord::get_db_block]
source $::env(WPE_ROOT)/flow/eco_timing.tcl
report_scenes "after metal ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes func_slow -fields {slew cap fanout}
report_checks -path_delay min -scenes func_fast

# NEW PATHS
foreach pin {u_fill_parser.rb_data_q\[0\]$_DFFE_PP_/D u_fill_parser.rb_data_q\[5\]$_DFFE_PP_/D} {
  report_checks -path_delay max -scenes func_slow -to [get_pins $pin] -format end
  report_checks -path_delay min -scenes func_fast -to [get_pins $pin] -format end
}
foreach inst [$block getInsts] {
  if {![string match spare_*sdfxtp* [$inst getName]] || [[[$inst findITerm CLK] getNet] getName] eq ""} continue
  if {[string match spare_*_tie_lo [[[$inst findITerm CLK] getNet] getName]]} continue
  report_checks -path_delay max -scenes func_slow -to [get_pins [$inst getName]/D]
  report_checks -path_delay min -scenes func_fast -to [get_pins [$inst getName]/D] -format end
}
