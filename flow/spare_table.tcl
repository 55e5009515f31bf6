# SPARE TABLE
# One row for each spare cell of the routed layout. A spare flop's row names where it takes its clock: its
# group's spare clock gate where the group has one, else the nearest ungated clk_smp leaf, which a fix
# joins in metal. A spare clock gate's row names the tree net that clocks it and its distance from that
# net's driver.
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[[$iterm getInst] getMaster] getName] }
  }
  return ""
}

# CLOCK NETS
set ungated {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set net [$clock getNet]
  if {[regexp {__s?e?dfxtp} $master] && [regexp {__clkbuf} [driver_master $net]]} {
    lappend ungated [concat [centre $inst] [$net getName]]
  }
}
if {![llength $ungated]} { error "no ungated clk_smp leaf in the layout" }

proc nearest {points x y} {
  set best {}
  set best_distance 1e18
  foreach point $points {
    lassign $point px py name
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} { set best [list $name $distance]; set best_distance $distance }
  }
  return $best
}

# ROWS
set spares {}
set group_gates [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z_]+?)_([0-9]+)_(.*)$} [$inst getName] -> region group rest]} continue
  lappend spares [list $inst $region $group]
  if {[regexp {lclkp} [[$inst getMaster] getName]]} { dict set group_gates "$region $group" $inst }
}
set spares [lsort -dictionary -index 0 [lmap spare $spares { list [[lindex $spare 0] getName] {*}[lrange $spare 1 end] }]]
set table [open $::env(SPARE_TABLE) w]
puts $table "instance,cell,x_um,y_um,orientation,region,group,clock_leaf,leaf_um"
foreach spare $spares {
  lassign $spare name region group
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  lassign [centre $inst] cx cy
  set leaf ""
  set leaf_um ""
  if {[regexp {__s?e?df} $master]} {
    if {[dict exists $group_gates "$region $group"]} {
      set gate [dict get $group_gates "$region $group"]
      lassign [centre $gate] gx gy
      set leaf [$gate getName]
      set leaf_um [format %.1f [expr {(abs($gx - $cx) + abs($gy - $cy)) / double($dbu)}]]
    } else {
      lassign [nearest $ungated $cx $cy] leaf distance
      set leaf_um [format %.1f [expr {$distance / double($dbu)}]]
    }
  } elseif {[regexp {lclkp} $master]} {
    set net [[$inst findITerm CLK] getNet]
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "NULL"} { error "spare gate $name is not on the clock tree" }
    lassign [centre $driver] dx dy
    set leaf [$net getName]
    set leaf_um [format %.1f [expr {(abs($dx - $cx) + abs($dy - $cy)) / double($dbu)}]]
  }
  puts $table [format "%s,%s,%.3f,%.3f,%s,%s,%s,%s,%s" $name $master [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [$inst getOrient] $region $group $leaf $leaf_um]
}
close $table
puts "spare table: [llength $spares] cells, [dict size $group_gates] spare clock gates"
