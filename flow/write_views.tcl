# ABSTRACT
if {[info exists ::env(VIEW_LEF)]} {
  read_db $::env(VIEW_ODB)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

# TIMING MODEL AND PARASITICS OF ONE CORNER
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

foreach {layer ohms} $::env(VIEW_VIA_OHMS) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name wpe_$::env(VIEW_CORNER) -cell_name wpe $::env(VIEW_LIB)
