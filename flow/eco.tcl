# LIBRARIES AND LAYOUT
foreach lib [concat $::env(SLOW_LIB_FILES) [lindex $::env(FAST_LIB_FILES) 0]] { read_liberty $lib }
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# PARASITICS
# Extracted for each corner with the kit's rules and via resistances, as the sign-off reads them.
foreach {layer ohms} $::env(ECO_VIA_OHMS) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
proc extract_corner {name rules} {
  define_process_corner -ext_model_index 0 $name
  extract_parasitics -ext_model_file $rules
  write_spef $::env(ECO_DIR)/$name.spef
  read_spef -name $name $::env(ECO_DIR)/$name.spef
}
file mkdir $::env(ECO_DIR)
extract_corner slow $::env(ECO_SLOW_RULES)
extract_corner fast $::env(ECO_FAST_RULES)

# MODES AND SCENES
set ::clock_tree_built 1
foreach mode {func shift} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef slow
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef fast
}
foreach mode {func shift} {
  read_sdc -mode $mode $::env(WPE_ROOT)/constraints/wpe_$mode.sdc
}

proc report_scenes {label} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1]
      set slacks [lmap path $paths { get_property $path slack }]
      set slack [expr {[llength $slacks] ? [format %.4f [tcl::mathfunc::min {*}$slacks]] : "none"}]
      puts "$label, $scene, worst $side slack: $slack"
    }
  }
}
report_scenes "before ECO"

# HOLD REPAIR
# The flow's own repairs see the functional mode alone, so shift paths between the trees can be left a
# few picoseconds short at the fast corner. Cells that stand now are locked while the new ones are
# legalized.
remove_fillers
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend standing $inst }
}
global_route -start_incremental

# SCAN ENABLE PORT
# The shift mode times scan_en from its port, which must meet a buffer before any logic. Placement's
# repair left one scan flop on the port net itself, so a buffer beside the pin takes every load of it.
set port [$block findBTerm scan_en]
set loads {}
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isInputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
}
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_place [list [expr {[$pin_box xMin] / 1000.0}] [expr {[$pin_box yMax] / 1000.0 + 5.0}]]
insert_buffer -buffer_cell $::env(SCAN_ENABLE_BUFFER) -load_pins [get_pins $loads] -buffer_name scan_enable_port -net_name scan_enable_port -location $pin_place

# SLEW REPAIR
# Once extracted, a long signal net behind a small driver or an antenna diode can end over the Liberty
# slew limit at ss. The electrical repair buffers those nets in the same round, ahead of hold repair.
repair_design
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_ARGS)
foreach inst $standing { if {![catch {$inst getName}]} { $inst setPlacementStatus LOCKED } }
detailed_placement
foreach inst $standing { if {![catch {$inst getName}]} { $inst setPlacementStatus PLACED } }
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
write_db $::env(ECO_OUTPUT)
extract_corner slow $::env(ECO_SLOW_RULES)
extract_corner fast $::env(ECO_FAST_RULES)
report_scenes "after ECO"
