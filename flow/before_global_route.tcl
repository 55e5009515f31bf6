# LAYER RESERVE
# The buses between the banks and the link table cross the channels between the SRAMs, where cells and
# pins are few. The upper layers, which carry that traffic, keep a smaller reserve for pin access.
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# SRAM ANTENNA AREAS
# The SRAM LEF states no gate area, so nets into the macros would pass the antenna check here and fail
# it in the GDS. Each input pin gets the area that the layout's LEF copy states.
set marked 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm hasDefaultAntennaModel] && [llength [[$mterm getDefaultAntennaModel] getGateArea]]} continue
      [$mterm createDefaultAntennaModel] addGateAreaEntry $::env(SRAM_ANTENNA_GATE_AREA)
      incr marked
    }
  }
}
puts "SRAM input pins given a gate area: $marked"

# conb_1 beside some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
