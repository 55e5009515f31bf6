foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(STAGE_DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/met5" visible true

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# Offscreen, the first save of a session fails (GUI-0078) and the second one draws.
save_image -area $area -width 2400 $::env(STAGE_IMAGE)
gui::fit
save_image -area $area -width 2400 $::env(STAGE_IMAGE)

# CONGESTION
# The estimate by wire bounding boxes (RUDY), since placement has no routing yet.
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY rebuild
save_image -area $area -width 2400 $::env(CONGESTION_IMAGE)
gui::dump_heatmap RUDY $::env(CONGESTION_REPORT).csv

# Bins over the macros read full, so they are left out of the figures.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $dbu} }]
}
set values {}
set table [open $::env(CONGESTION_REPORT).csv]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set covered 0
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} { set covered 1 }
  }
  if {!$covered} { lappend values $value }
}
close $table
set values [lsort -real -decreasing $values]
set count [llength $values]
set over 0
foreach value $values { if {$value > 100.0} { incr over } }
set report [open $::env(CONGESTION_REPORT) w]
puts $report [format "RUDY bins off macros %d" $count]
puts $report [format "highest (%%)          %.1f" [lindex $values 0]]
puts $report [format "top 1%% from (%%)      %.1f" [lindex $values [expr {$count / 100}]]]
puts $report [format "bins over 100%%       %d" $over]
close $report
exit
