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

# CORE
# Utilization counts cells, taps and macros over the core. Taps cover the core outside the macros.
set utilization $::env(FLOOR_UTILIZATION)
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]

set site [$tap getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$site_width * round(sqrt($core_area * $::env(FLOOR_ASPECT)) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]

# DIE
set margin_x [expr {$site_width * round($::env(FLOOR_MARGIN) / $site_width)}]
set margin_y [expr {$row_height * round($::env(FLOOR_MARGIN) / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set taps_area [expr {$tap_share * ($core_width * $core_height - $macro_area)}]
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
    "utilization" [expr {($cell_area + $macro_area + $taps_area) / ($core_width * $core_height)}]] {
  puts [format "%-30s %12.3f" $label $value]
  puts $report [format "%-30s %12.3f" $label $value]
}
close $report
