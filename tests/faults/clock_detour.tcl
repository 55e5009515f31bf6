# Puts a chain of delay cells between one clock pin and its net: the first clk_q register by name (a flop
# behind a u_q_cell gate) for DETOUR_SINK=clk_q, or the first SRAM clock pin for DETOUR_SINK=sram.
read_db $::env(DETOUR_IN)
set block [ord::get_db_block]

proc clock_driver {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

set clock_pin NULL
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  switch $::env(DETOUR_SINK) {
    clk_q {
      if {[$master findMTerm SCD] eq "NULL"} continue
      set driver [clock_driver $inst]
      if {$driver eq "NULL" || ![string match *u_q_cell* [$driver getName]]} continue
      set clock_pin [$inst findITerm CLK]
    }
    sram {
      if {![string match sky130_sram_* [$master getName]]} continue
      set clock_pin [$inst findITerm clk0]
    }
    default { error "unknown detour sink $::env(DETOUR_SINK)" }
  }
  break
}
if {$clock_pin eq "NULL"} { error "no $::env(DETOUR_SINK) clock pin found" }

set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
set chosen [$clock_pin getInst]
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
puts $record [string map {\\ ""} "[$chosen getName]/[[$clock_pin getMTerm] getName]"]
close $record
