# LIBRARIES AND LAYOUT
foreach library $::env(CLOCK_POWER_LIBS) { read_liberty $library }
read_db $::env(CLOCK_POWER_DB)
set block [ord::get_db_block]
set faults {}

# Typical parasitics, as the power figure takes them, for the split of each clock net's switching
# between the clock pins it drives and its wire.
foreach {layer ohms} $::env(CLOCK_POWER_VIA_OHMS) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 tt
extract_parasitics -ext_model_file $::env(CLOCK_POWER_RULES)
set spef [file rootname $::env(CLOCK_POWER_REPORT)].spef
write_spef $spef
read_spef $spef

# POWER BY INSTANCE
set table [open $::env(CLOCK_POWER_TABLE)]
gets $table header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "unexpected header in $::env(CLOCK_POWER_TABLE): $header"
}
set rows 0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} { error "unparsed line in $::env(CLOCK_POWER_TABLE): $line" }
  lassign $fields name cell internal switching leakage total
  set power($name) [list $internal $switching $leakage]
  incr rows
}
close $table

proc plain {name} { string map {\\ ""} $name }

# CLOCK NETWORK
# Walked from the clk_smp port through every cell whose input is a clock, as far as the register, latch
# and SRAM clock pins. The divider is a register whose output is a clock, so the walk goes on through
# it into the SRAM branch.
proc is_sequential {master} {
  regexp {^sky130_fd_sc_hd__(s?df|s?edf|dl[x]|dlr|dfr|dfs|sdfr|sdfs)} [$master getName]
}

set port [$block findBTerm clk_smp]
if {$port eq "NULL"} { error "no clk_smp port" }
set queue [list [$port getNet]]
set seen_nets {}
set network {}
set sinks {}
set clock_nets {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen_nets [$net getName]]} continue
  dict set seen_nets [$net getName] 1
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sky130_sram_* [$master getName]]} {
      lappend sinks [list $iterm sram]
      continue
    }
    if {[is_sequential $master]} {
      lappend sinks [list $iterm register]
      if {![string match u_clock_reset.div_q* [$inst getName]]} continue
    }
    if {[dict exists $network [$inst getName]]} continue
    dict set network [$inst getName] $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}
if {![dict size $network] || ![llength $sinks]} {
  lappend faults "no clock network below the clk_smp port ([dict size $network] cells, [llength $sinks] clock pins)"
}

# CLASSES
# The SRAM branch is the divider, the buffer that drives it, the scan gate on its mux and all below.
set sram_branch {}
foreach {name inst} $network {
  if {[string match u_clock_reset.div_q* $name] || [string match u_clock_reset.u_gate_scan_sram* $name]} {
    dict set sram_branch $name 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set below [list [$iterm getNet]]
      while {[llength $below]} {
        set next [lindex $below 0]
        set below [lrange $below 1 end]
        foreach load [$next getITerms] {
          if {![$load isInputSignal]} continue
          set load_name [[$load getInst] getName]
          if {![dict exists $network $load_name] || [dict exists $sram_branch $load_name]} continue
          dict set sram_branch $load_name 1
          foreach out [[$load getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend below [$out getNet] }
          }
        }
      }
    }
  }
}
foreach {name inst} $network {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [string match u_clock_reset.div_q* [[$load getInst] getName]]} {
        dict set sram_branch $name 1
      }
    }
  }
}

proc class_of {name master} {
  global sram_branch
  if {[regexp {delay} $name]} { return balance }
  if {[dict exists $sram_branch $name]} { return sram }
  if {[string match *lclkp* $master]} { return gate }
  if {[string match clock_tree_smp_leaf* $name]} { return leaf_buffer }
  if {[string match clock_tree_smp_root* $name]} { return root }
  if {[regexp {^clock_tree_smp_[0-9]+_[0-9]+_[0-9]+_tap$} $name]} { return tap }
  if {[regexp {^clock_tree_smp_[0-9]+_[0-9]+_r0$} $name]} { return branch }
  if {[regexp {^clock_tree_smp_[0-9_]+_r[0-9]+$} $name]} { return repeater }
  if {[string match u_clock_reset.* $name] || [string match clock_trunk* $name] || [string match *trunk* $name]} {
    return hub
  }
  return other
}

set class_names {
  gate "leaf gates and gate copies (sdlclkp)"
  leaf_buffer "leaf buffers of ungated groups"
  balance "balance and delay cells"
  root "root cells at the hub"
  branch "region branch cells"
  repeater "repeaters"
  tap "cluster taps"
  sram "SRAM branch (divider, mux, root, taps)"
  hub "trunk and hub (port to root mux)"
  other "other cells on clock nets"
}
dict for {class label} $class_names {
  dict set parts $class {0.0 0.0 0.0}
  dict set counts $class 0
}

# SPLIT
# Each cell's internal and leakage power stays with its class. Its switching power drives its output
# net, and is shared between the register and SRAM clock pins on that net and the rest (wire and the
# tree's own input pins) by capacitance.
set scene [sta::cmd_scene]
set pin_switching {register 0.0 sram 0.0 tree 0.0}
set wire_switching 0.0
set missing {}
set sink_of {}
foreach sink $sinks {
  lassign $sink iterm kind
  dict set sink_of [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] $kind
}
foreach {name inst} $network {
  set key [plain $name]
  if {![info exists power($key)]} {
    lappend missing $key
    continue
  }
  lassign $power($key) internal switching leakage
  set class [class_of $name [[$inst getMaster] getName]]
  dict incr counts $class
  lassign [dict get $parts $class] part_internal part_switching part_leakage
  dict set parts $class [list [expr {$part_internal + $internal}] [expr {$part_switching + $switching}] \
    [expr {$part_leakage + $leakage}]]
  set shares {register 0.0 sram 0.0 tree 0.0}
  set total_cap 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set sta_net [get_nets -quiet [plain [[$iterm getNet] getName]]]
    if {$sta_net eq ""} { lappend faults "no timing net for [[$iterm getNet] getName]"; continue }
    set total_cap [expr {$total_cap + [$sta_net pin_capacitance $scene max] + [$sta_net wire_capacitance $scene max]}]
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set pin_name [plain [[$load getInst] getName]]/[[$load getMTerm] getName]
      set kind [expr {[dict exists $sink_of $pin_name] ? [dict get $sink_of $pin_name] : "tree"}]
      set pin [get_pins -quiet $pin_name]
      if {$pin eq "" || [$pin liberty_port] eq "NULL"} { lappend faults "no timing pin $pin_name"; continue }
      dict set shares $kind [expr {[dict get $shares $kind] + [get_property [$pin liberty_port] capacitance] * 1e-12}]
    }
  }
  set pins_share 0.0
  if {[dict get $shares register] + [dict get $shares sram] + [dict get $shares tree] > $total_cap * 1.001} {
    lappend faults "clock pins on the nets of $name add up to more than the nets' capacitance"
  }
  if {$total_cap > 0} {
    foreach kind {register sram tree} {
      set part [expr {$switching * [dict get $shares $kind] / $total_cap}]
      dict set pin_switching $kind [expr {[dict get $pin_switching $kind] + $part}]
      set pins_share [expr {$pins_share + $part}]
    }
  }
  set wire_switching [expr {$wire_switching + $switching - $pins_share}]
}
if {[llength $missing]} {
  lappend faults "[llength $missing] clock cells missing from the power table, [lindex $missing 0] first"
}

# BALANCE CELLS
# A delay cell's stage is the first cell below it that is not a delay cell, and its region the region
# branch above it. The routed balance names its cells clock_sram_delay and ..._routed_delay.
proc first_below {inst} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return NULL }
    set next NULL
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} { set next [$load getInst]; break }
    }
    if {$next eq "NULL"} { return NULL }
    if {![regexp {delay} [$next getName]]} { return $next }
    set inst $next
  }
  return NULL
}

proc region_above {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[regexp {^clock_tree_smp_([0-9]+_[0-9]+)_} [$inst getName] -> region]} { return $region }
    set input NULL
    foreach pin {CLK A A0} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set driver NULL
    foreach candidate [[$input getNet] getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set inst $driver
  }
  return ""
}

set balance_by_stage {}
set balance_by_region {}
foreach {name inst} $network {
  if {[class_of $name [[$inst getMaster] getName]] ne "balance"} continue
  set phase [expr {[regexp {routed_delay|^clock_sram_delay} $name] ? "routed" : "clock-tree stage"}]
  set below [first_below $inst]
  if {$below eq "NULL"} {
    set stage "no load"
  } else {
    set stage [class_of [$below getName] [[$below getMaster] getName]]
    if {$stage eq "sram"} { set stage "SRAM tap" }
  }
  dict incr balance_by_stage "$phase, $stage"
  set region [region_above $inst]
  if {$region eq ""} { set region [expr {[dict exists $sram_branch $name] ? "SRAM branch" : "none"}] }
  dict incr balance_by_region $region
}

# REGISTERS PER LEAF DRIVER
set per_gate {}
set per_buffer {}
foreach {name inst} $network {
  set class [class_of $name [[$inst getMaster] getName]]
  if {$class ni {gate leaf_buffer}} continue
  set output [$inst findITerm [expr {$class eq "gate" ? "GCLK" : "X"}]]
  set count 0
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} { incr count }
    }
  }
  if {$class eq "gate"} { lappend per_gate $count } else { lappend per_buffer $count }
}

# REPORT
set total 0.0
dict for {class values} $parts { set total [expr {$total + [tcl::mathop::+ {*}$values]}] }
set report [open $::env(CLOCK_POWER_REPORT) w]
puts $report "clock power of [file tail $::env(CLOCK_POWER_DB)] from [file tail $::env(CLOCK_POWER_TABLE)] ($rows instances)"
puts $report "[dict size $network] cells in the clock network, [llength $sinks] clock pins\
  ([llength [lsearch -all -index 1 $sinks register]] register and latch, [llength [lsearch -all -index 1 $sinks sram]] SRAM)"
puts $report ""
puts $report "Power by part in mW. Switching is the power of each cell's output net, internal and leakage"
puts $report "its own. The clock pins' share is the switching power on the nets that drive register, latch"
puts $report "and SRAM clock pins, the tree's own input pins and the wire, by capacitance at typical."
puts $report [format "%-44s %6s %9s %9s %9s %9s" part cells internal switching leakage total]
set internal_sum 0.0
set switching_sum 0.0
dict for {class label} $class_names {
  lassign [dict get $parts $class] internal switching leakage
  set cells [dict get $counts $class]
  if {$cells == 0 && $class in {other}} continue
  puts $report [format "%-44s %6d %9.3f %9.3f %9.3f %9.3f" $label $cells [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {($internal + $switching + $leakage) * 1e3}]]
  set internal_sum [expr {$internal_sum + $internal}]
  set switching_sum [expr {$switching_sum + $switching}]
  if {$class ni {other leaf_buffer repeater hub} && $internal + $switching + $leakage <= 0} {
    lappend faults "part '$label' sums to nothing ($cells cells)"
  }
}
puts $report [format "%-44s %6d %9.3f %9.3f %9.3f %9.3f" "clock network" [dict size $network] \
  [expr {$internal_sum * 1e3}] [expr {$switching_sum * 1e3}] \
  [expr {($total - $internal_sum - $switching_sum) * 1e3}] [expr {$total * 1e3}]]
puts $report ""
puts $report "Switching by load in mW:"
puts $report [format "  %-42s %9.3f" "register and latch clock pins" [expr {[dict get $pin_switching register] * 1e3}]]
puts $report [format "  %-42s %9.3f" "SRAM clock pins" [expr {[dict get $pin_switching sram] * 1e3}]]
puts $report [format "  %-42s %9.3f" "the tree's own input pins" [expr {[dict get $pin_switching tree] * 1e3}]]
puts $report [format "  %-42s %9.3f" "clock wires" [expr {$wire_switching * 1e3}]]
foreach kind {register sram} {
  if {[dict get $pin_switching $kind] <= 0} { lappend faults "the $kind clock pins' switching sums to nothing" }
}
puts $report ""
puts $report "Balance cells by stage (the cell they feed):"
foreach key [lsort [dict keys $balance_by_stage]] {
  puts $report [format "  %-42s %6d" $key [dict get $balance_by_stage $key]]
}
puts $report "Balance cells by region branch (root group and region):"
foreach key [lsort -dictionary [dict keys $balance_by_region]] {
  puts $report [format "  %-42s %6d" $key [dict get $balance_by_region $key]]
}
puts $report ""
foreach {label counts_list} [list "registers per leaf gate" $per_gate "registers per ungated leaf buffer" $per_buffer] {
  if {![llength $counts_list]} {
    puts $report "$label: none"
    continue
  }
  puts $report [format "%s: %d drivers, min %d, mean %.1f, max %d" $label [llength $counts_list] \
    [tcl::mathfunc::min {*}$counts_list] [expr {double([tcl::mathop::+ {*}$counts_list]) / [llength $counts_list]}] \
    [tcl::mathfunc::max {*}$counts_list]]
}
if {![llength $per_gate]} { lappend faults "no leaf gates in the clock network" }
puts $report ""
foreach fault $faults { puts $report "FAIL $fault" }
puts $report "clock power: [expr {[llength $faults] ? "failed" : "passed"}] ([llength $faults] faults)"
close $report
exit [expr {[llength $faults] ? 1 : 0}]
