# SCAN ENABLE OF THE GATE COPIES
# The tree builder copies each leaf gate, and a copy's test enable joins the net of the gate that it was
# copied from, which spreads that leaf's loads over the copies' places and draws slew repair along it.
# Every gate's test enable on a leaf of the planned scan_en tree moves to the nearest leaf with room.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^scan_enable_0_[0-9]+$} [$inst getName]]} continue
  set box [$inst getBBox]
  set net [[$inst findITerm X] getNet]
  set count [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
  lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net $count]
}
if {![llength $leaves]} { error "no leaf of the planned scan_en tree" }
set leaf_nets [dict create]
foreach leaf $leaves { dict set leaf_nets [[lindex $leaf 2] getName] 1 }

# Gates on the planned leaves, taken off them first.
set gates {}
foreach inst [$block getInsts] {
  if {![regexp {lclkp} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL" || ![dict exists $leaf_nets [[$enable getNet] getName]]} continue
  set box [$inst getBBox]
  lappend gates [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $enable]
}
for {set i 0} {$i < [llength $leaves]} {incr i} {
  set net [lindex $leaves $i 2]
  set taken [llength [lmap gate $gates { if {[[lindex $gate 2] getNet] eq $net} { set gate } else continue }]]
  lset leaves $i 3 [expr {[lindex $leaves $i 3] - $taken}]
}

# Nearest leaf with room, gates in order of place.
set moved 0
foreach gate [lsort -integer -index 0 $gates] {
  lassign $gate x y enable
  set best -1
  set best_distance 1e18
  for {set i 0} {$i < [llength $leaves]} {incr i} {
    lassign [lindex $leaves $i] lx ly net count
    if {$count >= $::env(SCAN_ENABLE_LEAF_CAP)} continue
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} { set best $i; set best_distance $distance }
  }
  if {$best < 0} { error "no scan_en leaf with room for [[$enable getInst] getName]" }
  set net [lindex $leaves $best 2]
  if {[$enable getNet] ne $net} {
    set gate [$enable getInst]
    set untouchable [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    $enable disconnect
    $enable connect $net
    $gate setDoNotTouch $untouchable
    incr moved
  }
  lset leaves $best 3 [expr {[lindex $leaves $best 3] + 1}]
}
set loads [lmap leaf $leaves { lindex $leaf 3 }]
puts "scan_en tree: [llength $gates] gate test enables on [llength $leaves] leaves, $moved moved, [tcl::mathfunc::min {*}$loads] to [tcl::mathfunc::max {*}$loads] loads a leaf"
