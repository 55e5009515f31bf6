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
# The latest register or SRAM clock pin of each leaf driver (the cell that drives them), by tree: the
# clk_smp tree holds clk_smp and clk_h, the clk_q tree clk_q and the SRAMs.
proc leaf_latest {} {
  set latest {smp {} q {}}
  foreach clock {clk_smp clk_h clk_q} {
    set tree [expr {$clock eq "clk_q" ? "q" : "smp"}]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {[string match u_clock_reset.div_* [[$db_pin getInst] getName]]} continue
      set driver NULL
      foreach candidate [[$db_pin getNet] getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq "NULL"} continue
      set name [[$driver getInst] getName]
      set arrival [get_property $pin arrival_max_rise]
      if {![dict exists $latest $tree $name] || $arrival > [dict get $latest $tree $name]} {
        dict set latest $tree $name $arrival
      }
    }
  }
  return $latest
}

proc spread {latest tree} {
  set arrivals [dict values [dict get $latest $tree]]
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# BALANCE
# Routing lengthens some leaf groups more than others. Each leaf driver whose latest register ends more
# than the margin before the latest of both trees gets the largest delay cell that its gap allows, from
# the cells' ss delays measured by scripts/clock_cells.tcl, scaled up for the wire and load that a cell
# brings in place, so that a pass falls short of the target rather than past it. In the last pass, one whose gap is too small
# for a cell but over the resize step goes one size down. The common target keeps the two trees together for the
# paths between clk_q and the others. Each pass is routed in place and extracted again, and the next
# pass works on what is left against the same target.
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 0.87 sky130_fd_sc_hd__clkdlybuf4s25_1 0.52 \
  sky130_fd_sc_hd__clkdlybuf4s18_1 0.40 sky130_fd_sc_hd__clkdlybuf4s15_1 0.37 sky130_fd_sc_hd__dlymetal6s2s_1 0.31 \
  sky130_fd_sc_hd__clkbuf_2 0.20}
set smaller {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 \
  sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2}

proc balance_pass {pass target} {
  global delay_cells smaller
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
  foreach tree {smp q} {
    dict for {name arrival} [dict get $latest $tree] {
      set inst [$block findInst $name]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} { set input [$inst findITerm A] }

      # A leaf driver that an earlier pass took past the target gets its delay cell one step smaller.
      if {$arrival > $target + $::env(CLOCK_BALANCE_MARGIN) / 2} {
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
      set gap [expr {$target - $arrival - $::env(CLOCK_BALANCE_MARGIN)}]
      set chosen ""
      foreach {master delay} $delay_cells {
        if {$delay * $::env(CLOCK_BALANCE_SCALE) <= $gap} { set chosen $master; break }
      }
      if {$chosen eq ""} {
        set master [[$inst getMaster] getName]
        if {$pass == $::env(CLOCK_BALANCE_PASSES) && $target - $arrival > $::env(CLOCK_BALANCE_RESIZE) && [dict exists $smaller $master]} {
          $inst setDoNotTouch 0
          $inst swapMaster [[ord::get_db] findMaster [dict get $smaller $master]]
          $inst setDoNotTouch 1
          lappend resized $inst
        }
        continue
      }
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
  puts "Clock balance pass $pass: $added delay cells, [llength $resized] cells one size down"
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
  foreach tree {smp q} {
    puts [format "Leaf drivers of the %s tree after pass %d: %.3f to %.3f" $tree $pass {*}[spread $latest $tree]]
  }
}

set latest [leaf_latest]
foreach tree {smp q} {
  puts [format "Leaf drivers of the %s tree before balance: %.3f to %.3f" $tree {*}[spread $latest $tree]]
}
set target [expr {max([lindex [spread $latest smp] 1], [lindex [spread $latest q] 1])}]
for {set pass 1} {$pass <= $::env(CLOCK_BALANCE_PASSES)} {incr pass} {
  balance_pass $pass $target
}

# RESULT
write_db $::env(BALANCE_OUTPUT)
