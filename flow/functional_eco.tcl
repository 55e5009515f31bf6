# LIBRARIES AND LAYOUT
foreach lib [concat $::env(SLOW_LIB_FILES) [lindex $::env(FAST_LIB_FILES) 0]] { read_liberty $lib }
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)

source $::env(WPE_ROOT)/flow/eco_timing.tcl
report_scenes "before ECO"

# STANDING LAYOUT
# The pins of every routed net, to find the nets whose wires the ECO must replace.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
remove_fillers
set standing [dict create]
foreach inst [$block getInsts] { dict set standing [$inst getName] [$inst getPlacementStatus] }
set routed [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { dict set routed [$net getName] [net_pins $net] }
}
global_route -start_incremental

# PATCH TARGETS
# A standing output pin's net, whatever the repairs named it, or the net behind an input port's buffer.
proc target_net {target} {
  lassign $target kind name pin
  switch $kind {
    net { return [$::block findNet $name] }
    pin {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} { error "ECO target $name is not in the layout" }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} { error "ECO target $name/$pin drives no net" }
      return $net
    }
    port {
      set net [[$::block findBTerm $name] getNet]
      set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
      if {[llength $loads] != 1} { error "port $name has [llength $loads] loads, not one buffer" }
      set buffer [[lindex $loads 0] getInst]
      foreach iterm [$buffer getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
      error "port $name has no buffer"
    }
  }
}

# NEW NETS AND CELLS
foreach name $eco_new_nets { odb::dbNet_create $block $name }
set added {}
foreach cell $eco_cells {
  lassign $cell name master source pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin target} $pins { [$inst findITerm $pin] connect [target_net $target] }
  lappend added $inst
}

# NEW REGISTERS
# Scan twins, as the scan swap makes them, with SCE and the clock taken from a standing neighbour.
set registers {}
foreach register $eco_registers {
  lassign $register name master clock pins
  regsub {^sky130_fd_sc_hd__} $master sky130_fd_sc_hd__s twin
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin target} $pins { [$inst findITerm $pin] connect [target_net $target] }
  lappend added $inst
  lappend registers $inst
}

# CHANGED INPUTS
set released_nets {}
foreach rewire $eco_rewired {
  lassign $rewire name pin target
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend released_nets $old
  }
  $iterm connect [target_net $target]
}

# DEAD GATES
# Gates of the old cones that now drive nothing, and the repair buffers in front of them.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} { return 0 }
  if {[regexp {__(s?e?df|s?dl|sdlclkp|dlclkp|conb|tap|fill|decap|diode)} [$master getName]]} { return 0 }
  return 1
}
set removed {}
while {[llength $released_nets]} {
  set net [lindex $released_nets 0]
  set released_nets [lrange $released_nets 1 end]
  if {[llength [$net getBTerms]]} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads || $driver eq "NULL" || ![removable $driver]} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} { lappend released_nets $input }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}
puts "ECO gates removed: [llength $removed]"
foreach name $removed { puts "  removed $name" }

# PLACEMENT
# Registers go beside the standing registers that feed their new cones, a gate that drives a register
# input beside that register, and every other new gate to the centre of the pins that it connects. Only
# the new registers' outputs then cross the die, and the flags keep short event paths.
proc location {inst} {
  if {[dict exists $::place $inst]} { return [dict get $::place $inst] }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc is_new {inst} { return [expr {![dict exists $::standing [$inst getName]]}] }
proc cone_sources {inst seen} {
  set sources {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {[lsearch -exact $seen [$source getName]] >= 0} continue
      lappend seen [$source getName]
      if {[is_new $source]} { lappend sources {*}[cone_sources $source $seen] } else { lappend sources $source }
    }
  }
  return $sources
}
proc centre {points} {
  set x 0
  set y 0
  foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
  set count [llength $points]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}
set place [dict create]
foreach inst $registers {
  set sources [cone_sources $inst [list [$inst getName]]]
  if {![llength $sources]} { error "no standing source for [$inst getName]" }
  dict set place $inst [centre [lmap source $sources { location $source }]]
}
foreach inst $added {
  if {$inst ni $registers} { dict set place $inst [location [lindex $registers 0]] }
}
set beside {}
foreach inst $added {
  if {$inst in $registers} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set master [[[$load getInst] getMaster] getName]
      if {[$load isInputSignal] && [regexp {__s?e?df} $master] && [[$load getMTerm] getName] in {D DE}} {
        lappend beside $inst [$load getInst]
      }
    }
  }
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach {inst register} $beside { dict set place $inst [location $register] }
  foreach inst $added {
    if {$inst in $registers || $inst in $beside} continue
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
        lappend points [location [$other getInst]]
      }
    }
    dict set place $inst [centre $points]
  }
}

# CLOCK AND SCAN
# Each new register takes the clock leaf, SCE net and chain position of the nearest standing scan flop
# on an ungated clk_smp leaf buffer, and follows it in its chain.
proc chain_successor {net depth {inverted 0}} {
  if {!$inverted} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SCD" || ([regexp {__dlxtn} $master] && $pin eq "D")} { return $iterm }
    }
  }
  if {$depth > 6} { return NULL }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|dlygate|dlymetal|clkbuf|clkdlybuf)} $master]} {
      set parity $inverted
    } elseif {[regexp {__(inv|clkinv)_} $master]} {
      set parity [expr {!$inverted}]
    } else continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [chain_successor [$output getNet] [expr {$depth + 1}] $parity]
        if {$found ne "NULL"} { return $found }
      }
    }
  }
  return NULL
}
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {__sdfxtp} [[$inst getMaster] getName]] || [is_new $inst]} continue
  set clock [[$inst findITerm CLK] getNet]
  set leaf NULL
  foreach iterm [$clock getITerms] { if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] } }
  if {$leaf eq "NULL" || ![regexp {__clkbuf} [[$leaf getMaster] getName]]} continue
  lappend flops $inst
}
foreach inst $registers {
  lassign [dict get $place $inst] x y
  set best NULL
  set best_distance 1e12
  foreach flop $flops {
    lassign [location $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance && [chain_successor [[$flop findITerm Q] getNet] 0] ne "NULL"} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "no scan neighbour for [$inst getName]" }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
  set successor [chain_successor [[$best findITerm Q] getNet] 0]
  set link [$successor getNet]
  $successor disconnect
  $successor connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $link
  puts "ECO register [$inst getName]: clock [[[$best findITerm CLK] getNet] getName], chain after [$best getName],\
    before [[$successor getInst] getName]"
  lassign [location $best] x y
  dict set place $inst [list $x $y]
}

# The chain that each new register joined, found at its scan_out port, grows by one in the chain report.
proc chain_port {net depth {inverted 0}} {
  if {!$inverted} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} { return $chain }
    }
  }
  if {$depth > 6} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|dlygate|dlymetal|clkbuf|clkdlybuf)} $master]} {
      set parity $inverted
    } elseif {[regexp {__(inv|clkinv)_} $master]} {
      set parity [expr {!$inverted}]
    } else continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set chain [chain_port [$output getNet] [expr {$depth + 1}] $parity]
        if {$chain ne ""} { return $chain }
      }
    }
  }
  return ""
}
set grown [dict create]
foreach inst $registers {
  set flop $inst
  for {set steps 0} {$steps < 20000} {incr steps} {
    set next [chain_successor [[$flop findITerm Q] getNet] 0]
    if {$next eq "NULL"} break
    set flop [$next getInst]
  }
  set chain [chain_port [[$flop findITerm Q] getNet] 0]
  if {$chain eq ""} { error "the chain of [$inst getName] reaches no scan_out port" }
  dict incr grown $chain
}
set report_in [open $::env(SCAN_CHAINS_IN)]
set report_out [open $::env(SCAN_CHAINS_OUT) w]
while {[gets $report_in line] >= 0} {
  if {![regexp {^chain ([0-9]+): ([0-9]+) flops, (.*)$} $line -> chain flops rest]} { error "chain report line: $line" }
  if {[dict exists $grown $chain]} { set flops [expr {$flops + [dict get $grown $chain]}] }
  puts $report_out "chain $chain: $flops flops, $rest"
}
close $report_in
close $report_out
puts "ECO scan: chains grown [dict get $grown]"

foreach inst $added {
  lassign [dict get $place $inst] x y
  $inst setLocation $x $y
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}
global_connect

proc lock_standing {status} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::standing $name] && [dict get $::standing $name] eq "PLACED"} { $inst setPlacementStatus $status }
  }
}
lock_standing LOCKED
detailed_placement
lock_standing PLACED

# ROUTING
# Wires of every net whose pins changed since the snapshot, or that reaches a cell placed since, are
# routed again.
proc reroute_changed {snapshot placed} {
  set rerouted 0
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![dict exists $snapshot $name] || [$net getWire] eq "NULL"} continue
    set touched [expr {[dict get $snapshot $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] { if {![dict exists $placed [[$iterm getInst] getName]]} { set touched 1 } }
    if {$touched} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  return $rerouted
}
set rerouted [reroute_changed $routed $standing]
set new_nets 0
foreach net [$block getNets] { if {![dict exists $routed [$net getName]] && [$net getSigType] eq "SIGNAL"} { incr new_nets } }
puts "ECO nets: $rerouted routed nets rerouted, $new_nets new nets"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1

# EDITED LAYOUT
# The repair reads the new wires in a session of its own, since this one keeps the parasitics that it
# extracted first. The names of the standing cells go with the database.
set names [open $::env(ECO_DIR)/standing.txt w]
foreach name [dict keys $standing] { puts $names $name }
close $names
write_db $::env(ECO_EDITED)
