read_db $::env(STAGE_ODB)
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(STAGE_NETLIST)
