# PARASITICS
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
