# Hooks are sourced inside a proc, so the procs here take nothing from the script's variables.
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} { return $master }
  }
  error "master $name not found"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AND MACRO AREA
# Flip-flops are counted at their scan twin's area, since the swap follows right after the floorplan.
# The few hub registers that stay plain are counted as scan flops too.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set area [master_area $master]
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9])$} [$master getName] -> base]} {
    set twin [find_master sky130_fd_sc_hd__s$base]
    set scan_growth [expr {$scan_growth + [master_area $twin] - $area}]
    set area [master_area $twin]
  }
  set cell_area [expr {$cell_area + $area}]
}

# TAP SHARE
# tapcell puts one tap every two distances in a row, alternating between rows.
set tap [find_master $::env(TAP_CELL_NAME)]
set tap_share [expr {double([$tap getWidth]) / $dbu / (2.0 * $::env(TAP_DISTANCE))}]

# OUTLINE
# The outline was fixed at RTL freeze, from 45% starting utilization of the frozen RTL's cells. It is
# read from the settings, and the utilization that today's netlist gives in it is reported.
lassign $::env(DIE_AREA) die_x die_y die_width die_height
lassign $::env(CORE_AREA) core_x core_y core_right core_top
set core_width [expr {$core_right - $core_x}]
set core_height [expr {$core_top - $core_y}]

set taps_area [expr {$tap_share * ($core_width * $core_height - $macro_area)}]
set utilization [expr {($cell_area + $macro_area + $taps_area) / ($core_width * $core_height)}]
set report [open $::env(REPORTS_DIR)/die_area.rpt w]
foreach {label value} [list \
    "cell area (um2, scan flops)" $cell_area \
    "scan swap growth (um2)" $scan_growth \
    "macro area (um2)" $macro_area \
    "tap area estimate (um2)" $taps_area \
    "core width (um)" $core_width \
    "core height (um)" $core_height \
    "die width (um)" $die_width \
    "die height (um)" $die_height \
    "utilization" $utilization] {
  puts [format "%-30s %12.3f" $label $value]
  puts $report [format "%-30s %12.3f" $label $value]
}
close $report
if {abs($utilization - $::env(FLOOR_UTILIZATION)) > 0.02} {
  error [format "starting utilization %.3f in the frozen outline, planned %.2f" $utilization $::env(FLOOR_UTILIZATION)]
}
