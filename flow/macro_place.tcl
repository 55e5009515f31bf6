set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]

# Macros by master, in name order, so that bank b is the b-th name.
set banks {}
set links {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(BANK_MASTER)} { lappend banks [$inst getName] }
  if {$master eq $::env(LINK_MASTER)} { lappend links [$inst getName] }
}
set banks [lsort -dictionary $banks]
set links [lsort -dictionary $links]
if {[llength $banks] != 8 || [llength $links] != 2} {
  error "expected 8 banks and 2 link-table SRAMs, found [llength $banks] and [llength $links]"
}

set bank_master [[ord::get_db] findMaster $::env(BANK_MASTER)]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set link_master [[ord::get_db] findMaster $::env(LINK_MASTER)]
set link_width [expr {double([$link_master getWidth]) / $dbu}]
set link_height [expr {double([$link_master getHeight]) / $dbu}]

# GRIDS
# x goes on every second site, so that the macro's met4 pins keep the track phase.
# The top edge goes 0.8 um above a multiple of 6.9 um, where the read-data pins routed cleanly.
proc snap_x {x} {
  expr {0.92 * round($x / 0.92)}
}

proc snap_top {top} {
  set grid $::env(MACRO_TOP_GRID)
  set offset $::env(MACRO_TOP_OFFSET)
  expr {$grid * round(($top - $offset) / $grid) + $offset}
}

set placed {}
proc place_r0 {name x top height} {
  upvar placed placed
  set y [format %.3f [expr {$top - $height}]]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
  lappend placed [list $name $x $y]
}

# BANKS
# Two columns of four around the centre, bank 0 at the top of the west column.
set column_x [list \
  [snap_x [expr {$centre_x - $::env(BANK_COLUMN_CHANNEL) / 2.0 - $bank_width}]] \
  [snap_x [expr {$centre_x + $::env(BANK_COLUMN_CHANNEL) / 2.0}]]]
# Each row is snapped from the one above, so that every channel stays within half a grid step of its
# nominal width.
set column_height [expr {4 * $bank_height + 3 * $::env(BANK_ROW_CHANNEL)}]
set bank_tops [list [snap_top [expr {$centre_y + $column_height / 2.0}]]]
foreach row {1 2 3} {
  lappend bank_tops [snap_top [expr {[lindex $bank_tops end] - $bank_height - $::env(BANK_ROW_CHANNEL)}]]
}
foreach name $banks index {0 1 2 3 4 5 6 7} {
  place_r0 $name [lindex $column_x [expr {$index / 4}]] [lindex $bank_tops [expr {$index % 4}]] $bank_height
}

# LINK TABLE
# West of the west column, stacked at mid height.
set link_x [snap_x [expr {[lindex $column_x 0] - $::env(LINK_TO_BANK_CHANNEL) - $link_width}]]
set link_stack [expr {2 * $link_height + $::env(LINK_CHANNEL)}]
set link_tops [list \
  [snap_top [expr {$centre_y + $link_stack / 2.0}]] \
  [snap_top [expr {$centre_y + $link_stack / 2.0 - $link_height - $::env(LINK_CHANNEL)}]]]
foreach name $links top $link_tops {
  place_r0 $name $link_x $top $link_height
}

# CHANNEL BLOCKAGES
# The placer fills the channels between stacked SRAMs with logic, which then blocks the routes out of
# their mouths. Soft blockages keep them for buffers only.
proc soft_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

foreach x $column_x {
  foreach upper [lrange $bank_tops 0 2] lower [lrange $bank_tops 1 3] {
    soft_blockage $x $lower [expr {$x + $bank_width}] [expr {$upper - $bank_height}]
  }
}
soft_blockage $link_x [lindex $link_tops 1] [expr {$link_x + $link_width}] [expr {[lindex $link_tops 0] - $link_height}]

# REPORT
set report [open $::env(REPORTS_DIR)/macro_place.rpt w]
foreach entry $placed {
  lassign $entry name x y
  puts $report [format "%-60s %10.3f %10.3f R0" $name $x $y]
}
foreach upper [lrange $bank_tops 0 2] lower [lrange $bank_tops 1 3] {
  puts $report [format "bank row channel %.2f um" [expr {$upper - $bank_height - $lower}]]
}
puts $report [format "bank column channel %.2f um" [expr {[lindex $column_x 1] - [lindex $column_x 0] - $bank_width}]]
puts $report [format "link to bank channel %.2f um" [expr {[lindex $column_x 0] - $link_x - $link_width}]]
close $report
