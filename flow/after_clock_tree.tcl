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

proc latest_register {} {
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    if {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

source $::env(WPE_ROOT)/flow/sram_window.tcl

# CLOCK WIRE ESTIMATE
# Routed and extracted at ss, the clock nets load their drivers about a third more than the platform's
# met3 and met4 figures give, and more on the longer branches. The estimate takes the capacitance of
# those layers the given number of times over, so that the balance below aims at routed delays.
set platform_rc [read [open $::env(PLATFORM_DIR)/setRC.tcl]]
foreach layer {met3 met4} {
  if {![regexp "set_layer_rc -layer $layer -capacitance (\\S+) -resistance (\\S+)" $platform_rc -> cap res]} {
    error "no $layer figures in the platform's RC settings"
  }
  set_layer_rc -layer $layer -capacitance [expr {$cap * $::env(CLOCK_WIRE_CAP_SCALE)}] -resistance $res
}
set_wire_rc -clock -layers {met3 met4}

# LEGAL PLACES
# The tree's cells and gate copies stand where the tree script put them, over other cells. They are
# legalized before any balance is timed, since legalization moves them and their registers.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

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

# REGION BRANCHES AND TAPS
# The latest register below each region branch and below each tap.
proc below_latest {pattern} {
  set latest {}
  foreach pin [all_registers -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[string match sky130_sram_* [[[$db_pin getInst] getMaster] getName]]} continue
    set net [$db_pin getNet]
    set arrival [get_property $pin arrival_max_rise]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[regexp $pattern [$inst getName] -> key]} {
        if {![dict exists $latest $key] || $arrival > [dict get $latest $key]} { dict set latest $key $arrival }
        break
      }
      set input NULL
      foreach name {CLK A} {
        set input [$inst findITerm $name]
        if {$input ne "NULL"} break
      }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  return $latest
}

# The largest slew at the clock inputs that a cell's output net reaches.
proc load_slew {name} {
  set worst 0.0
  set inst [[ord::get_db_block] findInst $name]
  set output [$inst findITerm X]
  if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# LEAF SPLIT
# A leaf driver whose registers see more than the leaf slew limit gets a second copy beside it, which
# takes the half of its registers that lies farther along the group's longer side. The sign-off holds
# register clock pins to 150 ps at typical, and the larger groups near the hub can exceed that.
proc leaf_split {limit} {
  set block [ord::get_db_block]
  set over {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *lclkp* $master] && ![string match clock_tree_smp_leaf* [$inst getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    if {[load_slew [$inst getName]] > $limit} { lappend over $inst }
  }
  foreach inst $over {
    set gated [string match *lclkp* [[$inst getMaster] getName]]
    set output [$inst findITerm [expr {$gated ? "GCLK" : "X"}]]
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend loads [list [$box xMin] [$box yMin] $iterm]
    }
    if {[llength $loads] < 2} continue
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
    foreach pin [expr {$gated ? {CLK GATE SCE} : {A}}] {
      # A derivative's planned scan_en nets are dont_touch for the repairs, not for the split.
      set input [[$inst findITerm $pin] getNet]
      set held [$input isDoNotTouch]
      $input setDoNotTouch 0
      [$copy findITerm $pin] connect $input
      $input setDoNotTouch $held
    }
    set net [odb::dbNet_create $block [$inst getName]_split_out]
    $net setSigType CLOCK
    [$copy findITerm [expr {$gated ? "GCLK" : "X"}]] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $moved {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $copy setPlacementStatus PLACED
    $copy setDoNotTouch 1
  }
  return [llength $over]
}

set block [ord::get_db_block]
estimate_parasitics -placement
set splits [leaf_split $::env(CLOCK_LEAF_SLEW)]
detailed_placement
estimate_parasitics -placement
puts "Leaf split: $splits leaf drivers over [format %.2f $::env(CLOCK_LEAF_SLEW)] ns of slew split in two"

# The latest register of each leaf driver, and the tap above it.
proc leaf_tap_latest {} {
  set latest {}
  foreach pin [all_registers -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[string match sky130_sram_* [[[$db_pin getInst] getMaster] getName]]} continue
    set driver NULL
    foreach candidate [[$db_pin getNet] getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} continue
    set leaf [[$driver getInst] getName]
    set arrival [get_property $pin arrival_max_rise]
    if {[dict exists $latest $leaf] && [lindex [dict get $latest $leaf] 0] >= $arrival} continue
    set tap ""
    set inst [$driver getInst]
    for {set depth 0} {$depth < 16} {incr depth} {
      set input NULL
      foreach name {CLK A} {
        set input [$inst findITerm $name]
        if {$input ne "NULL"} break
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set above NULL
      foreach candidate [[$input getNet] getITerms] {
        if {[$candidate isOutputSignal]} { set above [$candidate getInst] }
      }
      if {$above eq "NULL"} break
      if {[regexp {^clock_tree_smp_[0-9]+_[0-9]+_[0-9]+_tap$} [$above getName]]} { set tap [$above getName]; break }
      set inst $above
    }
    dict set latest $leaf [list $arrival $tap]
  }
  return $latest
}

# Below each tap the leaf drivers end at their own latency, by their load: a gate with one register
# is early. Each leaf driver that ends more than the margin before its tap's latest register goes one
# size down at a time, as long as it stays before that latest and the slew at its registers within
# the leaf limit.
set leaf_sizes {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1 \
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set block [ord::get_db_block]
estimate_parasitics -placement
set resized_leaves 0
for {set round 0} {$round < 2} {incr round} {
  set leaves [leaf_tap_latest]
  set tap_latest {}
  dict for {leaf entry} $leaves {
    lassign $entry arrival tap
    if {$tap eq ""} continue
    if {![dict exists $tap_latest $tap] || $arrival > [dict get $tap_latest $tap]} { dict set tap_latest $tap $arrival }
  }
  set changed {}
  dict for {leaf entry} $leaves {
    lassign $entry arrival tap
    if {$tap eq "" || [dict get $tap_latest $tap] - $arrival <= $::env(LEAF_SIZE_MARGIN)} continue
    set inst [$block findInst $leaf]
    set master [[$inst getMaster] getName]
    set size [lsearch -exact $leaf_sizes $master]
    if {$size < 0 || $size == 2 || $size == 5} continue
    $inst setDoNotTouch 0
    replace_cell $leaf [lindex $leaf_sizes [expr {$size + 1}]]
    $inst setDoNotTouch 1
    dict set changed $leaf [list $master [dict get $tap_latest $tap]]
  }
  estimate_parasitics -placement
  set now [leaf_tap_latest]
  dict for {leaf change} $changed {
    lassign $change previous limit
    if {[lindex [dict get $now $leaf] 0] > $limit || [load_slew $leaf] > $::env(CLOCK_LEAF_SLEW)} {
      set inst [$block findInst $leaf]
      $inst setDoNotTouch 0
      replace_cell $leaf $previous
      $inst setDoNotTouch 1
    } else {
      incr resized_leaves
    }
  }
  estimate_parasitics -placement
}
puts "Leaf sizing: $resized_leaves steps down"

# Region branches and taps that end early go down in size before any delay cell is added, because a
# smaller cell draws less power than a delay cell in front of a large one. Each goes one size down at
# a time while its latest register stays the margin before the tree's latest and the slew at its loads
# within the limit: first the cells that start the region branches, then the taps.
proc size_down {pattern sizes margin} {
  set block [ord::get_db_block]
  set steps 0
  for {set round 0} {$round < [llength $sizes] - 1} {incr round} {
    set cells [below_latest $pattern]
    set limit [expr {[tcl::mathfunc::max {*}[dict values $cells]] - $margin}]
    set changed {}
    dict for {key arrival} $cells {
      if {$arrival >= $limit - $margin} continue
      set inst [$block findInst $key]
      if {$inst eq "NULL"} continue
      set size [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$size < 0 || $size >= [llength $sizes] - 1} continue
      $inst setDoNotTouch 0
      replace_cell $key [lindex $sizes [expr {$size + 1}]]
      $inst setDoNotTouch 1
      dict set changed $key [lindex $sizes $size]
    }
    estimate_parasitics -placement
    set now [below_latest $pattern]
    dict for {key previous} $changed {
      if {[dict get $now $key] > $limit || [load_slew $key] > $::env(CLOCK_TREE_SLEW)} {
        set inst [$block findInst $key]
        $inst setDoNotTouch 0
        replace_cell $key $previous
        $inst setDoNotTouch 1
      } else {
        incr steps
      }
    }
    estimate_parasitics -placement
  }
  return $steps
}

set block [ord::get_db_block]
set tap_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
estimate_parasitics -placement
puts "Region branch sizing: [size_down {^(clock_tree_smp_[0-9]+_[0-9]+_r0)$} $tap_sizes $::env(TAP_SIZE_MARGIN)] steps down"
puts "Tap sizing: [size_down {^(clock_tree_smp_[0-9]+_[0-9]+_[0-9]+_tap)$} $tap_sizes $::env(TAP_SIZE_MARGIN)] steps down"

# Each region branch whose latest register ends more than the region margin before the tree's latest
# gets delay cells at its start, one region at a time rather than one leaf at a time. Delay cells are
# slowed by the few microns of wire that legalization gives them, so each round is legalized before
# it is timed, and a region that ends up past the latest has its last delay cell one step smaller.
set region_delays {sky130_fd_sc_hd__clkdlybuf4s50_1 0.87 sky130_fd_sc_hd__clkdlybuf4s25_1 0.52 \
  sky130_fd_sc_hd__clkdlybuf4s18_1 0.40 sky130_fd_sc_hd__clkdlybuf4s15_1 0.37 sky130_fd_sc_hd__dlymetal6s2s_1 0.31 \
  sky130_fd_sc_hd__clkbuf_2 0.20}
set region_steps [dict keys $region_delays]
set region_pattern {^(clock_tree_smp_[0-9]+_[0-9]+)_r0$}
set regions [below_latest $region_pattern]
set target [tcl::mathfunc::max {*}[dict values $regions]]
puts [format "Regions before balance: %.3f to %.3f" [tcl::mathfunc::min {*}[dict values $regions]] $target]
for {set round 0} {$round < 4} {incr round} {
  set changes 0
  dict for {region arrival} $regions {
    set first [$block findInst ${region}_r0]
    set feeder NULL
    foreach candidate [[[$first findITerm A] getNet] getITerms] {
      if {[$candidate isOutputSignal]} { set feeder [$candidate getInst] }
    }
    if {$feeder ne "NULL" && ![string match ${region}_r0_delay* [$feeder getName]]} { set feeder NULL }
    if {$arrival > $target + $::env(REGION_BALANCE_MARGIN) / 2 && $feeder ne "NULL"} {
      set step [lsearch -exact $region_steps [[$feeder getMaster] getName]]
      $feeder setDoNotTouch 0
      if {$step >= 0 && $step < [llength $region_steps] - 1} {
        replace_cell [$feeder getName] [lindex $region_steps [expr {$step + 1}]]
        $feeder setDoNotTouch 1
      } else {
        [[$feeder findITerm A] getNet] setDoNotTouch 0
        [[$feeder findITerm X] getNet] setDoNotTouch 0
        remove_delay_cell [$feeder getName]
      }
      incr changes
      continue
    }
    set gap [expr {$target - $arrival - $::env(REGION_BALANCE_MARGIN) / 2}]
    if {$target - $arrival <= $::env(REGION_BALANCE_MARGIN)} continue
    set chosen ""
    foreach {master delay} $region_delays {
      if {$delay <= $gap} { set chosen $master; break }
    }
    if {$chosen eq ""} continue
    $first setDoNotTouch 0
    [[$first findITerm A] getNet] setDoNotTouch 0
    lassign [$first getLocation] x y
    set cell [insert_buffer -buffer_cell $chosen -load_pins [get_pins ${region}_r0/A] -buffer_name ${region}_r0_delay \
      -net_name ${region}_r0_delay -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
    $first setDoNotTouch 1
    [$block findInst [get_full_name $cell]] setDoNotTouch 1
    incr changes
  }
  detailed_placement
  estimate_parasitics -placement
  set regions [below_latest $region_pattern]
  if {!$changes} break
}
set region_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_tree_smp_[0-9]+_[0-9]+_r0_delay} [$inst getName]]} { incr region_cells }
}
puts [format "Regions after balance: %.3f to %.3f, %d delay cells" [tcl::mathfunc::min {*}[dict values $regions]] \
  [tcl::mathfunc::max {*}[dict values $regions]] $region_cells]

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
  detailed_placement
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
puts [format "Latest register at ss after legalization: %.3f" [latest_register]]
puts "Domain means at ss after balance: [domain_means]"

# Port budgets follow the balanced trees.
source $::env(WPE_FLOW_SDC)
report_clock_latency -digits 3
report_clock_skew -digits 3

puts [format "Latest register at ss after balance: %.3f" [latest_register]]

# ENABLE NETS
# Each gate copy takes the enable net of its original, which was sized for one gate, so an enable now
# reaches up to two hundred gates across the die unbuffered, with slews of tens of nanoseconds. The
# electrical repair buffers those nets before timing repair starts.
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3
repair_design
detailed_placement
estimate_parasitics -placement
puts [format "Latest register at ss after the enable repair: %.3f" [latest_register]]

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
