# LIBRARIES AND LAYOUT
foreach lib [concat $::env(SLOW_LIB_FILES) [lindex $::env(FAST_LIB_FILES) 0]] { read_liberty $lib }
read_db $::env(ECO_EDITED)
set block [ord::get_db_block]
source $::env(WPE_ROOT)/flow/eco_timing.tcl
report_scenes "routed ECO"

# STANDING CELLS
set standing [dict create]
set names [open $::env(ECO_DIR)/standing.txt]
while {[gets $names name] >= 0} { dict set standing $name PLACED }
close $names
foreach inst [$block getInsts] {
  if {[dict exists $standing [$inst getName]]} { dict set standing [$inst getName] [$inst getPlacementStatus] }
}
source $::env(ECO_PATCH)
set registers [lmap register $eco_registers { $block findInst [lindex $register 0] }]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

proc is_new {inst} { return [expr {![dict exists $::standing [$inst getName]]}] }
proc cone_sources {inst seen} {
  set sources {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {[lsearch -exact $seen [$source getName]] >= 0} continue
      lappend seen [$source getName]
      if {[is_new $source]} { lappend sources {*}[cone_sources $source $seen] } else { lappend sources $source }
    }
  }
  return $sources
}

proc lock_standing {status} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::standing $name] && [dict get $::standing $name] eq "PLACED"} { $inst setPlacementStatus $status }
  }
}

proc reroute_changed {snapshot placed} {
  set rerouted 0
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![dict exists $snapshot $name] || [$net getWire] eq "NULL"} continue
    set touched [expr {[dict get $snapshot $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] { if {![dict exists $placed [[$iterm getInst] getName]]} { set touched 1 } }
    if {$touched} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  return $rerouted
}

# REPAIR ON EXTRACTED WIRES
# The new wires are known once routed. The nets that reach a new cell, the new nets and the standing
# nets that gained a load, are repaired for slew, capacitance, setup and hold on extracted parasitics,
# while every standing cell and every other net is held. What repair adds is routed in place.
set routed [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { dict set routed [$net getName] [net_pins $net] }
}
set placed [dict create]
foreach inst [$block getInsts] { dict set placed [$inst getName] [$inst getPlacementStatus] }
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {![is_new $inst] && ![$inst isDoNotTouch]} { $inst setDoNotTouch 1; lappend held $inst }
}
foreach net [$block getNets] {
  set own 0
  foreach iterm [$net getITerms] { if {[is_new [$iterm getInst]]} { set own 1; break } }
  if {!$own && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1; lappend held $net }
}
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_ARGS)
foreach object $held { $object setDoNotTouch 0 }
lock_standing LOCKED
detailed_placement
lock_standing PLACED
reroute_changed $routed $placed
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} { incr unrouted }
}
puts "ECO repair: $unrouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1

# ANTENNAS
# The released wires were repaired already, so diodes go only where the new wires need them, and those
# nets are routed again.
if {[check_antennas]} {
  global_route -start_incremental
  repair_antennas -ratio_margin 30
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
  if {[check_antennas]} { error "antenna violations left after repair" }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
set new_cells 0
foreach inst [$block getInsts] {
  if {[is_new $inst] && ![regexp {__fill_} [[$inst getMaster] getName]]} { incr new_cells }
}
puts "ECO cells: $new_cells added"
write_db $::env(ECO_OUTPUT)
