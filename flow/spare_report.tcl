# LIBRARIES AND LAYOUT
foreach lib [concat $::env(SLOW_LIB_FILES) [lindex $::env(FAST_LIB_FILES) 0]] { read_liberty $lib }
read_db $::env(SPARE_OUTPUT)
set block [ord::get_db_block]
source $::env(WPE_ROOT)/flow/eco_timing.tcl
report_scenes "after spares"

# SPARES
set count 0
set area 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {![$inst isDoNotTouch]} { error "spare [$inst getName] is not dont_touch" }
  incr count
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "spares: %d cells, %.1f um2" $count [expr {$area / double($dbu) / $dbu}]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
