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

# A delay cell that turns out too slow is taken out again, its loads back on its input net.
proc remove_delay_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} continue
    set untouchable [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $untouchable
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# HUB CELLS
# Each scan mux gets the cell that passes its functional clock soonest at the slow corner, against the
# load that the tree gives it. The delay cell ahead of the clk_smp mux then gets the largest delay that
# keeps the clk_smp root no later than the divided roots, so that the undivided domain needs no more
# delay than the divided ones.
proc root_arrival {root} {
  get_property [get_pins u_clock_reset.u_mux_$root.u_cell/X] arrival_max_rise
}

set block [ord::get_db_block]
estimate_parasitics -placement
foreach root {smp h q} {
  set name u_clock_reset.u_mux_$root.u_cell
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  set best ""
  foreach master $::env(HUB_MUX_CELLS) {
    replace_cell $name $master
    estimate_parasitics -placement
    set arrival [root_arrival $root]
    if {$best eq "" || $arrival < $best_arrival} {
      set best $master
      set best_arrival $arrival
    }
  }
  replace_cell $name $best
  $inst setDoNotTouch 1
  puts [format "Hub mux %s: %s, root at %.3f" $root $best $best_arrival]
}
set delay_name [get_full_name [get_cells u_clock_reset.u_delay_smp*]]
set delay_inst [$block findInst $delay_name]
$delay_inst setDoNotTouch 0
estimate_parasitics -placement
set divided [expr {min([root_arrival h], [root_arrival q])}]
set chosen [lindex $::env(HUB_DELAY_CELLS) 0]
foreach master $::env(HUB_DELAY_CELLS) {
  replace_cell $delay_name $master
  estimate_parasitics -placement
  if {[root_arrival smp] > $divided} break
  set chosen $master
}
replace_cell $delay_name $chosen
$delay_inst setDoNotTouch 1
estimate_parasitics -placement
puts [format "Hub delay cell %s: clk_smp root at %.3f, divided roots from %.3f" $chosen [root_arrival smp] $divided]

# TAP BALANCE
# Below the designed upper tree, each tap's subtree ends at its own latency. Delay cells in front of
# the earlier taps bring each tap's latest register to within a tenth of a nanosecond of the latest
# tap of all three domains, which aligns the domains as well.
proc tap_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match clock_tree_*_tap [$inst getName]]} { return [$inst getName] }
    set input NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc tap_latest {} {
  set latest {}
  foreach pin [all_registers -clock_pins] {
    set tap [tap_of [sta::sta_to_db_pin $pin]]
    if {$tap eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $latest $tap] || $arrival > [dict get $latest $tap]} { dict set latest $tap $arrival }
  }
  return $latest
}

set tap_delays {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1 \
  sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
set block [ord::get_db_block]
estimate_parasitics -placement
set latest [tap_latest]
if {[dict size $latest]} { set target [tcl::mathfunc::max {*}[dict values $latest]] }
foreach root {smp h q} {
  set taps [dict filter $latest key clock_tree_${root}_*]
  if {![dict size $taps]} continue
  puts [format "Taps of %s before balance: %.3f to %.3f" $root [tcl::mathfunc::min {*}[dict values $taps]] \
    [tcl::mathfunc::max {*}[dict values $taps]]]
  foreach {tap arrival} [lrange [lsort -stride 2 -index 1 -real -decreasing $taps] 0 7] {
    lassign [[$block findInst $tap] getLocation] x y
    puts [format "  %-40s %.3f at %.0f %.0f" $tap $arrival [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  dict for {tap arrival} $taps {
    for {set round 0} {$round < 4 && $target - $arrival > 0.1} {incr round} {
      set inst [$block findInst $tap]
      set input_net [[$inst findITerm A] getNet]
      $inst setDoNotTouch 0
      $input_net setDoNotTouch 0
      set added [insert_buffer -buffer_cell [lindex $tap_delays 0] -load_pins [get_pins $tap/A] \
        -buffer_name ${tap}_delay -net_name ${tap}_delay]
      set name [get_full_name $added]
      set chosen ""
      foreach master [lreverse $tap_delays] {
        replace_cell $name $master
        estimate_parasitics -placement
        set now [dict get [tap_latest] $tap]
        if {$now > $target + 0.05} break
        set chosen $master
        set arrival $now
      }
      if {$chosen eq ""} {
        remove_delay_cell $name
        estimate_parasitics -placement
      } else {
        replace_cell $name $chosen
      }
      foreach touched [list $inst [$block findInst $name]] {
        if {$touched eq "NULL"} continue
        $touched setDoNotTouch 1
        [[$touched findITerm A] getNet] setDoNotTouch 1
      }
      if {$chosen eq ""} break
    }
  }
  set taps [dict filter [tap_latest] key clock_tree_${root}_*]
  puts [format "Taps of %s after balance: %.3f to %.3f" $root [tcl::mathfunc::min {*}[dict values $taps]] \
    [tcl::mathfunc::max {*}[dict values $taps]]]
}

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
  set root_loads [lmap iterm [[[$mux findITerm X] getNet] getITerms] {$iterm getInst}]
  set untouchable [lmap inst $root_loads {$inst isDoNotTouch}]
  foreach inst $root_loads { $inst setDoNotTouch 0 }
  set added [insert_buffer -buffer_cell [lindex $delays end] -net [[[$mux findITerm X] getNet] getName] \
    -buffer_name u_clock_reset.balance_$root -net_name u_clock_reset.balance_$root \
    -location [list $centre_x [expr {$centre_y + 4.0}]]]
  foreach inst $root_loads state $untouchable { $inst setDoNotTouch $state }
  set name [get_full_name $added]
  set best_mean $mean

  # From the smallest cell up, the largest that does not overshoot stays. Where even the smallest
  # overshoots, the domain is left as it is.
  set chosen ""
  foreach master [lreverse $delays] {
    replace_cell $name $master
    estimate_parasitics -placement
    set now [mean_arrival $clock]
    puts [format "  %s: %s gives %.3f against %.3f" $clock $master $now $latest]
    if {$now > $latest + 0.05} break
    set chosen $master
  }
  if {$chosen eq ""} {
    remove_delay_cell $name

    # A slower mux cell is the finest step left.
    set mux_name u_clock_reset.u_mux_$root.u_cell
    $mux setDoNotTouch 0
    set chosen [[$mux getMaster] getName]
    foreach master $::env(HUB_MUX_CELLS) {
      replace_cell $mux_name $master
      estimate_parasitics -placement
      set now [mean_arrival $clock]
      puts [format "  %s: mux %s gives %.3f against %.3f" $clock $master $now $latest]
      if {$now <= $latest + 0.05 && $now > $best_mean} {
        set chosen $master
        set best_mean $now
      }
    }
    replace_cell $mux_name $chosen
    $mux setDoNotTouch 1
    continue
  }
  replace_cell $name $chosen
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
