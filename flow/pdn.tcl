# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met5 carries power only. Its straps run out to the west and east edges, where they are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(POWER_LAYER)
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer $::env(POWER_LAYER) -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers [list met4 $::env(POWER_LAYER)]

# MACRO GRID
# The met5 straps cross each SRAM and drop onto its met4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {^sky130_sram_.*} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram -layers [list met4 $::env(POWER_LAYER)]
