# Deliberate test bug: the clock pin of one standing register (TIED_REGISTER, a name without the synthesis
# suffix) moved from its leaf to a new tie cell's LO output, as a spare flop's is.
read_db $::env(TIED_IN)
set block [ord::get_db_block]

set register NULL
foreach inst [$block getInsts] {
  if {[string match "$::env(TIED_REGISTER)\$*" [$inst getName]]} { set register $inst }
}
if {$register eq "NULL"} { error "no register $::env(TIED_REGISTER)" }
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] fault_tie]
$tie setLocation {*}[$register getLocation]
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block fault_tie_lo]
[$tie findITerm LO] connect $low
set clock_pin [$register findITerm CLK]
[$clock_pin getNet] setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect $low

# As for the detour, the report times from placement.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
write_db $::env(TIED_OUT)
