# Hooks are sourced inside a proc, so the procs here take nothing from the script's variables.
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match u_clock_reset.div_q* [get_full_name [get_cells -of_objects $pin]]]} continue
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

source $::env(WPE_ROOT)/flow/sram_window.tcl

# CONSTRAINTS BEHIND THE TREE
set_wire_rc -clock -layers {met3 met4}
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
# load that the tree gives it: the rising edge for the registers, and both edges for the SRAMs, which
# launch read data on the falling edge.
proc root_arrival {root} {
  set pin [get_pins u_clock_reset.u_mux_$root.u_cell/X]
  if {$root eq "smp"} { return [get_property $pin arrival_max_rise] }
  set fall_edge [expr {[get_property [get_clocks clk_q_sram] period] / 2}]
  expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall] - $fall_edge)}
}

set block [ord::get_db_block]
estimate_parasitics -placement
foreach root {smp q} {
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

# TAP BALANCE
# Below the designed upper tree, each tap's subtree ends at its own latency. Delay cells in front of
# the earlier taps bring each tap's latest register to within the balance margin of the latest tap of
# the register tree, and no further, since the skew limits need no more. The latest tap stays as it is.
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
foreach root {smp} {
  set taps [dict filter $latest key clock_tree_${root}_*]
  if {![dict size $taps]} continue
  set target [tcl::mathfunc::max {*}[dict values $taps]]
  puts [format "Taps of %s before balance: %.3f to %.3f" $root [tcl::mathfunc::min {*}[dict values $taps]] \
    [tcl::mathfunc::max {*}[dict values $taps]]]
  foreach {tap arrival} [lrange [lsort -stride 2 -index 1 -real -decreasing $taps] 0 7] {
    lassign [[$block findInst $tap] getLocation] x y
    puts [format "  %-40s %.3f at %.0f %.0f" $tap $arrival [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  dict for {tap arrival} $taps {
    for {set round 0} {$round < 4 && $target - $arrival > $::env(LEAF_BALANCE_MARGIN)} {incr round} {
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
        if {$now > $target} break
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

# LEAF BALANCE
# Below each tap, the leaf drivers end at their own latency, by their load. Each leaf driver whose latest
# register ends more than the given margin before its tree's latest register gets the largest delay cell
# that its gap allows, from the cells' ss delays measured in scripts/clock_cells.tcl, all in one pass.
proc leaf_latest {} {
  set latest {}
  foreach pin [all_registers -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    set net [$db_pin getNet]
    if {$net eq "NULL"} continue
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match sky130_sram_* [[[$db_pin getInst] getMaster] getName]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $latest $name] || $arrival > [dict get $latest $name]} { dict set latest $name $arrival }
  }
  return $latest
}

set leaf_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 0.87 sky130_fd_sc_hd__clkdlybuf4s25_1 0.52 \
  sky130_fd_sc_hd__clkdlybuf4s18_1 0.40 sky130_fd_sc_hd__clkdlybuf4s15_1 0.37 sky130_fd_sc_hd__dlymetal6s2s_1 0.31 \
  sky130_fd_sc_hd__clkbuf_2 0.20}
estimate_parasitics -placement
set latest [leaf_latest]
set block [ord::get_db_block]
foreach root {smp} {
  set drivers {}
  dict for {name arrival} $latest {
    set inst [$block findInst $name]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set tap_net [[$input getNet] getName]
    if {![string match clock_tree_${root}_* $tap_net]} continue
    dict set drivers $name $arrival
  }
  if {![dict size $drivers]} continue
  set target [tcl::mathfunc::max {*}[dict values $drivers]]
  set partners [sram_partner_leaves]
  set added 0
  dict for {name arrival} $drivers {
    set margin [expr {$name in $partners ? $::env(SRAM_LEAF_MARGIN) : $::env(LEAF_BALANCE_MARGIN)}]
    set gap [expr {$target - $arrival - $margin}]
    set chosen ""
    foreach {master delay} $leaf_cells {
      if {$delay <= $gap} { set chosen $master; break }
    }

    if {$chosen eq ""} continue
    set inst [$block findInst $name]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    set untouchable [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    [$input getNet] setDoNotTouch 0
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $chosen -load_pins [get_pins $name/[[$input getMTerm] getName]] \
      -buffer_name clock_leaf_delay -net_name clock_leaf_delay \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    $inst setDoNotTouch $untouchable
    incr added
  }
  estimate_parasitics -placement
  set after [dict filter [leaf_latest] script {name arrival} {dict exists $drivers $name}]
  puts [format "Leaf balance %s: %d delay cells, leaf drivers from %.3f to %.3f, before from %.3f" $root $added \
    [tcl::mathfunc::min {*}[dict values $after]] [tcl::mathfunc::max {*}[dict values $after]] \
    [tcl::mathfunc::min {*}[dict values $drivers]]]
}

# SRAM BRANCH
# Each SRAM clock pin hangs from a buffer of its own on the short branch from the divider. Delay cells
# in front of each buffer bring its pin to the mean arrival of the registers that exchange data with
# that port (its input stage and the registers that take its read data), never later than the window
# allows. The routed balance adjusts the branch again.
proc branch_arrival {net_name} {
  set pins [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]
}

set delays {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1 \
  sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__clkbuf_1}
set aim $::env(SRAM_CTS_AIM)
set block [ord::get_db_block]
estimate_parasitics -placement
set branches [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^clock_tree_q_[0-9]+_tap$}]
set slower {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
foreach name $branches {
  set inst [$block findInst $name]
  set branch_net [[[$inst findITerm X] getNet] getName]
  set sram_pin [get_full_name [lindex [get_pins -of_objects [get_nets $branch_net] -filter "direction == input"] 0]]
  set partners [port_partners $sram_pin]
  if {![llength $partners]} { error "no registers exchange data with $sram_pin" }
  set target [expr {[partner_mean $partners] - $aim}]
  set arrival [branch_arrival $branch_net]
  for {set round 0} {$round < 6 && $target - $arrival > $aim} {incr round} {
    $inst setDoNotTouch 0
    [[$inst findITerm A] getNet] setDoNotTouch 0
    set added [insert_buffer -buffer_cell [lindex $delays end] -load_pins [get_pins $name/A] \
      -buffer_name ${name}_delay$round -net_name ${name}_delay$round]
    set added_name [get_full_name $added]
    set chosen ""
    foreach master [lreverse $delays] {
      replace_cell $added_name $master
      estimate_parasitics -placement
      set now [branch_arrival $branch_net]
      if {$now > $target + $aim} break
      set chosen $master
      set arrival $now
    }
    if {$chosen eq ""} {
      remove_delay_cell $added_name
      estimate_parasitics -placement
    } else {
      replace_cell $added_name $chosen
    }
    foreach touched [list $inst [$block findInst $added_name]] {
      if {$touched eq "NULL"} continue
      $touched setDoNotTouch 1
      [[$touched findITerm A] getNet] setDoNotTouch 1
    }
    if {$chosen eq ""} break
  }

  # A gap too small for a delay cell is closed by a smaller tap.
  if {$target - $arrival > $aim} {
    $inst setDoNotTouch 0
    set kept [[$inst getMaster] getName]
    foreach master $slower {
      replace_cell $name $master
      estimate_parasitics -placement
      set now [branch_arrival $branch_net]
      if {$now > $target + $aim} break
      set kept $master
      set arrival $now
    }
    replace_cell $name $kept
    $inst setDoNotTouch 1
  }
  puts [format "SRAM branch %s (%s): %.3f against %.3f, the mean of %d registers" $name $sram_pin $arrival $target \
    [llength $partners]]
}

detailed_placement
estimate_parasitics -placement
puts "Domain means at ss after balance: [domain_means]"

# Port budgets follow the balanced trees.
source $::env(WPE_FLOW_SDC)
report_clock_latency -digits 3
report_clock_skew -digits 3

# ENABLE NETS
# Each gate copy takes the enable net of its original, which was sized for one gate, so an enable now
# reaches up to two hundred gates across the die unbuffered, with slews of tens of nanoseconds. The
# electrical repair buffers those nets before timing repair starts.
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3
repair_design
detailed_placement
estimate_parasitics -placement

# REPAIR
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# Latest register and SRAM pin after repair, by the same estimate as the balance above.
set latest_register 0.0
set latest_sram 0.0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set latest_sram [expr {max($latest_sram, $arrival)}]
  } else {
    set latest_register [expr {max($latest_register, $arrival)}]
  }
}
puts [format "Latest clock arrival at ss after repair: registers %.3f, SRAM pins %.3f" $latest_register $latest_sram]
