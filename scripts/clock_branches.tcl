# LIBRARIES, LAYOUT AND PARASITICS
foreach library $::env(SLOW_LIB_FILES) { read_liberty $library }
read_db $::env(CLOCK_BRANCH_DB)
read_sdc $::env(CLOCK_BRANCH_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  foreach {layer ohms} $::env(CLOCK_BRANCH_VIA_OHMS) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
  define_process_corner -ext_model_index 0 ss
  extract_parasitics -ext_model_file $::env(CLOCK_BRANCH_RULES)
  set spef [file rootname $::env(CLOCK_BRANCH_REPORT)].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted with [file tail $::env(CLOCK_BRANCH_RULES)]"
} else {
  set_wire_rc -clock -layers {met3 met4}
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on met3 and met4"
}
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]
set faults {}

proc plain {name} { string map {\\ ""} $name }
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}
proc pin_name {iterm} { return [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] }
proc arrival {iterm} { get_property [get_pins [pin_name $iterm]] arrival_max_rise }

# REGION BRANCHES
# A region branch starts at its first cell (clock_tree_smp_G_R_r0) on a root cell's net and ends at the
# net that reaches its region's taps, after its repeaters.
set starts {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_tree_smp_([0-9]+)_([0-9]+)_r0$} [$inst getName] -> group region]} {
    lappend starts [list $group $region $inst]
  }
}
if {![llength $starts]} { lappend faults "no region branch cells (clock_tree_smp_G_R_r0) in the database" }

# The latest register clock pin below each region, through taps, delay cells and leaf drivers.
proc latest_below {net} {
  set latest 0.0
  set queue [list $net]
  while {[llength $queue]} {
    set next [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads $next] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sky130_fd_sc_hd__(s?df|s?edf|dlx)} $master]} {
        set latest [expr {max($latest, [arrival $iterm])}]
        continue
      }
      set out [output_net [$iterm getInst]]
      if {$out ne "NULL"} { lappend queue $out }
    }
  }
  return $latest
}

set rows {}
foreach start [lsort -integer -index 1 [lsort -integer -index 0 $starts]] {
  lassign $start group region first
  set prefix clock_tree_smp_${group}_${region}
  set cells [list $first]
  set net [output_net $first]
  set repeaters 0
  for {set stage 1} {$stage < 8} {incr stage} {
    set repeater [$block findInst ${prefix}_r$stage]
    if {$repeater eq "NULL"} break
    lappend cells $repeater
    set net [output_net $repeater]
    incr repeaters
  }
  set taps [loads $net]
  if {![llength $taps]} {
    lappend faults "region branch $prefix drives nothing"
    continue
  }
  set branch_in [arrival [$first findITerm A]]
  set tap_in [tcl::mathfunc::max {*}[lmap iterm $taps {arrival $iterm}]]
  set wire 0.0
  set load 0.0
  foreach cell $cells {
    set sta_net [get_nets [plain [[output_net $cell] getName]]]
    set wire [expr {$wire + [$sta_net wire_capacitance $scene max]}]
  }
  set sta_net [get_nets [plain [$net getName]]]
  set load [expr {[$sta_net pin_capacitance $scene max] + [$sta_net wire_capacitance $scene max]}]
  set first_box [$first getBBox]
  set xs [lmap iterm $taps {[[$iterm getInst] getBBox] xMin}]
  set ys [lmap iterm $taps {[[$iterm getInst] getBBox] yMin}]
  set node_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set node_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set dbu [$block getDbUnitsPerMicron]
  set length [expr {(abs($node_x - [$first_box xMin]) + abs($node_y - [$first_box yMin])) / double($dbu)}]
  lappend rows [list "${group}_$region" [string map {sky130_fd_sc_hd__ ""} [[$first getMaster] getName]] $repeaters \
    $length [expr {$wire * 1e12}] [expr {$load * 1e12}] [llength $taps] $branch_in [expr {$tap_in - $branch_in}] $tap_in \
    [latest_below $net]]
}

# REPORT
set report [open $::env(CLOCK_BRANCH_REPORT) w]
puts $report "region branches of [file tail $::env(CLOCK_BRANCH_DB)] at ss with the late derate, parasitics $parasitics"
puts $report "length: hub cell to the centroid of the region's taps (um); wire: capacitance of the branch's wires"
puts $report "(pF); load: wire and pins of the last net, into the taps (pF); delay: branch input to its latest"
puts $report "tap input (ns); behind: latest tap input of all branches less this one's (ns)"
if {[llength $rows]} {
  set latest_tap [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 9}]]
  puts $report [format "%-7s %-10s %4s %7s %6s %6s %4s %7s %7s %7s %7s %9s" region driver rep length wire load taps \
    input delay tap_in behind register]
  foreach row [lsort -real -index 9 $rows] {
    lassign $row name driver repeaters length wire load taps input delay tap_in latest
    puts $report [format "%-7s %-10s %4d %7.0f %6.3f %6.3f %4d %7.3f %7.3f %7.3f %7.3f %9.3f" $name $driver $repeaters \
      $length $wire $load $taps $input $delay $tap_in [expr {$latest_tap - $tap_in}] $latest]
  }
}
puts $report ""
foreach fault $faults { puts $report "FAIL $fault" }
puts $report "clock branches: [expr {[llength $faults] ? "failed" : "passed"}] ([llength $rows] region branches, [llength $faults] faults)"
close $report
exit [expr {[llength $faults] ? 1 : 0}]
