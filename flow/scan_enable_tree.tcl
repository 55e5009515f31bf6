# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock-gate test enable through a planned buffer tree, built here
# before the clock trees so that placement's repair finds nets within their limits and builds no chain
# of its own. Each level groups the loads below it by recursive halving along the wider side, so that a
# group holds at most the level's fanout, and puts its driver at the group's centroid. The root buffer
# stands beside the port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_enable_halve {items fanout} {
  if {[llength $items] <= $fanout} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set wide [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [scan_enable_halve [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [scan_enable_halve [lrange $sorted $half end] $fanout]
}

proc scan_enable_driver {name cell x y loads source} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "no master $cell for the scan_en tree" }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $source }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  set x [expr {$x - [$master getWidth] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no scan_en net" }
set source [$port getNet]

# The port buffer that placement put in, if any, drives the root from the pin.
set inputs [lmap iterm [$source getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
set first [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getInst] : "NULL"}]
if {$first ne "NULL" && [regexp {__buf_} [[$first getMaster] getName]]} {
  $first swapMaster [[ord::get_db] findMaster $::env(SCAN_ENABLE_ROOT)]
  foreach iterm [$first getITerms] { if {[$iterm isOutputSignal]} { set source [$iterm getNet] } }
}

# LOADS
# Timing-driven global placement may have buffered the net already, with buffers and inverters. Those
# are taken out, and their loads joined on the root's net, or on one inverter where the path had an odd
# number of inversions.
proc scan_enable_sinks {net inverted} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|inv)_} $master] && ![string match spare_* [$inst getName]]} {
      lappend ::scan_enable_buffers $inst
      set flip [expr {[regexp {inv_} $master] ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend sinks {*}[scan_enable_sinks [$output getNet] $flip] }
      }
    } else {
      lappend sinks [list $iterm $inverted]
    }
  }
  return $sinks
}
set ::scan_enable_buffers {}
set sinks [scan_enable_sinks $source 0]
foreach inst $::scan_enable_buffers {
  set nets [lmap output [$inst getITerms] { if {[$output isOutputSignal]} { $output getNet } else continue }]
  odb::dbInst_destroy $inst
  foreach net $nets { if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net } }
}
set inverted [lmap sink $sinks { if {[lindex $sink 1]} { lindex $sink 0 } else continue }]
if {[llength $inverted]} {
  set xs [lmap iterm $inverted { expr {([[[$iterm getInst] getBBox] xMin] + [[[$iterm getInst] getBBox] xMax]) / 2} }]
  set ys [lmap iterm $inverted { expr {([[[$iterm getInst] getBBox] yMin] + [[[$iterm getInst] getBBox] yMax]) / 2} }]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set inverter [scan_enable_driver scan_enable_inverted $::env(SCAN_ENABLE_INVERTER) $x $y $inverted $source]
}
foreach sink $sinks {
  lassign $sink iterm flip
  if {$flip} continue
  $iterm disconnect
  $iterm connect $source
}
puts "scan_en tree: [llength $::scan_enable_buffers] buffers and inverters of placement taken out, [llength $inverted] inverted loads"
set items {}
foreach iterm [$source getITerms] {
  if {![$iterm isInputSignal]} continue
  set box [[$iterm getInst] getBBox]
  lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "scan_en tree: [llength $items] loads"

# LEVELS
set level 0
foreach {cell fanout} $::env(SCAN_ENABLE_TREE) {
  set drivers {}
  set index 0
  foreach group [scan_enable_halve $items $fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
    set inst [scan_enable_driver scan_enable_${level}_$index $cell $x $y [lmap item $group { lindex $item 0 }] $source]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend drivers [list $iterm $x $y] }
    }
    incr index
  }
  puts "scan_en tree: level $level, $index drivers of $cell for at most $fanout loads each"
  set items $drivers
  incr level
}

# ROOT
# Halfway between the pin and the centroid of the top drivers, which lies at the die centre. The wires
# from the pin and to the top level then share the distance, and the hub's clock cells at the centre
# keep their sites (with the root at the centroid, trials d7 and d8 ended with later clock trees).
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set x [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / double([llength $items]))}]
set y [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / double([llength $items]))}]
set x [expr {($x + $pin_x) / 2}]
set y [expr {($y + $pin_y) / 2}]
set root [scan_enable_driver scan_enable_root $::env(SCAN_ENABLE_ROOT) $x $y [lmap item $items { lindex $item 0 }] $source]
puts "scan_en tree: root [$root getName] ($::env(SCAN_ENABLE_ROOT)) drives [llength $items] drivers"

# The planned drivers and their nets are kept out of the repairs, which otherwise rebuild the upper
# levels into chains of inverters and string the planned drivers in series (trial d6).
foreach inst [$block getInsts] {
  if {!$::env(SCAN_ENABLE_KEEP) || ![regexp {^scan_enable_(root|[0-9]+_[0-9]+)$} [$inst getName]]} continue
  $inst setDoNotTouch 1
  [[$inst findITerm X] getNet] setDoNotTouch 1
}
global_connect
