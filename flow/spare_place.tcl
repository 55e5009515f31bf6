# SPARE CELLS AT PLACEMENT
# Spare groups and buffer stations go in with the logic after global placement, ahead of repair,
# legalization and the clock trees, so that they stand in the regions' logic and the trees are built
# around them. Every input is tied low on the group's own tie net, outputs stay open, and the cells are
# dont_touch, so no repair takes them and none is a clock sink or in a chain.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc spare_is_register {inst} { regexp {__s?e?df} [[$inst getMaster] getName] }

# A register is gated when a clock gate drives its clock pin.
proc spare_gated {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return 0 }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {lclkp} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# REGIONS
# One region per unit, found by its registers' names, as in release 1.5's spare stage.
set regions {
  fill_parser   {u_fill_parser.*}
  trigger_input {u_trigger_pipe.*}
  link_table    {u_link_table.*}
  sequencer     {u_sequencer.*}
  write_gather  {u_write_gather.*}
  store_banks   {gen_bank*}
  read_control  {u_read_control.*}
  clock_hub     {u_clock_reset.*}
  line_buffer   {u_line_buffer.*}
  window        {u_window.*}
  decoders      {gen_decoder*}
  packer        {u_sample_pack.*}
  sample_fifo   {u_sample_fifo.*}
  output_stage  {u_output_stage.*}
}
set places [dict create]
set ungated [dict create]
set gated_count [dict create]
foreach inst [$block getInsts] {
  if {![spare_is_register $inst]} continue
  foreach {region pattern} $regions {
    if {![string match $pattern [$inst getName]]} continue
    dict lappend places $region [spare_centre $inst]
    if {[spare_gated $inst]} { dict incr gated_count $region } else { dict lappend ungated $region [spare_centre $inst] }
    break
  }
}
set total 0
foreach {region pattern} $regions {
  if {![dict exists $places $region]} { error "no registers match $pattern for region $region" }
  incr total [llength [dict get $places $region]]
}

# GROUP COUNTS
# Each region gets its floor, and the rest goes by registers, rounded by largest remainder.
set floors [dict create]
foreach {region pattern} $regions { dict set floors $region $::env(SPARE_GROUP_FLOOR) }
foreach {region floor} $::env(SPARE_REGION_FLOORS) { dict set floors $region $floor }
set rest [expr {$::env(SPARE_GROUPS) - [tcl::mathop::+ {*}[dict values $floors]]}]
if {$rest < 0} { error "$::env(SPARE_GROUPS) groups do not cover the regions' floors" }
set counts [dict create]
set remainders {}
set given 0
foreach {region pattern} $regions {
  set share [expr {double($rest) * [llength [dict get $places $region]] / $total}]
  dict set counts $region [expr {[dict get $floors $region] + int($share)}]
  incr given [expr {int($share)}]
  lappend remainders [list $region [expr {$share - int($share)}]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$rest - $given - 1}]] {
  dict incr counts [lindex $item 0]
}

# GROUP CENTRES
# A k-means split of each region's register places, started along its wider axis, after the anchor
# groups at named registers. In a region of ungated registers a centre moves onto the nearest of them,
# so that its flop can take that register's clock leaf in metal; elsewhere onto the nearest register.
proc spare_nearest {points x y} {
  set best {}
  set best_distance 1e18
  foreach point $points {
    lassign $point px py
    set distance [expr {double($px - $x) * ($px - $x) + double($py - $y) * ($py - $y)}]
    if {$distance < $best_distance} { set best $point; set best_distance $distance }
  }
  return $best
}
proc spare_split {points count} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      lassign $point px py
      set best 0
      set best_distance 1e18
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {double($px - $cx) * ($px - $cx) + double($py - $cy) * ($py - $cy)}]
        if {$distance < $best_distance} { set best $k; set best_distance $distance }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $px}] [expr {$sy + $py}] [expr {$n + 1}]]
    }
    for {set k 0} {$k < $count} {incr k} {
      lassign [lindex $sums $k] sx sy n
      if {$n} { lset centres $k [list [expr {round(double($sx) / $n)}] [expr {round(double($sy) / $n)}]] }
    }
  }
  return $centres
}
set anchors [dict create]
foreach {region patterns} $::env(SPARE_ANCHORS) {
  set points {}
  foreach inst [$block getInsts] {
    if {![spare_is_register $inst]} continue
    foreach pattern $patterns { if {[string match $pattern [$inst getName]]} { lappend points [spare_centre $inst]; break } }
  }
  if {![llength $points]} { error "no register matches the anchors of $region" }
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
  dict set anchors $region [spare_nearest $points $x $y]
}
set extras [dict create {*}$::env(SPARE_REGION_EXTRA)]
set groups {}
foreach {region pattern} $regions {
  set count [dict get $counts $region]
  set gated [expr {[dict exists $gated_count $region] && [dict get $gated_count $region] * 2 > [llength [dict get $places $region]]}]
  set targets [dict get $places $region]
  if {!$gated && [dict exists $ungated $region]} { set targets [dict get $ungated $region] }
  set centres {}
  if {[dict exists $anchors $region]} {
    lappend centres [dict get $anchors $region]
    incr count -1
  }
  if {$count > 0} { lappend centres {*}[spare_split [dict get $places $region] $count] }
  set mix [dict create {*}$::env(SPARE_GROUP)]
  set added {}
  if {[dict exists $extras $region]} { lappend added {*}[dict get $extras $region] }
  if {$gated} { lappend added {*}$::env(SPARE_GATED_EXTRA) }
  foreach {cell count} $added { dict incr mix $cell $count }
  set k 0
  foreach centre $centres {
    lappend groups [list $region $k [spare_nearest $targets {*}$centre] $mix]
    incr k
  }
  puts "spares: region $region, [llength [dict get $places $region]] registers, [expr {$gated ? "gated" : "ungated"}], $k groups"
}

# BUFFER STATIONS
# Every station pitch along the three channels between the bank rows, from between the link tables and
# the banks to the output stage, and along the trigger's straight path from its pin through the trigger
# pipe to the output stage. A point near a station already planned is dropped.
set banks {}
set links {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(BANK_MASTER)} { lappend banks $inst }
  if {$master eq $::env(LINK_MASTER)} { lappend links $inst }
}
set bank_west [tcl::mathfunc::min {*}[lmap bank $banks { [$bank getBBox] xMin }]]
set link_east [tcl::mathfunc::max {*}[lmap link $links { [$link getBBox] xMax }]]
set column [lsort -integer [lmap bank $banks { if {[[$bank getBBox] xMin] == $bank_west} { [$bank getBBox] yMin } else continue }]]
set channels {}
foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
  set below [expr {$lower + [[[lindex $banks 0] getMaster] getHeight]}]
  lappend channels [expr {($below + $upper) / 2}]
}
if {[llength $channels] != 3} { error "found [llength $channels] channels between the bank rows, not 3" }
set output_xs [lmap point [dict get $places output_stage] { lindex $point 0 }]
set output_ys [lmap point [dict get $places output_stage] { lindex $point 1 }]
set east_end [expr {round([tcl::mathop::+ {*}$output_xs] / double([llength $output_xs]))}]
set output_y [expr {round([tcl::mathop::+ {*}$output_ys] / double([llength $output_ys]))}]
set pitch [expr {round($::env(SPARE_STATION_PITCH) * $dbu)}]
set ::spare_merge [expr {$::env(SPARE_STATION_MERGE) * $dbu}]
set ::spare_stations {}
proc spare_station {region point} {
  lassign $point x y
  foreach station $::spare_stations {
    lassign [lindex $station 2] sx sy
    if {hypot($sx - $x, $sy - $y) < $::spare_merge} return
  }
  lappend ::spare_stations [list $region [llength $::spare_stations] $point $::env(SPARE_STATION)]
}
foreach y $channels name {channel_lower channel_middle channel_upper} {
  for {set x [expr {($link_east + $bank_west) / 2}]} {$x <= $east_end} {incr x $pitch} { spare_station $name [list $x $y] }
}
set trigger_port [$block findBTerm trig_in]
if {$trigger_port eq "NULL"} { error "no trig_in port" }
set box [$trigger_port getBBox]
set path [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
lappend path {*}[lsort -integer -index 0 [dict get $places trigger_input]] [list $east_end $output_y]
set travelled 0
set next_station 0
for {set i 1} {$i < [llength $path]} {incr i} {
  lassign [lindex $path [expr {$i - 1}]] x0 y0
  lassign [lindex $path $i] x1 y1
  foreach {from to fixed horizontal} [list $x0 $x1 $y0 1 $y0 $y1 $x1 0] {
    set length [expr {abs($to - $from)}]
    set direction [expr {$to >= $from ? 1 : -1}]
    while {$next_station <= $travelled + $length} {
      set along [expr {$from + $direction * ($next_station - $travelled)}]
      spare_station trigger_path [expr {$horizontal ? [list $along $fixed] : [list $fixed $along]}]
      incr next_station $pitch
    }
    set travelled [expr {$travelled + $length}]
  }
}

# SPARE CELLS
# A group's cells stand in one row from its centre, its tie cell first. Legalization moves them into
# free sites with the logic around them.
set ::spare_gate_clocks {}
foreach inst [$block getInsts] {
  if {![regexp {lclkp} [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  lappend ::spare_gate_clocks [concat [spare_centre $inst] [[$clock getNet] getName]]
}
if {![llength $::spare_gate_clocks]} { error "no clock gate to take a spare gate's clock from" }
set ::spare_clocked 0
set spare_count 0
foreach group [concat $groups $::spare_stations] {
  lassign $group region index centre mix
  set prefix spare_${region}_$index
  set tie [odb::dbInst_create $block [$db findMaster $::env(SPARE_TIE)] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_tie_lo]
  foreach iterm [$tie getITerms] { if {[[$iterm getMTerm] getName] eq "LO"} { $iterm connect $low } }
  set cells [list $tie]
  foreach {cell count} $mix {
    for {set k 0} {$k < $count} {incr k} {
      set master [$db findMaster sky130_fd_sc_hd__$cell]
      if {$master eq "NULL"} { error "no spare cell sky130_fd_sc_hd__$cell" }
      set inst [odb::dbInst_create $block $master ${prefix}_${cell}_$k]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { $iterm connect $low }
      }
      lappend cells $inst
    }
  }
  # In a gated region the group's clock gate hangs on the register root beside the region's gates and
  # clocks the group's flop, so that the tree builds and balances it as a leaf. Its enable is tied high,
  # which keeps the flop a clocked sink of the tree with its data tied low, and its test enable low. A
  # fix joins the enable to a phase enable and the test enable to scan_en.
  set gate [lsearch -inline -glob [lmap inst $cells { $inst getName }] *lclkp*]
  set flop [lsearch -inline -glob [lmap inst $cells { $inst getName }] *_sdfxtp_*]
  if {$gate ne "" && $flop ne "" && $::env(SPARE_GATE_TREE)} {
    set gate [$block findInst $gate]
    set flop [$block findInst $flop]
    lassign $centre x y
    set root [lindex [spare_nearest $::spare_gate_clocks $x $y] 2]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [$block findNet $root]
    set high [odb::dbNet_create $block ${prefix}_tie_hi]
    foreach iterm [$tie getITerms] { if {[[$iterm getMTerm] getName] eq "HI"} { $iterm connect $high } }
    [$gate findITerm GATE] disconnect
    [$gate findITerm GATE] connect $high
    $high setDoNotTouch 1
    set clock [odb::dbNet_create $block ${prefix}_clock]
    $clock setSigType CLOCK
    [$gate findITerm GCLK] connect $clock
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $clock
    incr ::spare_clocked
  }
  set width 0
  foreach inst $cells { incr width [[$inst getMaster] getWidth] }
  lassign $centre x y
  set x [expr {$x - $width / 2}]
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr x [[$inst getMaster] getWidth]
    incr spare_count
  }
  $low setDoNotTouch 1
}
global_connect
puts "spares: [llength $groups] groups, [llength $::spare_stations] stations, $spare_count cells, $::spare_clocked flops behind a spare gate on the register root"
