# The central channel holds the hub, the sequencer and read control. The line buffer, which reads all
# eight banks, is drawn to it as well and takes the tracks that the read bus needs to cross it. The
# channel is therefore capped at a low cell density during global placement. The cap is lifted
# afterwards, since legalization refuses the taps under it.
set block [ord::get_db_block]
set right_edges {}
set left_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} continue
  set box [$inst getBBox]
  lappend right_edges [$box xMax]
  lappend left_edges [$box xMin]
}
set core [$block getCoreArea]
set channel_west [tcl::mathfunc::min {*}$right_edges]
set channel_east [tcl::mathfunc::max {*}$left_edges]
set cap [odb::dbBlockage_create $block $channel_west [$core yMin] $channel_east [$core yMax]]
$cap setMaxDensity $::env(CENTRAL_CHANNEL_DENSITY)
puts "Central channel capped at $::env(CENTRAL_CHANNEL_DENSITY)% from x [expr {$channel_west / [$block getDbUnitsPerMicron]}] to [expr {$channel_east / [$block getDbUnitsPerMicron]}] um"

# DOMAIN REGIONS
if {$::env(CLK_H_REGION_HEIGHT) ne ""} { source $::env(WPE_ROOT)/flow/domain_regions.tcl }
