# LIBRARIES AND LAYOUT
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(BALANCE_INPUT)
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# Extracted at the slow corner with the kit's rules and via resistances, as the clock report reads them.
foreach {layer ohms} $::env(ECO_VIA_OHMS) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
file mkdir $::env(ECO_DIR)
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(ECO_SLOW_RULES)
write_spef $::env(ECO_DIR)/balance.spef
read_spef $::env(ECO_DIR)/balance.spef
set ::clock_tree_built 1
read_sdc $::env(WPE_ROOT)/constraints/wpe_func.sdc
set_propagated_clock [all_clocks]

# LEAF DRIVERS
# The latest register of each leaf driver (the cell that drives it) in the one register tree, which
# holds clk_smp, clk_h and clk_q. The SRAM pins are the branch's, below.
proc leaf_latest {} {
  set latest {smp {}}
  foreach clock {clk_smp clk_h clk_q} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {[string match u_clock_reset.div_q* [[$db_pin getInst] getName]]} continue
      set driver NULL
      foreach candidate [[$db_pin getNet] getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq "NULL"} continue
      set name [[$driver getInst] getName]
      set arrival [get_property $pin arrival_max_rise]
      if {![dict exists $latest smp $name] || $arrival > [dict get $latest smp $name]} {
        dict set latest smp $name $arrival
      }
    }
  }
  return $latest
}

proc spread {latest tree} {
  set arrivals [dict values [dict get $latest $tree]]
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# SRAM BRANCH
# Each SRAM clock pin hangs from a tap of its own. Routing moves the pins against the registers that
# exchange data with them, so each pass also takes each pin back to the aim below their mean: a delay cell in front of an early tap, or a tap one size down or up.
source $::env(WPE_ROOT)/flow/sram_window.tcl

proc sram_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clock_tree_q_[0-9]+_tap$} [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set pins [lsearch -all -inline -regexp [lmap pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      get_full_name $pin
    }] {/clk[01]$}]
    if {[llength $pins] != 1} { error "tap [$inst getName] drives [llength $pins] SRAM clock pins" }
    dict set taps [$inst getName] [lindex $pins 0]
  }
  return $taps
}

proc sram_offsets {} {
  set offsets {}
  dict for {tap pin} [sram_taps] {
    set partners [port_partners $pin]
    if {![llength $partners]} { error "no registers exchange data with $pin" }
    dict set offsets $tap [expr {[get_property [get_pins $pin] arrival_max_rise] - [partner_mean $partners]}]
  }
  return $offsets
}

proc sram_report {label} {
  set offsets [dict values [sram_offsets]]
  puts [format "SRAM pins less their registers' mean %s: %.3f to %.3f" $label \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

proc sram_pass {pass} {
  global delay_cells
  set block [ord::get_db_block]
  set sizes {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  set half $::env(SRAM_AIM)
  set touched {}
  dict for {tap offset} [sram_offsets] {
    set offset [expr {$offset + $::env(SRAM_AIM)}]
    set inst [$block findInst $tap]
    set size [lsearch -exact $sizes [[$inst getMaster] getName]]
    set feeder NULL
    foreach candidate [[[$inst findITerm A] getNet] getITerms] {
      if {[$candidate isOutputSignal]} { set feeder [$candidate getInst] }
    }
    if {$offset > $half && $size >= 0 && $size < [llength $sizes] - 1} {
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
      $inst setDoNotTouch 1
      lappend touched $inst
    } elseif {$offset > $half && $feeder ne "NULL" && [regexp {clock_sram_delay|_tap_delay} [$feeder getName]]} {
      # A late pin whose tap is at full size gets its delay cell one step smaller.
      set steps [dict keys $delay_cells]
      set index [lsearch -exact $steps [[$feeder getMaster] getName]]
      if {$index >= 0 && $index < [llength $steps] - 1} {
        set untouchable [$feeder isDoNotTouch]
        $feeder setDoNotTouch 0
        $feeder swapMaster [[ord::get_db] findMaster [lindex $steps [expr {$index + 1}]]]
        $feeder setDoNotTouch $untouchable
        lappend touched $feeder
      } else {
        # At the smallest step the delay cell goes, and the tap takes its input net again.
        set input_net [[$feeder findITerm A] getNet]
        set output_net [[$feeder findITerm X] getNet]
        $feeder setDoNotTouch 0
        $inst setDoNotTouch 0
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $input_net
        $inst setDoNotTouch 1
        odb::dbInst_destroy $feeder
        odb::dbNet_destroy $output_net
        lappend touched $inst
      }
    } elseif {$offset < -$half} {
      set chosen ""
      foreach {master delay} $delay_cells {
        if {$delay * $::env(CLOCK_BALANCE_SCALE) <= -$offset - $half} { set chosen $master; break }
      }
      if {$chosen ne ""} {
        $inst setDoNotTouch 0
        [[$inst findITerm A] getNet] setDoNotTouch 0
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $chosen -load_pins [get_pins $tap/A] -buffer_name clock_sram_delay \
          -net_name clock_sram_delay -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        $inst setDoNotTouch 1
      } elseif {$size > 0} {
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size - 1}]]]
        $inst setDoNotTouch 1
      } else {
        continue
      }
      lappend touched $inst
    }
  }
  return $touched
}

# BALANCE
# Routing lengthens some leaf groups more than others. Each leaf driver whose latest register ends more
# than the margin before the tree's latest register gets the largest delay cell that its gap allows, from
# the cells' ss delays measured by scripts/clock_cells.tcl, scaled up for the wire and load that a cell
# brings in place, so that a pass falls short of the target rather than past it. In the last pass, one whose gap is too small
# for a cell but over the resize step goes one size down. The common target keeps the two trees together for the
# paths between clk_q and the others. Each pass is routed in place and extracted again, and the next
# pass works on what is left against the same target.
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 0.87 sky130_fd_sc_hd__clkdlybuf4s25_1 0.52 \
  sky130_fd_sc_hd__clkdlybuf4s18_1 0.40 sky130_fd_sc_hd__clkdlybuf4s15_1 0.37 sky130_fd_sc_hd__dlymetal6s2s_1 0.31 \
  sky130_fd_sc_hd__clkbuf_2 0.20}

proc balance_pass {pass target} {
  global delay_cells
  set block [ord::get_db_block]
  set latest [leaf_latest]
  remove_fillers
  set standing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend standing $inst }
  }
  global_route -start_incremental
  set added 0
  set resized {}
  set smaller_delays {}
  foreach {master delay} $delay_cells { lappend smaller_delays $master }
  foreach tree {smp} {
    dict for {name arrival} [dict get $latest $tree] {
      set inst [$block findInst $name]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} { set input [$inst findITerm A] }

      # The registers that exchange data with an SRAM are brought together at their own latest.
      if {$name in $::partners} {
        set goal $::partner_target
        set margin $::env(SRAM_LEAF_MARGIN)
      } else {
        set goal $target
        set margin $::env(CLOCK_BALANCE_MARGIN)
      }

      # A leaf driver that an earlier pass took past its goal gets its delay cell one step smaller.
      if {$arrival > $goal + $margin / 2} {
        set feeder NULL
        foreach candidate [[$input getNet] getITerms] {
          if {[$candidate isOutputSignal]} { set feeder [$candidate getInst] }
        }
        if {$feeder ne "NULL" && [string match clock_routed_delay* [$feeder getName]]} {
          set index [lsearch -exact $smaller_delays [[$feeder getMaster] getName]]
          if {$index >= 0 && $index < [llength $smaller_delays] - 1} {
            $feeder swapMaster [[ord::get_db] findMaster [lindex $smaller_delays [expr {$index + 1}]]]
            lappend resized $feeder
          }
        }
        continue
      }
      # The registers that exchange data with an SRAM must end within 0.15 ns of each other, a band
      # from their margin below the goal to a little above it. A leaf far below takes the largest cell
      # that keeps it in the band. A smaller leaf driver would be finer, but it breaks the clock slew
      # limit at typical (205 ps on 67 pins in r17).
      set gap [expr {$goal - $arrival - $margin}]
      set chosen ""
      if {$name in $::partners} {
        if {$goal - $arrival > $::env(SRAM_LEAF_RESIZE)} {
          foreach {master delay} $delay_cells {
            if {$delay * $::env(CLOCK_BALANCE_SCALE) <= $goal - $arrival + 0.04} { set chosen $master; break }
          }
        } elseif {$target - $arrival > $::env(SRAM_LEAF_FLOOR)} {
          # Below the floor the skew limits win over the window: the smallest cell goes in.
          set chosen [lindex $delay_cells end-1]
        }
      } else {
        foreach {master delay} $delay_cells {
          if {$delay * $::env(CLOCK_BALANCE_SCALE) <= $gap} { set chosen $master; break }
        }
      }
      if {$chosen eq ""} continue
      set untouchable [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      [$input getNet] setDoNotTouch 0
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $chosen -load_pins [get_pins $name/[[$input getMTerm] getName]] \
        -buffer_name clock_routed_delay -net_name clock_routed_delay \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      $inst setDoNotTouch $untouchable
      incr added
    }
  }
  set sram_touched [sram_pass $pass]
  lappend resized {*}$sram_touched
  set sram_moves [llength $sram_touched]
  puts "Clock balance pass $pass: $added delay cells, [llength $resized] cells resized, $sram_moves SRAM taps changed"
  foreach inst $standing { if {![catch {$inst getName}] && $inst ni $resized} { $inst setPlacementStatus LOCKED } }
  detailed_placement
  foreach inst $standing { if {![catch {$inst getName}]} { $inst setPlacementStatus PLACED } }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_balance_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract_parasitics -ext_model_file $::env(ECO_SLOW_RULES)
  write_spef $::env(ECO_DIR)/balance.spef
  read_spef $::env(ECO_DIR)/balance.spef
  set latest [leaf_latest]
  puts [format "Leaf drivers after pass %d: %.3f to %.3f" $pass {*}[spread $latest smp]]
  sram_report "after pass $pass"
}

# REGION PASS
# Routing moves whole regions against each other, by the length and detours of their branches. Before
# the leaf passes, each region branch whose latest register ends more than the region margin before the
# tree's latest gets a delay cell in front of its first cell, where the slew from the root is sharp, so
# that one cell moves the whole region. A delay cell there drives a single buffer input, so its table
# delay is taken with a smaller scale than a leaf's.
proc region_latest {} {
  set latest {}
  foreach clock {clk_smp clk_h clk_q} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      set inst [$db_pin getInst]
      if {[string match u_clock_reset.div_q* [$inst getName]]} continue
      if {[string match sky130_sram_* [[$inst getMaster] getName]]} continue
      set arrival [get_property $pin arrival_max_rise]
      set net [$db_pin getNet]
      for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        set driver NULL
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "NULL"} break
        if {[regexp {^clock_tree_smp_[0-9]+_[0-9]+_r0$} [$driver getName]]} {
          set name [$driver getName]
          if {![dict exists $latest $name] || $arrival > [dict get $latest $name]} { dict set latest $name $arrival }
          break
        }
        set input NULL
        foreach pin_name {CLK A} {
          set input [$driver findITerm $pin_name]
          if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
      }
    }
  }
  return $latest
}

proc region_pass {} {
  global delay_cells
  set block [ord::get_db_block]
  set regions [region_latest]
  set target [tcl::mathfunc::max {*}[dict values $regions]]
  puts [format "Regions before the region pass: %.3f to %.3f" [tcl::mathfunc::min {*}[dict values $regions]] $target]
  remove_fillers
  set standing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend standing $inst }
  }
  global_route -start_incremental
  set added 0
  dict for {name arrival} $regions {
    set gap [expr {$target - $arrival - $::env(CLOCK_REGION_MARGIN) / 2}]
    if {$target - $arrival <= $::env(CLOCK_REGION_MARGIN)} continue
    set chosen ""
    foreach {master delay} $delay_cells {
      if {$delay * $::env(CLOCK_REGION_SCALE) <= $gap} { set chosen $master; break }
    }
    if {$chosen eq ""} continue
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    [[$inst findITerm A] getNet] setDoNotTouch 0
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $chosen -load_pins [get_pins $name/A] -buffer_name ${name}_routed_delay \
      -net_name ${name}_routed_delay -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    $inst setDoNotTouch 1
    incr added
  }
  puts "Region pass: $added delay cells"
  foreach inst $standing { if {![catch {$inst getName}]} { $inst setPlacementStatus LOCKED } }
  detailed_placement
  foreach inst $standing { if {![catch {$inst getName}]} { $inst setPlacementStatus PLACED } }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_balance_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract_parasitics -ext_model_file $::env(ECO_SLOW_RULES)
  write_spef $::env(ECO_DIR)/balance.spef
  read_spef $::env(ECO_DIR)/balance.spef
  set regions [region_latest]
  puts [format "Regions after the region pass: %.3f to %.3f" [tcl::mathfunc::min {*}[dict values $regions]] \
    [tcl::mathfunc::max {*}[dict values $regions]]]
}

# REGION DELAY REMOVAL
# The clock-tree stage puts delay cells in front of the regions that its wire estimate finds early. A
# far region can grow more on routing than the estimate says and end up the latest behind such a cell
# (run g4: 4.05 ns behind 0.29 ns of delay). Every region whose latest register routing left more than
# the region margin after the latest of the regions without a delay cell loses its delay cells, routed
# in place, and the region passes below balance it again from the routed wires.
proc region_delays {name} {
  set block [ord::get_db_block]
  set cells {}
  set net [[[$block findInst $name] findITerm A] getNet]
  while {1} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "NULL" || ![string match [string range $name 0 end-3]_r0_delay* [$driver getName]]} break
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

set regions [region_latest]
set plain {}
dict for {name arrival} $regions {
  if {![llength [region_delays $name]]} { lappend plain $arrival }
}
set removed 0
if {[llength $plain]} {
  set ceiling [expr {[tcl::mathfunc::max {*}$plain] + $::env(CLOCK_REGION_MARGIN)}]
  set late [dict filter $regions script {name arrival} { expr {$arrival > $ceiling && [llength [region_delays $name]]} }]
  if {[dict size $late]} {
    remove_fillers
    set standing {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} { lappend standing $inst }
    }
    global_route -start_incremental
    dict for {name arrival} $late {
      foreach cell [region_delays $name] {
        set input [[$cell findITerm A] getNet]
        set output [[$cell findITerm X] getNet]
        set input_held [$input isDoNotTouch]
        $input setDoNotTouch 0
        $output setDoNotTouch 0
        foreach iterm [$output getITerms] {
          set load [$iterm getInst]
          if {$load eq $cell} continue
          set untouchable [$load isDoNotTouch]
          $load setDoNotTouch 0
          $iterm disconnect
          $iterm connect $input
          $load setDoNotTouch $untouchable
        }
        $cell setDoNotTouch 0
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        $input setDoNotTouch $input_held
        incr removed
      }
      puts [format "Region %s at %.3f, above %.3f: its delay cells removed" $name $arrival $ceiling]
    }
    foreach inst $standing { if {![catch {$inst getName}]} { $inst setPlacementStatus LOCKED } }
    detailed_placement
    foreach inst $standing { if {![catch {$inst getName}]} { $inst setPlacementStatus PLACED } }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_3_balance_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    extract_parasitics -ext_model_file $::env(ECO_SLOW_RULES)
    write_spef $::env(ECO_DIR)/balance.spef
    read_spef $::env(ECO_DIR)/balance.spef
  }
}
puts "Region delay removal: $removed delay cells"

for {set pass 1} {$pass <= $::env(CLOCK_REGION_PASSES)} {incr pass} {
  region_pass
}

# LEAF PASSES
# The registers that exchange data with an SRAM are balanced to their own latest, for the SRAM window,
# but none is left further below the tree's latest than the partner floor, which the skew limits need.
set ::partners [sram_partner_leaves]
set latest [leaf_latest]
set target [lindex [spread $latest smp] 1]
set ::partner_target [tcl::mathfunc::max {*}[dict values [dict filter [dict get $latest smp] script {name arrival} {
  expr {$name in $::partners}
}]]]
puts [format "Leaf drivers before balance: %.3f to %.3f, %d of them for SRAM registers, up to %.3f" \
  {*}[spread $latest smp] [llength $::partners] $::partner_target]
sram_report "before balance"
for {set pass 1} {$pass <= $::env(CLOCK_BALANCE_PASSES)} {incr pass} {
  balance_pass $pass $target
}

# RESULT
write_db $::env(BALANCE_OUTPUT)
