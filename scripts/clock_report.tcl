set insertion_limit 4.0
set domain_skew_limit 0.6
set pair_skew_limit 0.7
set window_offset_aim 0.10
set window_spread_aim 0.15
set domains {clk_smp clk_h clk_q}
set domain_of_clock {clk_smp clk_smp clk_h clk_h clk_q clk_q clk_q_sram clk_q}
set clock_source_register u_clock_reset.div_q
set hub_registers {h_enable q_enable q_follow div_reset}
set sram_pins_expected 20
set worst_pairs_shown 10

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
# The hub mux that a sink hangs from, through tree buffers, clock gates and the divider's branch, or
# trunk when the walk reaches the clk_smp port first.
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
# The driver pins from the clk_smp port down to a sink, through the trunk, the hub (the divider's clock
# pin and the functional input of a mux) and the tree. Two sinks share the path up to their last
# common driver.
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

# Late less early rising arrival at a shared driver pin, as common-path pessimism removal gives it
# back. Both edges of the SRAM clock start from rising clk_smp edges, so the rise serves for them too.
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

proc shared_credit {first second} {
  global path_of
  set common [common_length $path_of($first) $path_of($second)]
  path_credit [lindex $path_of($first) [expr {$common - 1}]]
}

# SINKS
# The SRAMs launch read data on the falling edge of their clock, so their pins also keep the falling
# edge's latency, taken from its arrival less the edge's time in the waveform.
# Spare flops have their clock pin on their group's tie cell, so they are not sinks.
proc tied_clock {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getBTerms] ne ""} { return 0 }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal] && [string match *__conb_* [[[$candidate getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set faults {}
set excluded {}
set tied {}
foreach domain $domains { set sinks($domain) {} }
set sram_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property $pin instance]
  set instance [get_full_name $cell]
  set is_sram [string match sky130_sram_* [get_property $cell ref_name]]
  if {[tied_clock [sta::sta_to_db_pin $pin]]} {
    if {![string match spare_* $instance]} { lappend faults "register $instance has its clock pin tied" }
    lappend tied $instance
    continue
  }
  set root [clock_root [sta::sta_to_db_pin $pin]]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$root eq "trunk"} {
    if {![string match "$clock_source_register\[\$/\]*" $instance]} {
      lappend faults "register $instance is clocked from the trunk, ahead of the root mux"
    }
    lappend excluded $instance
    continue
  }
  if {$is_sram} {
    set allowed_root q
    set allowed_clocks {clk_q_sram}
  } else {
    set allowed_root smp
    set allowed_clocks {clk_smp clk_h clk_q}
  }
  if {$root ne $allowed_root || [llength $clocks] != 1 || [lindex $clocks 0] ni $allowed_clocks} {
    lappend faults "sink $name has root $root and clocks {$clocks}"
    continue
  }
  set clock [lindex $clocks 0]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    lappend faults "sink $name has no clock arrival"
    continue
  }
  set latency($name) [list $early $late]
  set launch_latency($name) $latency($name)
  if {$is_sram} {
    set clock_object [get_clocks $clock]
    set fall_edge [sta::time_sta_ui [lindex [$clock_object waveform] 1]]
    set launch_latency($name) [list [expr {[get_property $pin arrival_min_fall] - $fall_edge}] \
      [expr {[get_property $pin arrival_max_fall] - $fall_edge}]]
    lappend sram_pins $name
  }
  set pin_of($name) $pin
  set path_of($name) [clock_path [sta::sta_to_db_pin $pin]]
  set clock_of($name) $clock
  set domain_of($name) [dict get $domain_of_clock $clock]
  set sink_of_instance($instance) $name
  lappend sinks($domain_of($name)) $name
}

# COUNTED AND LEFT OUT
set hub_sinks {}
foreach register $hub_registers {
  set found [lsearch -all -inline -glob $sinks(clk_smp) "u_clock_reset.$register\[\$/\]*"]
  if {[llength $found] != 1} {
    lappend faults "hub register u_clock_reset.$register is not counted in clk_smp"
  } else {
    dict set hub_sinks $register [lindex $found 0]
  }
}
if {[llength $excluded] != 1} {
  lappend faults "found [llength $excluded] registers on the trunk, expected $clock_source_register alone"
}
if {[llength $sram_pins] != $sram_pins_expected} {
  lappend faults "found [llength $sram_pins] SRAM clock pins in clk_q, expected $sram_pins_expected"
}

# INSERTION AND SKEW BY DOMAIN
set lines {}
set latest_lines {}
lappend lines [format "%-8s %6s %7s %9s %10s %10s %9s %8s %8s  %s" domain flops latches "sram pins" "early min" \
  "late max" "no credit" credit skew "shared to"]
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
    if {$name in $sram_pins} { incr srams }
    if {[string match */GATE* $name]} { incr latches }
    if {$early < $early_min} { set early_min $early; set earliest $name }
    if {$late > $late_max} { set late_max $late; set latest $name }
    set shared [lrange $shared 0 [expr {[common_length $shared $path_of($name)] - 1}]]
  }
  set raw_skew [expr {$late_max - $early_min}]
  set credit [path_credit [lindex $shared end]]
  set skew [expr {$raw_skew - $credit}]
  set shared_name [expr {[llength $shared] ? [lindex $shared end] : "port"}]
  lappend lines [format "%-8s %6d %7d %9d %10.3f %10.3f %9.3f %8.3f %8.3f  %s" $domain \
    [expr {[llength $sinks($domain)] - $srams - $latches}] $latches $srams $early_min $late_max \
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
# Rows go by clock, so that the SRAM pins (clk_q_sram, counted in clk_q) show apart from the clk_q
# registers. Scan data and scan enable pins are left out: they carry nothing while scan_en is 0, and
# the chains cross domains only through lockup latches.
set clocks {clk_smp clk_h clk_q clk_q_sram}
set required_rows {{clk_smp clk_q_sram} {clk_q_sram clk_h} {clk_q_sram clk_q}}
set pair_lines {}
set all_pairs {}
set domain_rows {}
lappend pair_lines [format "%-10s %-10s %9s %6s %9s %8s %8s  %s" launch capture endpoints pairs "no credit" setup hold \
  "worst pair"]
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} continue
    set endpoints 0
    set pairs 0
    set worst -inf
    set raw_worst -inf
    set setup_worst -inf
    set hold_worst -inf
    set pair ""
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      set capture_pin [get_property $path_end endpoint_clock_pin]
      set endpoint [get_property $path_end endpoint]
      if {$capture_pin eq "" || [get_property $endpoint name] in {SCD SCE}} continue
      set capture_name [get_full_name $capture_pin]
      if {![info exists latency($capture_name)] || $clock_of($capture_name) ne $capture} continue
      lassign $latency($capture_name) capture_early capture_late
      incr endpoints
      foreach start [get_fanin -to $endpoint -startpoints_only -trace_arcs enabled] {
        set start_name [get_full_name $start]
        if {![info exists clock_of($start_name)] || $clock_of($start_name) ne $launch} continue
        lassign $launch_latency($start_name) launch_early launch_late
        set credit [shared_credit $start_name $capture_name]
        set setup [expr {$launch_late - $capture_early}]
        set hold [expr {$capture_late - $launch_early}]
        set raw_worst [expr {max($raw_worst, $setup, $hold)}]
        set setup [expr {$setup - $credit}]
        set hold [expr {$hold - $credit}]
        set setup_worst [expr {max($setup_worst, $setup)}]
        set hold_worst [expr {max($hold_worst, $hold)}]
        incr pairs
        lappend all_pairs [list [expr {max($setup, $hold)}] [expr {$setup >= $hold ? "setup" : "hold"}] \
          $start_name $capture_name]
        if {max($setup, $hold) > $worst} {
          set worst [expr {max($setup, $hold)}]
          set pair "$start_name to $capture_name"
        }
      }
    }
    set row [list [dict get $domain_of_clock $launch] [dict get $domain_of_clock $capture]]
    if {$pairs} { dict set domain_rows $row 1 }
    if {!$endpoints} {
      if {[list $launch $capture] in $required_rows} {
        lappend pair_lines [format "%-10s %-10s %9d %6d %9s %8s %8s  %s" $launch $capture 0 0 - - - "no register paths"]
        lappend faults "no register paths from $launch to $capture, where the design has them"
      }
      continue
    }
    if {!$pairs} {
      lappend pair_lines [format "%-10s %-10s %9d %6d %9s %8s %8s  %s" $launch $capture $endpoints 0 - - - \
        "no launching sink found"]
      lappend faults "no launching sink found for the $endpoints endpoints from $launch to $capture"
      continue
    }
    lappend pair_lines [format "%-10s %-10s %9d %6d %9.3f %8.3f %8.3f  %s" $launch $capture $endpoints $pairs \
      $raw_worst $setup_worst $hold_worst $pair]
    if {$worst > $pair_skew_limit} {
      lappend faults [format "skew from %s to %s %.3f ns over %.1f ns, %s" $launch $capture $worst \
        $pair_skew_limit $pair]
    }
  }
}
foreach launch $domains {
  foreach capture $domains {
    if {$launch ne $capture && ![dict exists $domain_rows [list $launch $capture]]} {
      lappend faults "no register pairs from $launch to $capture, where the design has them"
    }
  }
}

# One pair for each pair of leaf drivers, since the registers of one leaf group differ by their wires alone.
set worst_lines {}
set leaf_pairs {}
foreach item [lsort -real -decreasing -index 0 $all_pairs] {
  lassign $item skew side start_name capture_name
  set leaves [list [lindex $path_of($start_name) end] [lindex $path_of($capture_name) end]]
  if {[dict exists $leaf_pairs $leaves]} continue
  dict set leaf_pairs $leaves 1
  if {[dict size $leaf_pairs] > $worst_pairs_shown} break
  lappend worst_lines [format "%8.3f %-5s  %s (%s) to %s (%s)" $skew $side $start_name $clock_of($start_name) \
    $capture_name $clock_of($capture_name)]
}

# SRAM WINDOW
# The registers that exchange data with a port: those whose paths end at its inputs and those whose
# paths start at its read data.
proc memory_name {instance} {
  if {[regexp {gen_bank\[([0-9]+)\]} $instance -> bank]} { return "bank $bank" }
  if {[regexp {u_sram_(low|high)} $instance -> half]} { return "link $half" }
  return $instance
}

set window_lines {}
lappend window_lines [format "%-10s %4s %7s %7s %6s %7s %7s %7s %7s %7s %7s  %s" memory port late "fall" inputs \
  outputs mean offset min max spread result]
set window_rows {}
set window_missed 0
foreach name $sram_pins {
  regexp {^(.*)/clk([01])$} $name -> macro port
  set inputs {}
  set outputs {}
  foreach macro_pin [get_pins -of_objects [get_property $pin_of($name) instance]] {
    regsub {\[.*} [get_property $macro_pin name] {} base
    if {$base in [lmap input {csb web wmask addr din} {string cat $input $port}]} { lappend inputs $macro_pin }
    if {$base eq "dout$port"} { lappend outputs $macro_pin }
  }
  set writers {}
  if {[llength $inputs]} {
    foreach start [get_fanin -to $inputs -startpoints_only -trace_arcs enabled] {
      set start_name [get_full_name $start]
      if {[info exists latency($start_name)] && $start_name ni $sram_pins} { lappend writers $start_name }
    }
  }
  set readers {}
  if {[llength $outputs]} {
    foreach end [get_fanout -from $outputs -endpoints_only -trace_arcs enabled] {
      if {[get_property $end name] in {SCD SCE}} continue
      set instance [get_full_name [get_property $end instance]]
      if {[info exists sink_of_instance($instance)] && $sink_of_instance($instance) ni $sram_pins} {
        lappend readers $sink_of_instance($instance)
      }
    }
  }
  set writers [lsort -unique $writers]
  set readers [lsort -unique $readers]
  if {![llength $writers] || ![llength $readers]} {
    lappend faults "$name has [llength $writers] registers on its inputs and [llength $readers] on its read data"
    continue
  }
  set partners [lsort -unique [concat $writers $readers]]
  set arrivals [lmap partner $partners {lindex $latency($partner) 1}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  set spread [expr {$last - $first}]
  set late [lindex $latency($name) 1]
  set offset [expr {$late - $mean}]
  # The window is the tree's aim, not a limit: a miss is marked, and the skew limits above judge the pins.
  set misses {}
  if {abs($offset) > $window_offset_aim} { lappend misses offset }
  if {$spread > $window_spread_aim} { lappend misses spread }
  if {[llength $misses]} { incr window_missed }
  lappend window_rows [list [memory_name $macro] $port [format "%-10s %4s %7.3f %7.3f %6d %7d %7.3f %+7.3f %7.3f %7.3f %7.3f  %s" \
    [memory_name $macro] $port $late [lindex $launch_latency($name) 1] [llength $writers] [llength $readers] $mean \
    $offset $first $last $spread [expr {[llength $misses] ? "aim missed ([join $misses ", "])" : "aim met"}]]]
}
foreach row [lsort -dictionary -index 1 [lsort -dictionary -index 0 $window_rows]] {
  lappend window_lines [lindex $row 2]
}
if {[llength $window_rows] != [llength $sram_pins] || ![llength $window_rows]} {
  lappend faults "SRAM window measured on [llength $window_rows] of [llength $sram_pins] SRAM clock pins"
}

# REPORT
set report [open $::env(CLOCK_REPORT) w]
puts $report "clock report of [file tail $::env(CLOCK_DB)] at $cell_library"
puts $report "derate 0.95 early and 1.05 late as the constraints set it, parasitics $parasitics"
puts $report [format "limits: insertion %.1f ns, skew within a domain %.1f ns, skew between domains %.1f ns," \
  $insertion_limit $domain_skew_limit $pair_skew_limit]
puts $report [format "SRAM window aim (not a limit): %.2f ns offset and %.2f ns spread" $window_offset_aim \
  $window_spread_aim]
if {!$routed} {
  puts $report "the database is not routed: clock nets are timed from placement estimates"
}
puts $report ""
puts $report "Latencies run from the clk_smp port to the rising edge at every flop, latch and SRAM clock pin."
puts $report "One register tree from the root mux u_clock_reset.u_mux_smp clocks every register of clk_smp, clk_h"
puts $report "and clk_q, the clk_h and clk_q registers behind its u_phase_cell and u_q_cell gates. The SRAM clock"
puts $report "pins (both ports of each SRAM) take clk_q_sram from the divider's branch and are counted in clk_q."
puts $report "The hub's phase and reset-capture registers hang from the tree and are counted in clk_smp:"
foreach register $hub_registers {
  if {[dict exists $hub_sinks $register]} {
    set name [dict get $hub_sinks $register]
    puts $report [format "  %-44s late %.3f ns" $name [lindex $latency($name) 1]]
  } else {
    puts $report [format "  %-44s missing" u_clock_reset.$register]
  }
}
puts $report "The divider register alone is left out, as the clock-source register on the trunk ahead of the"
puts $report "SRAM mux. Its latency is part of the SRAM pins'."
foreach instance [lsort $excluded] { puts $report "  $instance" }
if {[llength $tied]} {
  puts $report "Left out as well: [llength $tied] spare flops whose clock pin is tied to their group's tie cell."
}
puts $report ""
puts $report "Insertion is the late arrival with derate. Skew within a domain is the late maximum less the early"
puts $report "minimum (no credit), less the credit for the clock path that every sink of the domain shares: late"
puts $report "less early arrival at the last driver common to all of them."
puts $report ""
foreach line $lines { puts $report $line }
foreach line $latest_lines { puts $report $line }
puts $report ""
puts $report "Between domains, every register endpoint is paired with each launching sink in its fan-in. Setup"
puts $report "skew is late launch less early capture, hold skew late capture less early launch, each less the"
puts $report "credit for the clock path up to the last driver that the pair shares. The no-credit column is the"
puts $report "worst of both without it. An SRAM pin launches on the falling edge and captures on the rising edge."
puts $report "The SRAM rows count as clk_q, the row from clk_q_sram to clk_q included."
foreach line $pair_lines { puts $report $line }
puts $report ""
puts $report "Worst pairs between domains:"
foreach line $worst_lines { puts $report $line }
puts $report ""
puts $report "SRAM window: the late rising arrival at each SRAM clock pin against the mean late arrival of the"
puts $report "registers whose paths end at that port's inputs or start at its read data, and the spread of those"
puts $report "registers. The fall column is the falling edge's late latency, on which read data is launched."
puts $report "The window is the aim of the tree and the routed balance. A port that misses it is marked and"
puts $report "does not fail the report; the SRAM pins are held to the skew limits in clk_q and in every pair."
foreach line $window_lines { puts $report $line }
puts $report [format "SRAM window aim missed on %d of %d ports" $window_missed [llength $window_rows]]
puts $report ""
foreach fault $faults { puts $report "FAIL $fault" }
puts $report "clock report: [expr {[llength $faults] ? "failed" : "passed"}] ([llength $faults] faults)"
close $report
exit [expr {[llength $faults] ? 1 : 0}]
