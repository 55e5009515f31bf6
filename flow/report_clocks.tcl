foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(TIMING_ODB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {$::env(TIMING_PARASITICS) eq "extracted"} {
  foreach {layer ohms} $::env(TIMING_VIA_OHMS) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $::env(TIMING_RULES)
  write_spef $::env(TIMING_REPORT).spef
  read_spef $::env(TIMING_REPORT).spef
} else {
  estimate_parasitics $::env(TIMING_PARASITICS)
}

set report [open $::env(TIMING_REPORT) w]
puts $report "clock trees at ss_100C_1v60, derates on, $::env(TIMING_PARASITICS) parasitics"
puts $report ""

# LATENCY BY DOMAIN
# Register clock pins only, from the clk_smp port, the hub's clock-source registers aside.
proc latency_of {pin side} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      dict set found $clock [expr {$side eq "early" ? $early : $late}]
    }
  }
  return $found
}

puts $report [format "%-10s %8s %8s %8s %8s %8s" clock sinks early late mean spread]
foreach clock {clk_smp clk_h clk_q} {
  set early {}
  set late {}
  set sum 0.0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match u_clock_reset.div_q* [get_full_name [$pin instance]]]} continue
    set low [latency_of $pin early]
    set high [latency_of $pin late]
    if {![dict exists $low $clock] || ![dict exists $high $clock]} continue
    lappend early [dict get $low $clock]
    lappend late [dict get $high $clock]
    set sum [expr {$sum + ([dict get $low $clock] + [dict get $high $clock]) / 2}]
  }
  set count [llength $early]
  if {!$count} {
    puts $report [format "%-10s %8d" $clock 0]
    continue
  }
  puts $report [format "%-10s %8d %8.3f %8.3f %8.3f %8.3f" $clock $count [tcl::mathfunc::min {*}$early] \
    [tcl::mathfunc::max {*}$late] [expr {$sum / $count}] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
}
puts $report ""
puts $report "early and late are the first and last arrival over all sinks, spread the range of late arrivals"
puts $report ""

# SRAM WINDOW
# Each SRAM clock pin against the registers that exchange data with its port: those whose paths end at
# its inputs and those that take its read data.
proc port_partners {pin} {
  regexp {/clk([01])$} [get_full_name $pin] -> port
  set inputs {}
  set outputs {}
  foreach macro_pin [get_pins -of_objects [$pin instance]] {
    regsub {\[.*} [get_property $macro_pin name] {} base
    if {$base in [lmap input {csb web wmask addr din} {string cat $input $port}]} { lappend inputs $macro_pin }
    if {$base eq "dout$port"} { lappend outputs $macro_pin }
  }
  set cells {}
  foreach start [get_fanin -to $inputs -startpoints_only -trace_arcs enabled] {
    if {[get_property $start is_register_clock]} { lappend cells [$start instance] }
  }
  foreach end [get_fanout -from $outputs -endpoints_only -trace_arcs enabled] {
    if {[get_property [$end instance] is_sequential]} { lappend cells [$end instance] }
  }
  set clocks {}
  foreach cell [lsort -unique $cells] {
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] { lappend clocks $clock_pin }
  }
  return $clocks
}

puts $report [format "%-50s %8s %8s %9s %8s %8s" "SRAM clock pin" late mean registers offset spread]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*" *] -filter "name =~ clk*"] {
  set late [get_property $pin arrival_max_rise]
  set arrivals [lmap partner [port_partners $pin] {get_property $partner arrival_max_rise}]
  if {![llength $arrivals]} {
    puts $report [format "%-50s %8.3f %8s" [get_full_name $pin] $late "none"]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "%-50s %8.3f %8.3f %9d %+8.3f %8.3f" [get_full_name $pin] $late $mean [llength $arrivals] \
    [expr {$late - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}
puts $report ""

# SKEW BETWEEN DOMAINS
# Capture less launch clock arrival, CRPR and derates included, over the worst paths of each pair of
# domains in both directions, for setup and for hold. Clock-gate enables are left out, since a gate
# takes its clock ahead of its registers by design.
proc clock_times {text} {
  set times {}
  set total 0.0
  set crpr 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (source latency|network delay)} $line -> delay]} {
      set total [expr {$total + $delay}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
      set crpr $delay
    } elseif {[regexp {data (arrival|required) time} $line]} {
      lappend times $total
      set total 0.0
    }
  }
  list [lindex $times 0] [lindex $times 1] $crpr
}
puts $report [format "%-10s %-10s %-6s %8s %8s  %s" launch capture check paths "worst" "worst pair"]
set worst_overall 0.0
foreach from {clk_smp clk_h clk_q clk_q_sram} {
  foreach to {clk_smp clk_h clk_q clk_q_sram} {
    if {$from eq $to} continue
    foreach side {max min} {
      set worst 0.0
      set pair ""
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -group_path_count 200 -endpoint_path_count 1]
      if {![llength $paths]} continue
      foreach path $paths {
        if {[string match */GATE [get_full_name [get_property $path endpoint]]]} continue
        with_output_to_variable text {
          report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] -path_delay $side \
            -digits 4
        }
        lassign [clock_times $text] launch capture crpr
        if {$launch eq "" || $capture eq ""} continue
        set skew [expr {$capture - $launch + ($side eq "max" ? $crpr : -$crpr)}]
        if {abs($skew) > abs($worst)} {
          set worst $skew
          set pair "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
      }
      set worst_overall [expr {max($worst_overall, abs($worst))}]
      puts $report [format "%-10s %-10s %-6s %8d %8.3f  %s" $from $to [expr {$side eq "max" ? "setup" : "hold"}] \
        [llength $paths] $worst $pair]
    }
  }
}
puts $report [format "largest skew between domains %.3f ns" $worst_overall]
puts $report ""

# SKEW
with_output_to_variable text { report_clock_skew -digits 3 }
puts $report $text
with_output_to_variable text { report_clock_skew -hold -digits 3 }
puts $report $text
with_output_to_variable text { report_clock_latency -digits 3 }
puts $report $text
close $report
