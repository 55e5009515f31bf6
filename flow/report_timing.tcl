foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

set report [open $::env(TIMING_REPORT) w]
puts $report "mode $::env(TIMING_MODE), ss_100C_1v60, ideal clocks, placement parasitics"
puts $report ""

# CONSTRAINTS
# The count that the CI target fails on. Registers whose clock is held constant in this mode (the hub's
# clock-source registers while the chains shift) are no endpoints.
check_setup -verbose > $::env(TIMING_REPORT).setup
set setup [open $::env(TIMING_REPORT).setup]
set listing 0
set unconstrained {}
set held {}
foreach line [split [read $setup] "\n"] {
  if {[string match "Warning:*" $line]} {
    set listing [string match "*unconstrained endpoint*" $line]
    continue
  }
  if {!$listing || [string trim $line] eq ""} continue
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  set clock_held 0
  if {[llength $pin] && ![$pin is_top_level_port]} {
    foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock == 1"] {
      if {[sta::pin_sim_logic_value $clock_pin] in {0 1}} { set clock_held 1 }
    }
  }
  if {$clock_held} { lappend held $name } else { lappend unconstrained $name }
}
close $setup
puts $report [format "%-28s %d" "unconstrained endpoints" [llength $unconstrained]]
puts $report [format "%-28s %d" "endpoints on held clocks" [llength $held]]
foreach name $unconstrained { puts $report "  unconstrained: $name" }
puts $report ""

# SLACK BY CLOCK
proc cell_count {path_end} {
  set cells 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [$pin is_driver]} { incr cells }
  }
  # The launching register's output is no logic.
  expr {max($cells - 1, 0)}
}

puts $report [format "%-10s %10s %12s %10s" clock "WNS (ns)" "TNS (ns)" failing]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set worst [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
  set failing [find_timing_paths -path_delay max -path_group $clock -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path_end $failing { set total [expr {$total + [get_property $path_end slack]}] }
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  puts $report [format "%-10s %10s %12.3f %10d" $clock $wns $total [llength $failing]]
}
puts $report ""

# WORST PATHS
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  puts $report "worst paths to $clock"
  puts $report [format "  %8s %6s  %-60s %s" slack cells start end]
  foreach path_end [find_timing_paths -path_delay max -path_group $clock -group_path_count 10 -endpoint_path_count 1] {
    puts $report [format "  %8.3f %6d  %-60s %s" [get_property $path_end slack] [cell_count $path_end] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  puts $report ""
}
close $report

report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 \
  > $::env(TIMING_REPORT).paths
report_checks -path_delay min -group_path_count 3 -digits 3 >> $::env(TIMING_REPORT).paths
