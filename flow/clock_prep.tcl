set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# SHIFT PATHS
# scan_en is left free from here on, so that hold repair sees the shift paths too.
unset_case_analysis [get_ports scan_en]

# HUB AT THE CENTRE
# Global placement pulls the hub's clock-source cells towards their loads. They go back to the centre,
# where the trunk ends and the domain trees start. The hub's other registers stay beside their logic.
set sources {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset\.(div_(reset|h|q)\$|u_mux_|u_delay_smp)} [$inst getName]]} { lappend sources $inst }
}
set step [expr {round(8 * $dbu)}]
set index 0
foreach inst $sources {
  $inst setLocation [expr {$centre_x + (($index % 3) - 1) * $step}] [expr {$centre_y + (($index / 3) - 1) * $step / 2}]
  $inst setPlacementStatus PLACED
  incr index
}
puts "Hub: [llength $sources] clock-source cells moved to the centre"

# DELAY CELL
# Timing-driven global placement removes buffers, the hub's delay cell among them. It is put back
# ahead of the clk_smp mux, so that the three roots leave the hub aligned.
set smp_mux [get_pins u_clock_reset.u_mux_smp.u_cell/A0]
if {[$block findInst u_clock_reset.u_delay_smp] eq "NULL"} {
  set delay [insert_buffer -buffer_cell $::env(HUB_DELAY_CELL) -load_pins $smp_mux \
    -buffer_name u_clock_reset.u_delay_smp -net_name u_clock_reset.clk_smp_delayed \
    -location [list [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]]
  puts "Hub delay cell restored: [get_full_name $delay]"
}
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset\.(u_mux_|u_delay_smp)} [$inst getName]]} { $inst setDoNotTouch 1 }
}

# DIVIDER OUTPUTS
# Each divider register drives its mux alone. Its other loads, the hub's phase logic, go behind a
# buffer, so that their wire does not slow the clock edge.
foreach divider {div_h div_q} {
  set mux_pin [get_pins u_clock_reset.u_mux_[string index $divider end].u_cell/A0]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $mux_pin] -filter "direction == input"] {
    if {[get_full_name $pin] ne [get_full_name $mux_pin]} { lappend loads $pin }
  }
  if {[llength $loads]} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $loads -buffer_name ${divider}_load \
      -net_name ${divider}_load -location [list [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
  }
}

# TRUNK
# One buffer beside the clk_smp port drives the wire up to the hub, on a rule of double width and
# spacing. A second buffer on the way up, at the given share of the distance, drives the rest of it,
# so that the edges at the dividers stay sharp without a stage at the hub itself.
set port [$block findBTerm clk_smp]
set port_box [$port getBBox]
set trunk_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
set trunk_y [expr {double([$core yMin]) / $dbu + 3.0}]
set trunk [insert_buffer -buffer_cell $::env(TRUNK_BUFFER) -net clk_smp \
  -buffer_name clock_trunk -net_name clock_trunk -location [list $trunk_x $trunk_y]]
set trunk_inst [$block findInst [get_full_name $trunk]]
set trunk_net [[$trunk_inst findITerm X] getNet]
set trunk_cells [list $trunk_inst]
if {$::env(HUB_BUFFER) ne ""} {
  set hub_y [expr {$trunk_y + (double($centre_y) / $dbu - 6.0 - $trunk_y) * $::env(HUB_BUFFER_POSITION)}]
  set hub [insert_buffer -buffer_cell $::env(HUB_BUFFER) -net [$trunk_net getName] -buffer_name clock_hub \
    -net_name clock_hub -location [list [expr {double($centre_x) / $dbu}] $hub_y]]
  lappend trunk_cells [$block findInst [get_full_name $hub]]
}
create_ndr -name clock_trunk -width *2 -spacing *2
assign_ndr -ndr clock_trunk -net [$trunk_net getName]

# The tree builder would delay the dividers to the registers' latency. The trunk stays as built, so
# that the clock-source registers take the clock first.
foreach inst $trunk_cells {
  $inst setDoNotTouch 1
  [[$inst findITerm X] getNet] setDoNotTouch 1
}
[$port getNet] setDoNotTouch 1
puts "Trunk: [lmap inst $trunk_cells {$inst getName}] from $trunk_x $trunk_y to the hub"

# UPPER TREE
if {$::env(CLOCK_TREE_ROOTS) ne ""} { source $::env(WPE_ROOT)/flow/clock_tree.tcl }

# conb_1 beside some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

