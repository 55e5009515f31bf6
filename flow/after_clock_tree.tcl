# Hooks are sourced inside a proc, so the procs here take nothing from the script's variables.
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match u_clock_reset.div_* [get_full_name [get_cells -of_objects $pin]]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc domain_means {} {
  set means {}
  foreach clock {clk_smp clk_h clk_q} { dict set means $clock [mean_arrival $clock] }
  return $means
}

# CONSTRAINTS BEHIND THE TREE
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(WPE_FLOW_SDC)

# DOMAIN BALANCE
# The trees are balanced within each domain only, and the largest one ends latest. A delay cell behind
# each earlier domain's mux brings its mean register arrival at the slow corner to within a tenth of a
# nanosecond of the latest. Behind the mux it delays scan_clk as well, so that the shift mode stays
# balanced too. Each cell is tried from the largest down until it no longer overshoots.
set delays {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1 \
  sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__clkbuf_1}
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {double([$core xMin] + [$core xMax]) / 2 / [$block getDbUnitsPerMicron]}]
set centre_y [expr {double([$core yMin] + [$core yMax]) / 2 / [$block getDbUnitsPerMicron]}]
set means [domain_means]
puts "Domain means at ss before balance: $means"
set latest [tcl::mathfunc::max {*}[dict values $means]]
dict for {clock mean} $means {
  if {$latest - $mean <= 0.1} continue
  set root [string map {clk_ {}} $clock]
  set mux [$block findInst u_clock_reset.u_mux_$root.u_cell]
  $mux setDoNotTouch 0
  set added [insert_buffer -buffer_cell [lindex $delays 0] -net [[[$mux findITerm X] getNet] getName] \
    -buffer_name u_clock_reset.balance_$root -net_name u_clock_reset.balance_$root \
    -location [list $centre_x [expr {$centre_y + 4.0}]]]
  $mux setDoNotTouch 1
  set name [get_full_name $added]
  foreach master $delays {
    replace_cell $name $master
    estimate_parasitics -placement
    set now [mean_arrival $clock]
    puts [format "  %s: %s gives %.3f against %.3f" $clock $master $now $latest]
    if {$now <= $latest + 0.05} break
  }
  [$block findInst $name] setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement
puts "Domain means at ss after balance: [domain_means]"

# Port budgets follow the balanced trees.
source $::env(WPE_FLOW_SDC)
report_clock_latency -digits 3
report_clock_skew -digits 3

# REPAIR
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
