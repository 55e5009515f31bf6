# Moves the clock pin of one hub register (TRUNK_REGISTER, a name without the synthesis suffix) from its
# leaf of the register tree to the divider's clock net on the trunk.
read_db $::env(TRUNK_IN)
set block [ord::get_db_block]

set register NULL
set divider NULL
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "$::env(TRUNK_REGISTER)\$*" $name]} { set register $inst }
  if {[string match {u_clock_reset.div_q$*} $name]} { set divider $inst }
}
if {$register eq "NULL"} { error "no register $::env(TRUNK_REGISTER)" }
if {$divider eq "NULL"} { error "no divider register" }

# The trunk nets are kept from the repair, so the mark is lifted for the connection.
set clock_pin [$register findITerm CLK]
set trunk_net [[$divider findITerm CLK] getNet]
$clock_pin disconnect
$trunk_net setDoNotTouch 0
$clock_pin connect $trunk_net
$trunk_net setDoNotTouch 1

# As for the detour, routed wires would be shorts after the change, so the report times from placement.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
write_db $::env(TRUNK_OUT)

