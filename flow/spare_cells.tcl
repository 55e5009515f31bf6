# LIBRARIES AND LAYOUT
foreach lib [concat $::env(SLOW_LIB_FILES) [lindex $::env(FAST_LIB_FILES) 0]] { read_liberty $lib }
read_db $::env(SPARE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(WPE_ROOT)/flow/eco_timing.tcl
report_scenes "before spares"

# STANDING LAYOUT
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc is_register {inst} { return [regexp {__s?e?df} [[$inst getMaster] getName]] }

# REGIONS
# One region per unit that holds control logic, found by its registers' names.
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
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  foreach {region pattern} $regions {
    if {[string match $pattern [$inst getName]]} { dict lappend places $region [centre $inst]; break }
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
foreach {region floor} $::env(SPARE_REGION_FLOORS) {
  if {![dict exists $floors $region]} { error "no region $region for a floor" }
  dict set floors $region $floor
}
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

# UNGATED LEAVES
# Registers on a clk_smp leaf driven by a clock buffer, not a gate, where a spare flop can take its clock
# in metal.
proc leaf_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return NULL }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {__clkbuf} [[[$iterm getInst] getMaster] getName]]} { return $net }
  }
  return NULL
}
set leaf_registers {}
foreach inst [$block getInsts] {
  if {![regexp {__s?e?dfxtp} [[$inst getMaster] getName]]} continue
  set leaf [leaf_driver $inst]
  if {$leaf ne "NULL"} { lappend leaf_registers [concat [centre $inst] [$leaf getName]] }
}
if {![llength $leaf_registers]} { error "no register on an ungated clock leaf" }
puts "spares: [llength $leaf_registers] registers on ungated clk_smp leaves"

# GROUP CENTRES
# A k-means split of each region's register places, started from points spread along the region's wider
# axis, after the anchor groups that stand at named registers. Each centre is then moved onto the nearest
# register on an ungated leaf within reach, else onto its nearest register, so that a group stands in the
# region's logic, not in a hole between macros, and its flop near a clock it can take.
proc nearest {points x y} {
  set best {}
  set best_distance 1e18
  foreach point $points {
    lassign $point px py
    set distance [expr {double($px - $x) * ($px - $x) + double($py - $y) * ($py - $y)}]
    if {$distance < $best_distance} { set best $point; set best_distance $distance }
  }
  return $best
}
proc split_centres {points count} {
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
  return [lmap centre $centres { nearest $points {*}$centre }]
}
proc leaf_near {x y} {
  set reach [expr {$::env(SPARE_LEAF_REACH) * $::dbu}]
  set best {}
  set best_distance $reach
  foreach register $::leaf_registers {
    lassign $register lx ly
    set distance [expr {hypot($lx - $x, $ly - $y)}]
    if {$distance <= $best_distance} { set best [list $lx $ly]; set best_distance $distance }
  }
  return $best
}
set anchors [dict create]
foreach {region patterns} $::env(SPARE_ANCHORS) {
  set points {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    foreach pattern $patterns { if {[string match $pattern [$inst getName]]} { lappend points [centre $inst]; break } }
  }
  if {![llength $points]} { error "no register matches the anchors of $region" }
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
  dict set anchors $region [nearest $points $x $y]
}
set groups {}
foreach {region pattern} $regions {
  set centres {}
  set count [dict get $counts $region]
  if {[dict exists $anchors $region]} {
    lappend centres [dict get $anchors $region]
    incr count -1
  }
  if {$count > 0} { lappend centres {*}[split_centres [dict get $places $region] $count] }
  set k 0
  foreach centre $centres {
    set leaf [leaf_near {*}$centre]
    if {[llength $leaf]} { set centre $leaf }
    lappend groups [list $region $k $centre $::env(SPARE_GROUP)]
    incr k
  }
}

# BUFFER STATIONS
# Every station pitch along the channels between the bank rows, from the channel west of the banks to the
# output stage, and along the trigger's routed path from its pin to its first register. A point near a
# station already planned is dropped.
set banks {}
set macro_count [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict incr macro_count [[$inst getMaster] getName] }
}
set bank_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $macro_count] 0]
set west_edge 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq $bank_master} { lappend banks $inst }
}
set bank_west [tcl::mathfunc::min {*}[lmap bank $banks { [$bank getBBox] xMin }]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] < $bank_west} {
    set west_edge [expr {max($west_edge, [[$inst getBBox] xMax])}]
  }
}
set columns [dict create]
foreach bank $banks { dict lappend columns [[$bank getBBox] xMin] $bank }
set channels {}
dict for {column members} $columns {
  set members [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $members]
  for {set i 1} {$i < [llength $members]} {incr i} {
    set below [[lindex $members [expr {$i - 1}]] getBBox]
    set above [[lindex $members $i] getBBox]
    set y [expr {([$below yMax] + [$above yMin]) / 2}]
    if {![llength [lmap channel $channels { if {abs($channel - $y) < 20 * $::dbu} { set channel } else continue }]]} {
      lappend channels $y
    }
  }
}
set channels [lsort -integer $channels]
if {[llength $channels] != 3} { error "found [llength $channels] channels between the bank rows, not 3" }
set xs [lmap point [dict get $places output_stage] { lindex $point 0 }]
set east_end [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set pitch [expr {round($::env(SPARE_STATION_PITCH) * $dbu)}]
set merge [expr {$::env(SPARE_STATION_MERGE) * $dbu}]
set stations {}
proc plan_station {region point} {
  lassign $point x y
  foreach station $::stations {
    lassign [lindex $station 2] sx sy
    if {hypot($sx - $x, $sy - $y) < $::merge} return
  }
  lappend ::stations [list $region [llength $::stations] $point $::env(SPARE_STATION)]
}
foreach y $channels name {channel_lower channel_middle channel_upper} {
  for {set x [expr {($west_edge + $bank_west) / 2}]} {$x <= $east_end} {incr x $pitch} { plan_station $name [list $x $y] }
}

# The trigger's path, through its repeaters to the first register.
set trigger_port [$block findBTerm trig_in]
if {$trigger_port eq "NULL"} { error "no trig_in port" }
set box [$trigger_port getBBox]
set path [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
set net [$trigger_port getNet]
for {set step 0} {$step < 50} {incr step} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [regexp {__diode} [[[$iterm getInst] getMaster] getName]]} continue
    lappend loads [$iterm getInst]
  }
  if {[llength $loads] != 1} { error "trigger path: net [$net getName] has [llength $loads] loads" }
  set inst [lindex $loads 0]
  lappend path [centre $inst]
  if {[is_register $inst]} break
  set next NULL
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set next [$iterm getNet] } }
  if {$next eq "NULL"} { error "trigger path ends at [$inst getName]" }
  set net $next
}
if {![is_register $inst]} { error "trigger path: no register within 50 cells" }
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
      plan_station trigger_path [expr {$horizontal ? [list $along $fixed] : [list $fixed $along]}]
      incr next_station $pitch
    }
    set travelled [expr {$travelled + $length}]
  }
}

# SPARE CELLS
# Each group's cells stand in one row from its centre, its tie cell first, and every input, the flop's
# clock, data and scan pins included, is tied low. Outputs are left open. The legalizer then moves only
# the spares into the nearest free sites.
proc create_group {group} {
  lassign $group region index centre mix
  set prefix spare_${region}_$index
  set tie [odb::dbInst_create $::block [$::db findMaster $::env(SPARE_TIE)] ${prefix}_tie]
  set low [odb::dbNet_create $::block ${prefix}_tie_lo]
  foreach iterm [$tie getITerms] { if {[[$iterm getMTerm] getName] eq "LO"} { $iterm connect $low } }
  set cells [list $tie]
  foreach {cell count} $mix {
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__$cell] ${prefix}_${cell}_$k]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { $iterm connect $low }
      }
      lappend cells $inst
    }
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
    lappend ::spares [list $inst $region $index $x $y]
    incr x [[$inst getMaster] getWidth]
  }
  $low setDoNotTouch 1
}
set spares {}
foreach group [concat $groups $stations] { create_group $group }
global_connect

proc lock_standing {status} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::standing $name] && [dict get $::standing $name] eq "PLACED"} { $inst setPlacementStatus $status }
  }
}
set_placement_padding -instances [get_cells spare_*_tie] -left 1 -right 1
lock_standing LOCKED
detailed_placement
lock_standing PLACED
check_placement

set moved {}
foreach spare $spares {
  lassign $spare inst region index x y
  lassign [$inst getLocation] px py
  lappend moved [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
}
puts [format "spares: %d groups, %d stations, %d cells, legalized within %.1f um (mean %.1f um)" [llength $groups] \
  [llength $stations] [llength $spares] [tcl::mathfunc::max {*}$moved] \
  [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}]]
dict for {region count} $counts { puts "spares: region $region, [llength [dict get $places $region]] registers, $count groups" }

# ROUTING
# Only the new tie nets have no wires. The router reroutes what it must around them.
set new_nets 0
foreach net [$block getNets] { if {![dict exists $routed [$net getName]] && [$net getSigType] eq "SIGNAL"} { incr new_nets } }
set changed 0
dict for {name pins} $routed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_pins $net] ne $pins} { incr changed }
}
if {$changed} { error "$changed standing nets changed their pins" }
puts "spares: $new_nets new nets"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/spare_drc.rpt -verbose 1

# ANTENNAS
if {[check_antennas]} {
  global_route -start_incremental
  repair_antennas -ratio_margin 30
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/spare_drc.rpt -verbose 1
  if {[check_antennas]} { error "antenna violations left after repair" }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# SPARE TABLE
# A spare flop's row also names the nearest ungated clk_smp leaf and the distance to its nearest register.
set table [open $::env(SPARE_TABLE) w]
puts $table "instance,cell,x_um,y_um,orientation,region,group,clock_leaf,leaf_um"
foreach spare $spares {
  lassign $spare inst region index
  lassign [$inst getLocation] x y
  set leaf ""
  set leaf_um ""
  if {[regexp {__s?e?df} [[$inst getMaster] getName]]} {
    set best 1e18
    foreach register $leaf_registers {
      lassign $register lx ly name
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best} { set best $distance; set leaf $name }
    }
    set leaf_um [format %.1f [expr {$best / double($dbu)}]]
  }
  puts $table [format "%s,%s,%.3f,%.3f,%s,%s,%d,%s,%s" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [$inst getOrient] $region $index $leaf $leaf_um]
}
close $table
write_db $::env(SPARE_OUTPUT)
