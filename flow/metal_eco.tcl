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
set routed [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { dict set routed [$net getName] [net_pins $net] }
}
global_route -start_incremental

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
  attach [[find_inst $name] findITerm $pin] [new_net $net]
}

# LONG NETS
# A net that still drives standing loads gets a buffer near its nearest pin for any new load farther than
# a short reach, shared by its other new loads, since the registers that drive most of them are loaded
# near their slew limit already. A load beyond its driver's reach from the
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
    set standing_loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && ![string match spare_* [[$other getInst] getName]]} { incr standing_loads }
    }
    set limit [expr {$standing_loads ? $::env(METAL_STANDING_REACH) * $dbu : $reach}]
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
        # A first buffer that stands farther off than half the way to a load within twice the reach would
        # lengthen the driver's line, so the load is then taken directly.
        set nearest 1e18
        foreach candidate [dict get $free buf_4] { set nearest [expr {min($nearest, [distance $from [centre $candidate]])}] }
        if {$nearest > [distance $from $to] / 2 && [distance $from $to] <= 2 * $limit} break
        set target $from
      }
      set buffer [take buf_4 $target]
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
      puts "metal long net into [$spare getName]/[[$iterm getMTerm] getName]: $hops buffers"
    }
  }
}

# ROUTING
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $routed $name] || [$net getWire] eq "NULL"} continue
  if {[dict get $routed $name] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "metal ECO: [llength $used] spares used, $rerouted routed nets with changed pins, [dict size $new_nets] new nets"
set fillers {}
foreach inst [$block getInsts] {
  if {[regexp {__fill_} [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
global_route -end_incremental

# ANTENNA DIODES
# The incremental global route puts a diode on a net that metal bridges can't cure, in place of fill. A
# metal-only change adds no cell, so each such diode is taken out again, the fill put back, and the free
# spare diode nearest the gates of that net takes its place.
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
global_connect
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
  global_route -end_incremental
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [$block findInst [$inst getName]] ne "NULL"} {
    set kept 0
    foreach filler $fillers { if {[lindex $filler 0] eq [$inst getName]} { set kept 1 } }
    if {!$kept} { error "metal ECO: routing added [$inst getName] again" }
  }
}
detailed_route {*}$::env(METAL_ROUTE_ARGS) -output_drc $::env(REPORTS_DIR)/metal_drc.rpt -verbose 1
set antennas [check_antennas]
puts "metal ECO: antenna check returned $antennas"
check_placement
write_db $::env(METAL_OUTPUT)
