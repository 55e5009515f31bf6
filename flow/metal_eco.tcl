# LIBRARIES AND LAYOUT
foreach lib [concat $::env(SLOW_LIB_FILES) [lindex $::env(FAST_LIB_FILES) 0]] { read_liberty $lib }
read_db $::env(METAL_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(METAL_PATCH)

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set start_pins [$net getName] [list [expr {[$net getWire] ne "NULL"}] [net_pins $net]] }
}

# The layout escapes the brackets of bus bits in instance names.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "metal ECO: no instance $name" }
  return $inst
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} { return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}] }

# Nets may be dont_touch, as the tie nets and clock trunks are; the mark is lifted for the connection.
proc attach {iterm net} {
  set held [$net isDoNotTouch]
  if {$held} { $net setDoNotTouch 0 }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    if {$old_held} { $old setDoNotTouch 0 }
    $iterm disconnect
    if {$old_held} { $old setDoNotTouch 1 }
  }
  $iterm connect $net
  if {$held} { $net setDoNotTouch 1 }
}

# FREE SPARES
# A spare is taken off its tie net input by input; its tie net keeps the spares still tied.
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} kind
  dict lappend free $kind $inst
}
set used {}
set untied {}
proc take {kind point} {
  if {![dict exists $::free $kind] || ![llength [dict get $::free $kind]]} { error "metal ECO: no free spare $kind" }
  set best NULL
  set best_distance 1e18
  foreach inst [dict get $::free $kind] {
    set d [distance [centre $inst] $point]
    if {$d < $best_distance} { set best $inst; set best_distance $d }
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_tie_lo [$net getName]]} {
      lappend ::untied $net
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
    }
  }
  lappend ::used $best
  return $best
}

# SOURCES
set new_nets [dict create]
proc new_net {name} {
  if {![dict exists $::new_nets $name]} { dict set ::new_nets $name [odb::dbNet_create $::block metal_$name] }
  return [dict get $::new_nets $name]
}
set inputs_before [dict create]
foreach rewire $metal_rewired {
  lassign $rewire name pin
  dict set inputs_before "$name/$pin" [[[find_inst $name] findITerm $pin] getNet]
}
proc source_net {source} {
  lassign $source kind name pin
  switch $kind {
    out {
      set net [[[find_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} { error "metal ECO: $name/$pin drives no net" }
      return $net
    }
    in { return [dict get $::inputs_before "$name/$pin"] }
    reg { return [new_net ${name}_q] }
    net { return [new_net $name] }
  }
  error "metal ECO: source $source"
}
# REGISTERS
# Each new register takes the free spare flop nearest the standing register that the patch names, and
# then the clock leaf, scan enable and chain place of the standing scan flop nearest that spare whose leaf
# driver is a clock buffer, never a gate, because the new registers load in every cycle.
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
proc ungated_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return NULL }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {__clkbuf} [[[$iterm getInst] getMaster] getName]]} { return $net }
  }
  return NULL
}
set leaf_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![regexp {__sdfxtp} [[$inst getMaster] getName]]} continue
  if {[ungated_leaf $inst] ne "NULL"} { lappend leaf_flops $inst }
}
set place [dict create]
set data_pins {}
set standing_pins {}
foreach register $metal_registers {
  lassign $register name anchor_name data
  set flop [take sdfxtp_1 [centre [find_inst $anchor_name]]]
  set neighbour NULL
  set best 1e18
  foreach candidate $leaf_flops {
    set d [distance [centre $candidate] [centre $flop]]
    if {$d < $best && [chain_successor [[$candidate findITerm Q] getNet] 0] ne "NULL"} { set neighbour $candidate; set best $d }
  }
  if {$neighbour eq "NULL"} { error "metal ECO: no scan flop on an ungated leaf for $name" }
  set leaf_net [ungated_leaf $neighbour]
  attach [$flop findITerm CLK] $leaf_net
  attach [$flop findITerm SCE] [[$neighbour findITerm SCE] getNet]
  attach [$flop findITerm Q] [new_net ${name}_q]
  set successor [chain_successor [[$neighbour findITerm Q] getNet] 0]
  lappend standing_pins "[[$successor getInst] getName]/SCD"
  set link [$successor getNet]
  attach $successor [new_net ${name}_q]
  attach [$flop findITerm SCD] $link
  dict set place $name $flop
  puts "metal register $name: [$flop getName], clock [$leaf_net getName], chain after [$neighbour getName],\
    before [[$successor getInst] getName]"
  lappend data_pins [list [$flop findITerm D] $data]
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
dict for {name flop} $place {
  for {set steps 0} {$steps < 20000} {incr steps} {
    set next [chain_successor [[$flop findITerm Q] getNet] 0]
    if {$next eq "NULL"} break
    set flop [$next getInst]
  }
  set chain [chain_port [[$flop findITerm Q] getNet] 0]
  if {$chain eq ""} { error "metal ECO: the chain of $name reaches no scan_out port" }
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
puts "metal scan: chains grown [dict get $grown]"

# CELLS
# Each cell takes the free spare of its kind nearest the standing instance that the patch names, in the
# order given, so that a cell's inputs from the patch exist before it. The patch names the register that a
# cone feeds, so the cone stays beside it and only its inputs from afar cross.
foreach cell $metal_cells {
  lassign $cell name kind pins near
  set spare [take $kind [centre [find_inst $near]]]
  foreach {pin source} $pins { attach [$spare findITerm $pin] [source_net $source] }
  foreach iterm [$spare getITerms] { if {[$iterm isOutputSignal]} { attach $iterm [new_net $name] } }
  puts "metal cell $name $kind: [$spare getName]"
}
foreach item $data_pins {
  lassign $item iterm data
  attach $iterm [source_net $data]
}
foreach rewire $metal_rewired {
  lassign $rewire name pin net
  set inst [find_inst $name]
  attach [$inst findITerm $pin] [new_net $net]
  lappend standing_pins "[$inst getName]/$pin"
}

# LONG NETS
# A register output that still drives standing loads gets a buffer near its nearest pin for any new load
# farther than a short reach, shared by its other new loads, since the control registers are loaded near
# their capacitance limit in the spare layout. A load beyond its driver's reach from the
# nearest pin of its net is reached through a chain of free
# buf_4 spares: the first taken nearest that pin, then each the free buf_4 within two and a half station
# pitches (1 mm, 0.94 ns of slew at ss) of the last that lies nearest the load, while the load lies more
# than two pitches away.
set pitch [expr {$::env(METAL_BUFFER_PITCH) * $dbu}]
set reach [expr {$::env(METAL_DRIVER_REACH) * $dbu}]
set first_buffer [dict create]
# The new registers' outputs are served first, then the outputs of standing registers, so that the
# buffers nearest the weakest drivers go to them.
set loads {}
foreach spare $used {
  foreach iterm [$spare getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
    set rank 2
    foreach other [[$iterm getNet] getITerms] {
      if {![$other isOutputSignal]} continue
      set driver_name [[$other getInst] getName]
      if {[string match spare_*sdfxtp* $driver_name]} { set rank 0 } elseif {[regexp {__s?e?df} [[[$other getInst] getMaster] getName]]} { set rank 1 }
    }
    lappend loads [list $rank $spare $iterm]
  }
}
foreach load [lsort -integer -index 0 $loads] {
  lassign $load rank spare iterm
  if {1} {
    set net [$iterm getNet]
    set driver NULL
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
    if {$driver eq "NULL"} continue
    set to [centre $spare]
    set from [centre $driver]
    foreach other [$net getITerms] {
      if {[$other getInst] ne $spare && [distance [centre [$other getInst]] $to] < [distance $from $to]} {
        set from [centre [$other getInst]]
      }
    }
    set hops 0
    set chain {}
    set standing_loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && ![string match spare_* [[$other getInst] getName]]} { incr standing_loads }
    }
    set register [regexp {__s?e?df} [[$driver getMaster] getName]]
    set limit [expr {$standing_loads && $register ? $::env(METAL_STANDING_REACH) * $dbu : $reach}]
    if {[dict exists $first_buffer [$net getName]] && [distance $from $to] > $limit} {
      lassign [dict get $first_buffer [$net getName]] buffer net
      set from [centre $buffer]
      set hops 1
    }
    while {[distance $from $to] > ($hops ? 2 * $pitch : $limit)} {
      if {$hops >= 8} { error "metal ECO: no buffer chain into [$spare getName]/[[$iterm getMTerm] getName]" }
      if {$hops} {
        set target {}
        set best [expr {[distance $from $to] - $pitch / 2}]
        foreach candidate [dict get $free buf_4] {
          set point [centre $candidate]
          if {[distance $from $point] <= 5 * $pitch / 2 && [distance $point $to] < $best} {
            set target $point
            set best [distance $point $to]
          }
        }
        if {![llength $target]} {
          error "metal ECO: no free buf_4 on the way into [$spare getName]/[[$iterm getMTerm] getName] from $from to $to"
        }
      } else {
        # The first buffer is the free buf_4 nearest the driver, since the small gates reach about 150 um
        # with nothing else on their output.
        set target $from
      }
      set buffer [take buf_4 $target]
      lappend chain "[$buffer getName] [expr {[distance $from [centre $buffer]] / $dbu}] um"
      set driven [$net getName]
      attach [$buffer findITerm A] $net
      set net [new_net "[$spare getName]_[[$iterm getMTerm] getName]_$hops"]
      attach [$buffer findITerm X] $net
      if {!$hops} { dict set first_buffer $driven [list $buffer $net] }
      set from [centre $buffer]
      incr hops
    }
    if {$hops} {
      attach $iterm $net
      puts "metal long net into [$spare getName]/[[$iterm getMTerm] getName]: $hops buffers\
        ([join $chain {, }], then [expr {[distance $from $to] / $dbu}] um)"
    }
  }
}

# HELD WIRING
# Every routed net whose pins are unchanged is held for the route as a special net, with its wires as
# fixed shapes, because the router otherwise moves the neighbours of new wires. Only the changed nets are
# routed here, and scripts/metal_splice.py puts their wires into the start DEF.
# A net with metal over a newly connected pin is left to the router, so that the pin can be reached.
proc blocks {layer xmin ymin xmax ymax} {
  if {[$layer getName] ni {li1 met1}} { return 0 }
  foreach box $::access {
    lassign $box left bottom right top
    if {$xmin < $right && $xmax > $left && $ymin < $top && $ymax > $bottom} { return 1 }
  }
  return 0
}
proc hold {net} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set vias {}
  set rects {}
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      lappend vias [list $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        if {[blocks $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} { return 0 }
      }
    } else {
      set layer [$shape getTechLayer]
      if {[blocks $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} { return 0 }
      lappend rects [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach via $vias { odb::dbSBox_create $swire {*}$via NONE }
  foreach rect $rects { odb::dbSBox_create $swire {*}$rect NONE }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  return 1
}
set margin [expr {round(0.5 * $dbu)}]
set access {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $start_pins $name] && [lindex [dict get $start_pins $name] 1] eq [net_pins $net]} continue
  set pins [net_pins $net]
  set before [expr {[dict exists $start_pins $name] ? [lindex [dict get $start_pins $name] 1] : {}}]
  foreach iterm [$net getITerms] {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $before} continue
    set box [$iterm getBBox]
    lappend access [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
puts "metal ECO: [llength $access] newly connected pins"
set changed {}
set held {}
set released {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $start_pins $name] && [lindex [dict get $start_pins $name] 1] eq [net_pins $net]} {
    if {![lindex [dict get $start_pins $name] 0]} continue
    if {[hold $net]} { lappend held $net } else { lappend released $name }
    continue
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend changed $name
}
puts "metal ECO: [llength $used] spares used, [llength $changed] changed nets ([dict size $new_nets] new), [llength $held] nets held,\
  [llength $released] left to the router over new pins"

# ROUTING
set fillers {}
foreach inst [$block getInsts] {
  if {[regexp {__fill_} [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
global_route

# ANTENNA DIODES
# The global route puts a diode on a net that metal bridges can't cure, in place of fill. A metal-only
# change adds no cell, so each such diode is taken out again, the fill put back, and the free spare diode
# nearest the gates of that net takes its place.
set repaired {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  if {![regexp {__diode} [[$inst getMaster] getName]]} { error "metal ECO: routing added [$inst getName]" }
  set net [[$inst findITerm DIODE] getNet]
  odb::dbInst_destroy $inst
  lappend repaired $net
}
foreach filler $fillers {
  lassign $filler name master x y orient
  if {[$block findInst $name] ne "NULL"} continue
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setOrient $orient
  $inst setPlacementStatus PLACED
}
if {[llength $repaired]} {
  global_route -start_incremental
  foreach net $repaired {
    set points {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend points [centre [$iterm getInst]] } }
    set diode [take diode_2 [lindex $points 0]]
    attach [$diode findITerm DIODE] $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "metal antenna: [$net getName] takes [$diode getName]"
  }
  # A held tie net that gave up a diode is routed again.
  foreach tie $untied {
    if {![$tie isSpecial]} continue
    foreach swire [$tie getSWires] { odb::dbSWire_destroy $swire }
    $tie clearSpecial
  }
  global_route -end_incremental
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { error "metal ECO: routing added [$inst getName] again" }
}
detailed_route {*}$::env(METAL_ROUTE_ARGS) -output_drc $::env(REPORTS_DIR)/metal_drc.rpt -verbose 1
set antennas [check_antennas]
puts "metal ECO: antenna check returned $antennas"

# SPLICE INPUTS
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_pins $name] || [lindex [dict get $start_pins $name] 1] ne [net_pins $net]} { lappend changed $name }
}
# The nets left to the router over new pins are spliced too, moved or not.
lappend changed {*}$released
# Held shapes can't all be written as DEF paths, and the splice takes the held nets from the start DEF.
foreach net $held {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
}
write_def $::env(METAL_ROUTED_DEF)
set list [open $::env(METAL_CHANGED) w]
foreach name $changed { puts $list "net $name" }
foreach pin $standing_pins { puts $list "pin $pin" }
close $list
set list [open $::env(METAL_USED) w]
foreach spare $used {
  set output ""
  foreach iterm [$spare getITerms] {
    if {([$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "DIODE") && [$iterm getNet] ne "NULL"} { set output [[$iterm getNet] getName] }
  }
  puts $list "[$spare getName] $output"
}
close $list
