source $::env(WPE_ROOT)/flow/clock_root.tcl

# Puts a chain of delay cells between one clk_q register and its clock net, so that it is the latest
# sink of its domain by far.
read_db $::env(DETOUR_IN)
set block [ord::get_db_block]
set chosen NULL
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {[clock_root $inst] eq "q"} { set chosen $inst; break }
}
if {$chosen eq "NULL"} { error "no clk_q register found" }

set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
set clock_pin [$chosen findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$chosen getLocation] x y
for {set stage 0} {$stage < $::env(DETOUR_STAGES)} {incr stage} {
  set cell [odb::dbInst_create $block $delay_master "clock_detour_$stage"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_detour_$stage\_x"]
  [$cell findITerm X] connect $net
}
$clock_pin connect $net

# The delay cells sit on routed wires, which extraction refuses as shorts, so the signal wires are
# dropped and the report times the detour from placement.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
write_db $::env(DETOUR_OUT)

set record [open $::env(DETOUR_RECORD) w]
puts $record [string map {\\ ""} [$chosen getName]]
close $record
