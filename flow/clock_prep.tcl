set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# WIRE MODEL
# The upper tree and the SRAM branch are routed on met3 and met4, so clock estimates take those layers.
set_wire_rc -clock -layers {met3 met4}

# SHIFT PATHS
# scan_en is left free from here on, so that hold repair sees the shift paths too.
unset_case_analysis [get_ports scan_en]

# HUB AT THE CENTRE
# Global placement pulls the hub's clock cells towards their loads. They go back to the centre, where
# the trunk ends and the register tree and the SRAM branch start. The hub's registers, the phase and
# reset-capture registers among them, stay beside their logic on leaves of the register tree.
set sources {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset\.(div_q\$|u_mux_|u_gate_scan_sram)} [$inst getName]]} { lappend sources $inst }
}
set step [expr {round(8 * $dbu)}]
set index 0
foreach inst $sources {
  $inst setLocation [expr {$centre_x + (($index % 3) - 1) * $step}] [expr {$centre_y + (($index / 3) - 1) * $step / 2}]
  $inst setPlacementStatus PLACED
  incr index
}
puts "Hub: [llength $sources] clock-source cells moved to the centre"

foreach inst $sources {
  if {[string match u_clock_reset.u_mux_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# DIVIDER OUTPUT
# The divider register, in the given size, drives its mux alone, on a net of its own. Its other loads, the divider's own
# feedback and the hub's phase logic, go behind a buffer, so that their wire does not slow the clock
# edge. A repair buffer that placement put between register and mux is taken out of the way too.
set divider NULL
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset\.div_q\$} [$inst getName]]} { set divider $inst }
}
if {$divider eq "NULL"} { error "no clk_q divider register" }
set mux [$block findInst u_clock_reset.u_mux_q.u_cell]
$mux setDoNotTouch 0
$divider setDoNotTouch 0
$divider swapMaster [[ord::get_db] findMaster $::env(HUB_DIVIDER_CELL)]
set output [$divider findITerm Q]
set loads_net [$output getNet]
set mux_input [$mux findITerm A0]
set old_mux_net [$mux_input getNet]
$mux_input disconnect
$output disconnect
set clock_net [odb::dbNet_create $block u_clock_reset.div_q_clock]
$output connect $clock_net
$mux_input connect $clock_net
set load_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] div_q_load]
[$load_buffer findITerm A] connect $clock_net
[$load_buffer findITerm X] connect $loads_net
$load_buffer setLocation $centre_x $centre_y
$load_buffer setPlacementStatus PLACED
if {$old_mux_net ne $loads_net && [llength [$old_mux_net getITerms]] == 1} {
  set repair [[lindex [$old_mux_net getITerms] 0] getInst]
  puts "Repair cell [$repair getName] ([[$repair getMaster] getName]) between divider and mux removed"
  foreach iterm [$repair getITerms] { $iterm disconnect }
  odb::dbInst_destroy $repair
  odb::dbNet_destroy $old_mux_net
}
$mux setDoNotTouch 1

# TRUNK
# One buffer beside the clk_smp port drives the wire up to the hub, on a rule of double width and
# spacing. A second buffer on the way up, at the given share of the distance, can drive the rest of it.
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

# A buffer at the hub drives the divider alone, so that its clock pin sees a sharp edge while the
# trunk's long wire drives nothing else but the root mux.
if {$::env(SOURCE_BUFFER) ne ""} {
  set source_pins [list [get_pins [$divider getName]/CLK]]
  set source_buffer [insert_buffer -buffer_cell $::env(SOURCE_BUFFER) -load_pins $source_pins \
    -buffer_name clock_sources -net_name clock_sources \
    -location [list [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu - 8.0}]]]
  lappend trunk_cells [$block findInst [get_full_name $source_buffer]]
}
create_ndr -name clock_trunk -width *2 -spacing *2
assign_ndr -ndr clock_trunk -net [$trunk_net getName]

# The tree builder would delay the divider to the registers' latency. The trunk stays as built, so
# that the clock-source registers take the clock first.
foreach inst $trunk_cells {
  $inst setDoNotTouch 1
  [[$inst findITerm X] getNet] setDoNotTouch 1
}
[$port getNet] setDoNotTouch 1
puts "Trunk: [lmap inst $trunk_cells {$inst getName}] from $trunk_x $trunk_y to the hub"

# UPPER TREE
# A derivative's spare clock gates hang on the register root and join the tree, and the gate copies join
# the leaf nets of its planned scan_en tree, so their dont_touch is lifted while the tree is built.
set held {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} { lappend held $inst }
}
foreach net [$block getNets] {
  if {[string match scan_enable_* [$net getName]] && [$net isDoNotTouch]} { lappend held $net }
}
foreach item $held { $item setDoNotTouch 0 }
if {$::env(CLOCK_TREE_ROOTS) ne ""} { source $::env(WPE_ROOT)/flow/clock_tree.tcl }
if {[info exists ::env(SCAN_ENABLE_TREE)] && $::env(SCAN_ENABLE_TREE) ne ""} { source $::env(WPE_ROOT)/flow/scan_enable_copies.tcl }
foreach item $held { $item setDoNotTouch 1 }

# conb_1 beside some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

