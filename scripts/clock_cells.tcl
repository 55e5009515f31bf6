set library $::env(CLOCK_CELLS_LIB)
set work $::env(CLOCK_CELLS_DIR)
set report $::env(CLOCK_CELLS_REPORT)
set prefix sky130_fd_sc_hd__
set macro_libraries $::env(CLOCK_CELLS_MACRO_LIBS)
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# WIRE
# The flow's met3 clock RC. A wire of L um is a pi load: half its capacitance at the driver, the
# whole resistance, the other half at the far end, where every load pin sits.
set wire_ff_per_um 0.215
set wire_ohm_per_um 0.157
set derate 1.05
set port_slew 0.1

# CELL UNDER TEST GROUPS
set dividers {dfxtp_1 dfxtp_2 dfxtp_4}
set muxes {mux2_1 mux2_2 mux2_4 mux2_8}
set stages {clkbuf_16 clkinv_16 clkbuf_8}
set gates {sdlclkp_4 sdlclkp_2}
set leaves {clkbuf_4 clkbuf_8 buf_8 clkbuf_2}
set delays {clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1 dlygate4sd1_1 dlymetal6s2s_1 clkbuf_2 clkbuf_1}
if {[info exists ::env(CLOCK_CELLS_DELAYS)]} { set delays $::env(CLOCK_CELLS_DELAYS) }

proc full_name {cell} {
  if {[string match sky130_sram_* $cell]} { return $cell }
  return $::prefix$cell
}

# Clock input, clock output and the connections of the held inputs, by cell family.
proc cell_pins {cell} {
  switch -glob $cell {
    sky130_sram_* { return {clk0 {} {}} }
    dfxtp_* - sdfxtp_* { return {CLK Q {}} }
    mux2_* { return {A0 X {.S(scan_mode) .A1(scan_clk)}} }
    sdlclkp_* { return {CLK GCLK {.GATE(gate_open) .SCE(scan_en)}} }
    clkinv_* { return {A Y {}} }
    default { return {A X {}} }
  }
}

# LOADS
# A load is {wire_um cell count ...}. Each case is a chain of {cell load} stages from a clock port,
# the cell under test last. The next stage's input is added to the load of the stage ahead of it.
set trunk {clkbuf_16 {864}}
set hub_divider {clkbuf_16 {216 dfxtp_1 1 clkdlybuf4s50_1 1}}
set hub_delay {clkbuf_16 {216 dfxtp_1 2}}
set region {clkbuf_16 {1000 clkbuf_16 9}}
set cluster {clkbuf_16 {500 sdlclkp_4 11}}
set mux_input {10 mux2_2 1}
set registers {400 sdfxtp_1 32}

set cases {}
foreach cell $dividers {
  lappend cases [list divider $cell [list $trunk $hub_divider [list $cell $mux_input]]]
}
foreach cell $muxes {
  lappend cases [list "scan mux" $cell [list $trunk $hub_divider {dfxtp_1 {10}} [list $cell {20 clkbuf_16 1}]]]
}
foreach load {{0 clkbuf_16 10} {500 clkbuf_16 10} {1000 clkbuf_16 10} {1500 clkbuf_16 10} {500 sdlclkp_4 12}} {
  if {[lindex $load 1] eq "clkbuf_16"} {
    set driver [list clkbuf_16 [list [lindex $load 0] clkbuf_16 9]]
  } else {
    set driver $region
  }
  foreach cell $stages {
    lappend cases [list "tree stage" $cell [list $driver $driver [list $cell $load]]]
  }
}
foreach cell $gates {
  lappend cases [list "clock gate" $cell [list $region $cluster [list $cell $registers]]]
}
foreach cell $leaves {
  lappend cases [list leaf $cell [list $region $cluster [list $cell $registers]]]
}
foreach cell $delays {
  lappend cases [list delay $cell [list $trunk $hub_delay [list $cell $mux_input]]]
}

# TREE OF CLOCK REVISION 3
# The trunk ends at the hub on the root mux and on the buffer of the SRAM divider. Two root cells share
# the region branches, a region branch drives its wire and the taps at the region, with a repeater
# halfway on the longer ones, and a tap drives its cluster of leaf drivers. The SRAM branch has one
# root cell and a tap at each SRAM pin.
set trunk_smp {clkbuf_16 {1080 clkbuf_2 1}}
set trunk_sram {clkbuf_16 {1080 mux2_8 1}}
set hub_smp [list $trunk_smp {mux2_8 {10 clkbuf_16 1}}]
set hub_sram [list $trunk_sram {clkbuf_2 {10}} {dfxtp_1 {10}} {mux2_4 {10}}]
set root {clkbuf_16 {0 clkbuf_16 13}}
set branch {clkbuf_16 {1300 clkbuf_16 11}}
set half_branch {clkbuf_16 {900}}
set far_branch {clkbuf_16 {900 clkbuf_16 8}}
set tap_to_gate {clkbuf_16 {500 sdlclkp_4 10 clkbuf_8 2}}
set tree_registers {100 sdfxtp_1 10}
set sram_root {clkbuf_16 {0 clkbuf_16 19}}

foreach count {10 14 18} {
  lappend cases [list root clkbuf_16 [list {*}$hub_smp [list clkbuf_16 [list 0 clkbuf_16 $count]]]]
}
foreach length {900 1300} {
  lappend cases [list branch clkbuf_16 [list {*}$hub_smp $root [list clkbuf_16 [list $length clkbuf_16 11]]]]
}
foreach length {300 500} {
  lappend cases [list tap clkbuf_16 [list {*}$hub_smp $root $branch [list clkbuf_16 [list $length sdlclkp_4 10 clkbuf_8 2]]]]
}
foreach cell {sdlclkp_4 clkbuf_8} {
  lappend cases [list "leaf driver" $cell [list {*}$hub_smp $root $branch $tap_to_gate [list $cell $tree_registers]]]
}
foreach length {600 1300} {
  lappend cases [list "sram tap" clkbuf_16 [list {*}$hub_sram $sram_root [list clkbuf_16 [list $length $sram 1]]]]
}

# Latest path of each structure, from the clock port to a register or SRAM clock pin
set chains [list \
  [list "register tree" [list {*}$hub_smp $root $branch $tap_to_gate [list sdlclkp_4 $tree_registers]]] \
  [list "register tree, repeated branch" [list {*}$hub_smp $root $half_branch $far_branch $tap_to_gate \
    [list sdlclkp_4 $tree_registers]]] \
  [list "sram branch" [list {*}$hub_sram $sram_root [list clkbuf_16 [list 1300 $sram 1]]]] \
  [list "sram branch, repeated" [list {*}$hub_sram $sram_root {clkbuf_16 {900}} [list clkbuf_16 [list 900 $sram 1]]]]]
set netlist_cases [concat $cases [lmap chain $chains {list chain {*}$chain}]]

# LIBRARY
if {![file readable $library]} {
  puts "FAIL no Liberty file $library"
  exit 1
}
read_liberty $library
foreach macro_library $macro_libraries {
  if {![file readable $macro_library]} {
    puts "FAIL no Liberty file $macro_library"
    exit 1
  }
  read_liberty $macro_library
}
# A timer built on a layout database links only against a technology, so it reads the kit's LEFs.
if {[info exists ::env(CLOCK_CELLS_LEFS)]} {
  foreach lef $::env(CLOCK_CELLS_LEFS) { read_lef $lef }
}
set missing {}
foreach case $netlist_cases {
  foreach stage [lindex $case 2] {
    lassign $stage cell load
    foreach name [list $cell {*}[dict keys [lrange $load 1 end]]] {
      if {[get_lib_cells -quiet */[full_name $name]] eq "" && $name ni $missing} { lappend missing $name }
    }
  }
}
if {$missing ne ""} {
  puts "FAIL no cell [join [lmap name $missing {full_name $name}] {, }] in\
    [join [lmap file [list $library {*}$macro_libraries] {file tail $file}] {, }]"
  exit 1
}

# NETLIST AND PARASITICS
# Every clock net gets a D_NET, so that none falls back on the library's wire load model.
file mkdir $work
set verilog [open $work/clock_cells.v w]
set spef [open $work/clock_cells.spef w]
puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"clock_cells\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $spef "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $spef "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"

proc write_net {spef net driver loads wire_um} {
  global wire_ff_per_um wire_ohm_per_um
  set half [format %.6g [expr {$wire_um * $wire_ff_per_um / 2000.0}]]
  set ohms [format %.6g [expr {max($wire_um * $wire_ohm_per_um, 0.001)}]]
  puts $spef "*D_NET $net [format %.6g [expr {2 * $half}]]\n*CONN"
  puts $spef [expr {[string match *:* $driver] ? "*I $driver O" : "*P $driver I"}]
  foreach pin $loads { puts $spef "*I $pin I" }
  puts $spef "*CAP\n1 $driver $half\n2 $net:1 $half\n*RES\n1 $driver $net:1 $ohms"
  set index 2
  foreach pin $loads { puts $spef "$index $net:1 $pin 0.001"; incr index }
  puts $spef "*END\n"
}

set ports {scan_mode scan_clk gate_open scan_en}
set cells {}
set measured {}
set traced {}
set number 0
foreach case $netlist_cases {
  incr number
  set net clock_$number
  lappend ports $net
  set drivers($net) $net
  set wire($net) 0
  set loads($net) {}
  set stages [lindex $case 2]
  set instances {}
  set index 0
  foreach stage $stages {
    lassign $stage cell load
    lassign [cell_pins $cell] input output held
    set name c${number}_s$index
    lappend instances $name
    lappend cells "  [full_name $cell] $name ([join [list .$input\($net\) .$output\(${name}_out\) {*}$held] {, }]);"
    lappend loads($net) $name:$input

    set net ${name}_out
    set drivers($net) $name:$output
    set wire($net) [lindex $load 0]
    set loads($net) {}
    foreach {load_cell count} [lrange $load 1 end] {
      lassign [cell_pins $load_cell] load_input load_output load_held
      for {set copy 0} {$copy < $count} {incr copy} {
        set load_name ${name}_load[llength $loads($net)]
        lappend cells "  [full_name $load_cell] $load_name ([join [list .$load_input\($net\) {*}$load_held] {, }]);"
        lappend loads($net) $load_name:$load_input
      }
    }
    incr index
  }
  set far [string map {: /} [lindex $loads($net) 0]]
  if {[lindex $case 0] eq "chain"} {
    lappend traced [list [lindex $case 1] $stages $instances $far]
  } else {
    lappend measured [list {*}[lrange $case 0 1] $load $name $input $output $far]
  }
}

puts $verilog "module clock_cells ([join $ports {, }]);"
puts $verilog "  input [join $ports {, }];"
set nets [lsort -dictionary [array names drivers]]
puts $verilog "  wire [join [lsearch -all -inline -not -glob $nets clock_*] {, }];"
puts $verilog [join $cells \n]
puts $verilog "endmodule"
close $verilog
foreach net $nets { write_net $spef $net $drivers($net) $loads($net) $wire($net) }
close $spef

# TIMING
# The held inputs are ports under case analysis rather than tied constants, and the derate names cells
# and nets by their flags, because a netlist with constants and a derate without flags once crashed
# the timer.
read_verilog $work/clock_cells.v
link_design clock_cells
create_clock -name clock -period 10 [get_ports clock_*]
set_propagated_clock [all_clocks]
set_input_transition $port_slew [get_ports clock_*]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 1 [get_ports gate_open]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -late $derate -cell_delay
set_timing_derate -late $derate -net_delay
read_spef $work/clock_cells.spef

# Late arrivals at a pin, as a dict of clock edge and pin transition. They are read from
# report_arrival, because the arrival properties of get_property crashed the timer after a derate.
proc arrivals {pin} {
  sta::redirect_string_begin
  report_arrival -digits 5 [get_pins $pin]
  set text [sta::redirect_string_end]
  set result {}
  foreach line [split $text \n] {
    if {![regexp {^\s*\(clock ([v^])\)\s+r\s+(\S+)\s+f\s+(\S+)} $line -> edge rise fall]} continue
    foreach transition {r f} value [list $rise $fall] {
      if {[regexp {:(-?[0-9]+\.[0-9]+)$} $value -> late]} { dict set result $edge $transition $late }
    }
  }
  return $result
}

proc rising_arrival {pin transition} {
  set result [arrivals $pin]
  if {![dict exists $result ^ $transition]} {
    puts "FAIL no arrival at $pin"
    exit 1
  }
  dict get $result ^ $transition
}

proc worst_slew {pin} {
  set pin [get_pins $pin]
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# A load as text, with the next stage's input counted in.
proc load_text {load {next ""}} {
  set counts [lrange $load 1 end]
  if {$next ne ""} { dict incr counts $next }
  set text "[lindex $load 0] um"
  dict for {cell count} $counts {
    if {[string match sky130_sram_* $cell]} { set cell "SRAM clk0 (TT view only)" }
    append text ", $count $cell"
  }
  return $text
}

# MEASUREMENT
# Delay is the output arrival less the input arrival on the same clock edge, the worse of the two
# output transitions. The wire delay runs from the output to the far end, transition by transition.
set rows {}
foreach entry $measured {
  lassign $entry group cell load instance input output far
  set in_arrivals [arrivals $instance/$input]
  set out_arrivals [arrivals $instance/$output]
  set delay {}
  dict for {edge transitions} $out_arrivals {
    if {![dict exists $in_arrivals $edge]} continue
    set start [tcl::mathfunc::max {*}[dict values [dict get $in_arrivals $edge]]]
    foreach value [dict values $transitions] { lappend delay [expr {$value - $start}] }
  }
  set far_arrivals [arrivals $far]
  set wire_delay {}
  dict for {edge transitions} $out_arrivals {
    dict for {transition value} $transitions {
      if {[dict exists $far_arrivals $edge $transition]} {
        lappend wire_delay [expr {[dict get $far_arrivals $edge $transition] - $value}]
      }
    }
  }
  if {$delay eq "" || $wire_delay eq ""} {
    puts "FAIL no arrival through [full_name $cell] ($instance)"
    exit 1
  }
  lappend rows [list $group $cell [load_text $load] [worst_slew $instance/$input] [tcl::mathfunc::max {*}$delay] \
    [worst_slew $instance/$output] [tcl::mathfunc::max {*}$wire_delay] [worst_slew $far]]
}

# CHAINS
# The register takes the rising edge of the clock port. Every stage input is reported on the
# transition that becomes that edge at the register, so an inverter flips it and the divider resets it.
set chain_rows {}
set totals {}
foreach entry $traced {
  lassign $entry tree stages instances far
  set transition r
  set steps {}
  for {set index [expr {[llength $stages] - 1}]} {$index >= 0} {incr index -1} {
    set cell [lindex $stages $index 0]
    if {[string match dfxtp_* $cell]} {
      set transition r
    } elseif {[string match clkinv_* $cell]} {
      set transition [expr {$transition eq "r" ? "f" : "r"}]
    }
    set steps [linsert $steps 0 $transition]
  }
  foreach stage $stages next [lrange $stages 1 end] instance $instances transition $steps {
    lassign $stage cell load
    set input [lindex [cell_pins $cell] 0]
    lappend chain_rows [list $tree $cell [load_text $load [lindex $next 0]] $transition \
      [rising_arrival $instance/$input $transition]]
  }
  set arrival [rising_arrival $far r]
  lappend chain_rows [list $tree "register CLK" "" r $arrival]
  lappend totals [format "%s: %.3f ns at the register clock pin, slew %.3f" $tree $arrival [worst_slew $far]]
}

# REPORT
set text [list "Clock cells at [file rootname [file tail $library]], late derate $derate on cells and nets" \
  "Wire load: pi model of $wire_ff_per_um fF/um and $wire_ohm_per_um ohm/um, load pins at the far end" \
  "Delay: arrival at the output less arrival at the clock input, worse output transition" \
  "Wire delay: arrival at the far end less arrival at the output" \
  "Slews: at the clock input, at the output, at the far end of the wire" \
  "SRAM: $sram clk0 from its typical Liberty, the only view the kit has" "All figures in ns" {}]
set format "%-11s %-16s %-34s %8s %8s %8s %8s %8s"
lappend text [format $format group cell load "in slew" delay "out slew" wire "far slew"]
foreach row $rows {
  lassign $row group cell load in_slew delay out_slew wire_delay far_slew
  lappend text [format $format $group $cell $load {*}[lmap value [list $in_slew $delay $out_slew $wire_delay $far_slew] \
    {format %.3f $value}]]
  if {$group eq "clock gate" && $cell eq "sdlclkp_4"} { set gate_delay $delay }
}

# Leaf buffer closest to the gate
set best {}
foreach row $rows {
  lassign $row group cell load in_slew delay
  if {$group ne "leaf"} continue
  set gap [expr {abs($delay - $gate_delay)}]
  if {$best eq "" || $gap < [lindex $best 1]} { set best [list $cell $gap $delay] }
}
lappend text {} [format "Leaf closest to sdlclkp_4 (%.3f ns): %s at %.3f ns" $gate_delay [lindex $best 0] [lindex $best 2]]

lappend text {} "Latest path of each tree: arrival at each stage input from the rising edge at the clock port" {}
set format "%-13s %-16s %-34s %4s %8s"
lappend text [format $format tree stage load edge arrival]
foreach row $chain_rows {
  lassign $row tree cell load transition arrival
  lappend text [format $format $tree $cell $load $transition [format %.3f $arrival]]
}
lappend text {} {*}$totals
lappend text "clock cells: [llength $rows] measured"
set out [open $report.new w]
puts $out [join $text \n]
close $out
file rename -force $report.new $report
