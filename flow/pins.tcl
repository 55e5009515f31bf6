set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  lsort -dictionary -unique $names
}

# Spreads the ports evenly from start to end along one edge; x is the position for a south edge, y for the others.
proc spread {names edge start end} {
  set count [llength $names]
  set step [expr {($end - $start) / max($count, 1)}]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set layer [expr {$edge eq "south" ? $::env(PIN_LAYER_VER) : $::env(PIN_LAYER_HOR)}]
  set along [expr {$start + $step / 2}]
  foreach name $names {
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}

# WEST: fill, readback and trigger, next to the memory controller
spread [ports_like {fill_* rb_* trig_in}] west [expr {$die_height / 3}] [expr {2 * $die_height / 3}]

# EAST: sample port, next to the DAC interface
spread [ports_like {smp_*}] east [expr {$die_height / 3}] [expr {2 * $die_height / 3}]

# SOUTH: clock and reset at the midpoint, scan inputs west of them and scan outputs east
set middle [expr {$die_width / 2}]
place_pin -pin_name clk_smp -layer $::env(PIN_LAYER_VER) -location [list [expr {$middle - 2.76}] 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer $::env(PIN_LAYER_VER) -location [list [expr {$middle + 2.76}] 0] -force_to_die_boundary
spread [ports_like {scan_clk scan_mode scan_en scan_in*}] south [expr {$die_width / 3}] [expr {$middle - 20}]
spread [ports_like {scan_out*}] south [expr {$middle + 20}] [expr {2 * $die_width / 3}]

# Every port must have been named by a group above.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the edge"
  }
}
