# ABSTRACT AND NETLISTS
if {[info exists ::env(VIEW_LEF)]} {
  read_db $::env(VIEW_ODB)
  write_verilog -include_pwr_gnd $::env(VIEW_POWER_NETLIST)

  # The plain netlist leaves out only the cells with supply pins alone (fill and taps). It keeps the
  # antenna diodes, whose pins the SPEF annotates.
  set supplies_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set supply [lmap term [$master getMTerms] { expr {[$term getSigType] in {POWER GROUND}} }]
      if {[llength $supply] && 0 ni $supply} { lappend supplies_only [$master getName] }
    }
  }
  write_verilog -remove_cells $supplies_only $::env(VIEW_NETLIST)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF).whole

  # OBSTRUCTIONS AND SYMMETRY
  # The writer blocks every layer in use over the whole die. The chip may route over the block on met5
  # between the supply straps, which are the only met5 shapes, so that layer and the wells keep no
  # obstruction. A mirror about the x axis keeps the west and east pins on their edges.
  set source [open $::env(VIEW_LEF).whole]
  set lines [split [read $source] \n]
  close $source
  set kept {}
  set inside 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
      set layer ""
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside} {
      regexp {^\s*LAYER\s+(\S+)} $line -> layer
      if {$layer ni {li1 met1 met2 met3 met4}} continue
    }
    lappend kept $line
    if {[regexp {^\s*SIZE\s} $line]} { lappend kept "  SYMMETRY X ;" }
  }
  set target [open $::env(VIEW_LEF) w]
  puts -nonewline $target [join $kept \n]
  close $target
  file delete $::env(VIEW_LEF).whole
  exit
}

# PARASITICS OF ONE CORNER
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_ODB)

if {![info exists ::env(VIEW_LIB)]} {
  foreach {layer ohms} $::env(VIEW_VIA_OHMS) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
  define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
  extract_parasitics -ext_model_file $::env(VIEW_RULES)
  write_spef $::env(VIEW_SPEF)
  exit
}
read_spef $::env(VIEW_SPEF)

# TIMING MODEL OF ONE MODE AND CORNER
# The view SDC names its port references itself, and its clocks are propagated, so that the clock's
# insertion delay lies inside every arc. The sign-off's SDC procedures are loaded after it, only to
# measure the mean arrival for the comment line.
read_sdc $::env(VIEW_SDC)
report_worst_slack -max
report_worst_slack -min
set mode $::env(VIEW_MODE)
write_timing_model -library_name wpe_${mode}_$::env(VIEW_CORNER) -cell_name wpe $::env(VIEW_LIB).whole

set source [open $::env(VIEW_LIB).whole]
set text [read $source]
close $source
set ::clock_tree_built 1
source $::env(VIEW_SDC_PROCEDURES)
set clock [dict get {func clk_smp shift scan_clk} $mode]
set mean [format %.3f [mean_clock_arrival $clock]]
puts "mean $clock arrival at the registers $mean ns"
set conditions [dict get {
  func "clk_smp, with scan_mode and scan_en at 0"
  shift "scan_clk on every register, with scan_mode at 1, clk_smp at 0 and scan_en timed from its port, so that shift and capture cycles are both covered"
} $mode]
set note "wpe in the $mode mode: $conditions.\
 The port budgets count from the mean $clock arrival at the registers, $mean ns from the pin at this corner."
if {[regsub {comment : "[^"]*";} $text "comment : \"$note\";" text] != 1} { error "timing model: no comment line" }
set target [open $::env(VIEW_LIB) w]
puts -nonewline $target $text
close $target
file delete $::env(VIEW_LIB).whole
