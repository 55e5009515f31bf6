set insertion_limit 4.0
set domain_skew_limit 0.6
set pair_skew_limit 0.7
set domains {clk_smp clk_h clk_q}
set roots {smp {clk_smp clk_h} q {clk_q}}
set clock_source_registers {div_q div_reset}
set phase_register u_clock_reset.h_enable
set offset_aim 0.05
set spread_aim 0.15

# LIBRARIES
switch $::env(CLOCK_CORNER) {
  ss { set libraries $::env(SLOW_LIB_FILES) }
  ff { set libraries $::env(FAST_LIB_FILES) }
  default { error "unknown corner $::env(CLOCK_CORNER)" }
}
foreach library $libraries { read_liberty $library }
set cell_library [file rootname [file tail [lindex $libraries 0]]]

# DESIGN AND PARASITICS
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  foreach {layer ohms} $::env(CLOCK_VIA_OHMS) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
  define_process_corner -ext_model_index 0 $::env(CLOCK_CORNER)
  extract_parasitics -ext_model_file $::env(CLOCK_RULES)
  set spef [file rootname $::env(CLOCK_REPORT)].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routed wires with [file tail $::env(CLOCK_RULES)]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# CLOCK ROOTS
# The hub mux that a sink hangs from, through tree buffers and clock gates, or trunk when the walk
# reaches the clk_smp port first.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[$net getBTerms] ne ""} { return trunk }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    foreach root {smp q} {
      if {[string match *u_mux_${root}?u_cell [$inst getName]]} { return $root }
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return unknown
}

# CLOCK PATHS
# The driver pins from the clk_smp port down to a sink, through the trunk, the hub (a divider's clock
# pin, the mux's functional input) and the tree. Two sinks share the path up to their last common
# driver.
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[$net getBTerms] ne ""} { return [lreverse $path] }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend path "[$inst getName]/[[$driver getMTerm] getName]"
    set input NULL
    foreach name {CLK A A0} {
      set input [$inst findITerm $name]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "no path from [[$iterm getInst] getName] to the clk_smp port"
}

proc common_length {first second} {
  set length 0
  foreach a $first b $second {
    if {$a ne $b} break
    incr length
  }
  return $length
}

# Late less early arrival at a shared driver pin: the derate on a path that both sinks share, which
# the sign-off timing gives back as common-path pessimism removal.
proc path_credit {node} {
  global credit_of
  if {$node eq ""} { return 0.0 }
  if {![info exists credit_of($node)]} {
    set pin [get_pins $node]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} { error "no clock arrival at shared pin $node" }
    set credit_of($node) [expr {$late - $early}]
  }
  return $credit_of($node)
}

# SINKS
set faults {}
set excluded {}
foreach domain $domains { set sinks($domain) {} }
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set root [clock_root [sta::sta_to_db_pin $pin]]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$root eq "trunk"} {
    set instance [get_full_name [get_property $pin instance]]
    if {![regexp {u_clock_reset\.([a-z_]+)} $instance -> register] || $register ni $clock_source_registers} {
      lappend faults "register $instance is clocked from the trunk, ahead of the hub muxes"
    }
    lappend excluded $instance
    continue
  }
  if {$root eq "unknown" || [llength $clocks] != 1 || [lindex $clocks 0] ni [dict get $roots $root]} {
    lappend faults "sink $name has root $root and clocks {$clocks}"
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    lappend faults "sink $name has no clock arrival"
    continue
  }
  set latency($name) [list $early $late]
  set path_of($name) [clock_path [sta::sta_to_db_pin $pin]]
  set domain_of($name) [lindex $clocks 0]
  lappend sinks([lindex $clocks 0]) $name
}
set phase_sinks [lsearch -all -inline -glob $sinks(clk_smp) "$phase_register*"]
if {[llength $phase_sinks] != 1} {
  lappend faults "phase register $phase_register is not counted in clk_smp"
}
if {[llength $excluded] != [llength $clock_source_registers]} {
  lappend faults "found [llength $excluded] clock-source registers on the trunk, expected [llength $clock_source_registers]"
}

# INSERTION AND SKEW BY DOMAIN
# Skew within a domain is the latest late arrival less the earliest early arrival, given credit only
# for the path that every sink of the domain shares.
set lines {}
set latest_lines {}
lappend lines [format "%-8s %6s %7s %5s %10s %10s %8s %8s %8s  %s" domain flops latches srams "early min" "late max" \
  "no credit" credit skew "shared to"]
foreach domain $domains {
  if {![llength $sinks($domain)]} {
    lappend faults "no sinks on $domain"
    continue
  }
  set srams 0
  set latches 0
  set early_min inf
  set late_max -inf
  set shared $path_of([lindex $sinks($domain) 0])
  foreach name $sinks($domain) {
    lassign $latency($name) early late
    if {[string match sky130_sram_* [get_property [get_property [get_pins $name] instance] ref_name]]} { incr srams }
    if {[string match */GATE* $name]} { incr latches }
    if {$early < $early_min} { set early_min $early; set earliest $name }
    if {$late > $late_max} { set late_max $late; set latest $name }
    set shared [lrange $shared 0 [expr {[common_length $shared $path_of($name)] - 1}]]
  }
  set raw_skew [expr {$late_max - $early_min}]
  set credit [path_credit [lindex $shared end]]
  set skew [expr {$raw_skew - $credit}]
  set shared_name [expr {[llength $shared] ? [lindex $shared end] : "port"}]
  lappend lines [format "%-8s %6d %7d %5d %10.3f %10.3f %8.3f %8.3f %8.3f  %s" $domain \
    [expr {[llength $sinks($domain)] - $srams - $latches}] $latches [expr {$srams / 2}] $early_min $late_max \
    $raw_skew $credit $skew $shared_name]
  lappend latest_lines [format "  %-8s latest %s, earliest %s" $domain $latest $earliest]
  if {$late_max > $insertion_limit} {
    lappend faults [format "insertion on %s %.3f ns over %.1f ns at %s" $domain $late_max $insertion_limit $latest]
  }
  if {$skew > $domain_skew_limit} {
    lappend faults [format "skew within %s %.3f ns over %.1f ns, %s early, %s late" $domain $skew \
      $domain_skew_limit $earliest $latest]
  }
}

# SKEW BETWEEN DOMAINS
# Each register endpoint of a path from one domain to another is paired with every launching sink in its
# fan-in. Setup skew is late launch minus early capture, hold skew late capture minus early launch,
# each less the credit for the path that the pair shares. Scan data and scan enable pins are left out: they carry nothing while scan_en is 0, and the chains
# cross domains only through lockup latches.
set crossing {smp {} q {}}
set pair_lines {}
lappend pair_lines [format "%-8s %-8s %9s %9s %8s %8s  %s" launch capture endpoints "no credit" setup hold "worst pair"]
foreach launch $domains {
  foreach capture $domains {
    if {$launch eq $capture} continue
    set endpoints 0
    set worst -inf
    set raw_worst -inf
    set setup_worst -inf
    set hold_worst -inf
    set pair ""
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      set capture_pin [get_property $path_end endpoint_clock_pin]
      if {$capture_pin eq "" || [get_property [get_property $path_end endpoint] name] in {SCD SCE}} continue
      set capture_name [get_full_name $capture_pin]
      if {![info exists latency($capture_name)]} continue
      lassign $latency($capture_name) capture_early capture_late
      incr endpoints
      foreach start [get_fanin -to [get_property $path_end endpoint] -startpoints_only -trace_arcs enabled] {
        set start_name [get_full_name $start]
        if {![info exists domain_of($start_name)] || $domain_of($start_name) ne $launch} continue
        lassign $latency($start_name) launch_early launch_late
        set common [common_length $path_of($start_name) $path_of($capture_name)]
        set credit [path_credit [lindex $path_of($start_name) [expr {$common - 1}]]]
        set setup [expr {$launch_late - $capture_early}]
        set hold [expr {$capture_late - $launch_early}]
        if {max($setup, $hold) > $raw_worst} { set raw_worst [expr {max($setup, $hold)}] }
        set setup [expr {$setup - $credit}]
        set hold [expr {$hold - $credit}]
        if {$setup > $setup_worst} { set setup_worst $setup }
        if {$hold > $hold_worst} { set hold_worst $hold }
        if {"clk_q" in [list $launch $capture]} {
          foreach name [list $start_name $capture_name] {
            set tree [expr {$domain_of($name) eq "clk_q" ? "q" : "smp"}]
            dict set crossing $tree $name [lindex $latency($name) 1]
          }
        }
        if {max($setup, $hold) > $worst} {
          set worst [expr {max($setup, $hold)}]
          set pair "$start_name to $capture_name"
        }
      }
    }
    if {!$endpoints} {
      lappend pair_lines [format "%-8s %-8s %9d %9s %8s %8s  %s" $launch $capture 0 - - - "no register paths"]
      lappend faults "no register paths from $launch to $capture, where the design has them"
      continue
    }
    lappend pair_lines [format "%-8s %-8s %9d %9.3f %8.3f %8.3f  %s" $launch $capture $endpoints $raw_worst \
      $setup_worst $hold_worst $pair]
    if {$worst > $pair_skew_limit} {
      lappend faults [format "skew from %s to %s %.3f ns over %.1f ns, %s" $launch $capture $worst \
        $pair_skew_limit $pair]
    }
  }
}

# TREES ACROSS CLK_Q
# The registers on paths between clk_q and the others: the mean offset of their late arrivals between
# the clk_smp tree and the clk_q tree, and the spread of each tree's set, against the plan's aims.
set tree_lines {}
set means {}
foreach tree {smp q} {
  set arrivals [dict values [dict get $crossing $tree]]
  if {![llength $arrivals]} {
    lappend faults "no registers on paths across clk_q in the $tree tree"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  dict set means $tree $mean
  lappend tree_lines [format "%-14s %9d %9.3f %9.3f%s" "clk_${tree} tree" [llength $arrivals] $mean $spread \
    [expr {$spread > $spread_aim ? "  over the aim" : ""}]]
}
if {[dict size $means] == 2} {
  set offset [expr {[dict get $means smp] - [dict get $means q]}]
  lappend tree_lines [format "mean offset, clk_smp tree less clk_q tree: %.3f ns%s" $offset \
    [expr {abs($offset) > $offset_aim ? ", over the aim" : ""}]]
}

# REPORT
set report [open $::env(CLOCK_REPORT) w]
puts $report "clock report of [file tail $::env(CLOCK_DB)] at $cell_library"
puts $report "derate 0.95 early and 1.05 late as the constraints set it, parasitics $parasitics"
puts $report [format "limits: insertion %.1f ns, skew within a domain %.1f ns, skew between domains %.1f ns" \
  $insertion_limit $domain_skew_limit $pair_skew_limit]
if {!$routed} {
  puts $report "the database is not routed: clock nets are timed from placement estimates"
}
puts $report ""
puts $report "Latencies run from the clk_smp port to the rising edge at every flop, latch and SRAM clock pin"
puts $report "(both ports of each SRAM) behind the hub muxes. clk_smp and clk_h share the tree of the clk_smp"
puts $report "root, and clk_h registers sit behind its phase gates. The rst_n synchronizer, the clk_h phase register"
puts $report "and the other hub registers hang from the clk_smp root and are counted. Left out are the clock-source"
puts $report "registers on the trunk, ahead of the muxes: they make clk_q, so their latency is part of its root's."
puts $report [format "The phase register %s is counted in clk_smp, late arrival %.3f ns." $phase_register \
  [expr {[llength $phase_sinks] == 1 ? [lindex $latency([lindex $phase_sinks 0]) 1] : -1}]]
foreach instance [lsort $excluded] { puts $report "  $instance" }
puts $report ""
puts $report "Insertion is the late arrival with derate. Skew within a domain is the late maximum less the early"
puts $report "minimum (no credit), less the credit for the clock path that every sink of the domain shares: late"
puts $report "less early arrival at the last shared driver, as common-path pessimism removal gives it."
puts $report ""
foreach line $lines { puts $report $line }
foreach line $latest_lines { puts $report $line }
puts $report ""
puts $report "Between domains, every register endpoint is paired with each launching sink in its fan-in. Setup"
puts $report "skew is late launch minus early capture, hold skew late capture minus early launch, each less the"
puts $report "credit for the clock path up to the last driver that the pair shares. The no-credit column is the"
puts $report "worst of both without it. Scan data and scan enable pins are left out."
foreach line $pair_lines { puts $report $line }
puts $report ""
puts $report [format "Registers on paths between clk_q and the others, by tree: count, mean and spread of the late"]
puts $report [format "arrivals. The aims are %.2f ns for the mean offset and %.2f ns for each spread." $offset_aim $spread_aim]
puts $report [format "%-14s %9s %9s %9s" tree registers mean spread]
foreach line $tree_lines { puts $report $line }
puts $report ""
foreach fault $faults { puts $report "FAIL $fault" }
puts $report "clock report: [expr {[llength $faults] ? "failed" : "passed"}] ([llength $faults] faults)"
close $report
exit [expr {[llength $faults] ? 1 : 0}]
