# Hooks are sourced inside a proc, so the procs here share their state through ::tree.
proc tree_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "master $name not found" }
  return $master
}

proc tree_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc tree_cell {master name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [tree_master $master] $name]
  if {$inst eq "NULL"} { error "clock tree cell $name exists already" }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  set pin [expr {[[$inst getMaster] findMTerm Y] ne "NULL" ? "Y" : "X"}]
  [$inst findITerm $pin] connect $output
  lappend ::tree(cells) $inst
  return $output
}

# LEAVES
# The register, latch and SRAM clock pins of a domain, each with the clock gate in front of it, if any.
# A leaf is {x y iterm gate}, at its cell's centre, or at the pin itself on an SRAM.
proc tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *lclkp* [[$inst getMaster] getName]]} {
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} { lappend leaves [list {*}[tree_centre [$load getInst]] $load $inst] }
      }
    } elseif {[string match sky130_sram_* [[$inst getMaster] getName]]} {
      set box [$iterm getBBox]
      lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm NULL]
    } else {
      lappend leaves [list {*}[tree_centre $inst] $iterm NULL]
    }
  }
  return $leaves
}

# GROUPS
# Items ({x y ...}) are halved along the longer side of their bounding box, at the median, until a
# group holds at most count items within a span (width plus height) of at most span. A node is
# {x y children items}, placed at the centroid of its items.
proc tree_split {items count span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] < 2 || ([llength $items] <= $count && $width + $height <= $span)} {
    return [list $x $y {} $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  list $x $y [list [tree_split [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [tree_split [lrange $sorted $half end] $count $span]] {}
}

proc tree_groups {node} {
  lassign $node x y children items
  if {![llength $children]} { return [list $node] }
  set groups {}
  foreach child $children { lappend groups {*}[tree_groups $child] }
  return $groups
}

# Where a node's two halves lie close to it, its four quarters branch from it directly, which saves a
# level on the short branches near the leaves.
proc tree_merge {node} {
  lassign $node x y children items
  if {![llength $children]} { return $node }
  set branches {}
  foreach child $children {
    lassign $child child_x child_y grandchildren
    set length 0
    foreach grandchild $grandchildren {
      set length [expr {$length + abs([lindex $grandchild 0] - $x) + abs([lindex $grandchild 1] - $y)}]
    }
    if {[llength $grandchildren] && $length <= $::tree(merge_span)} {
      foreach grandchild $grandchildren { lappend branches [tree_merge $grandchild] }
    } else {
      lappend branches [tree_merge $child]
    }
  }
  list $x $y $branches $items
}

# REGIONS
# An H-tree: each level halves its region across the longer side, down to the given depth, and a
# node sits at its region's centre. A region's leaf group sits at the centroid of its items, and empty
# regions get no branch.
proc tree_regions {items box depth} {
  lassign $box left bottom right top
  if {$depth == 0} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] {} $items]
  }
  if {$right - $left >= $top - $bottom} {
    set middle [expr {($left + $right) / 2}]
    set halves [list [list $left $bottom $middle $top] [list $middle $bottom $right $top]]
    set axis 0
  } else {
    set middle [expr {($bottom + $top) / 2}]
    set halves [list [list $left $bottom $right $middle] [list $left $middle $right $top]]
    set axis 1
  }
  set parts [list {} {}]
  foreach item $items {
    lset parts [expr {[lindex $item $axis] >= $middle}] end+1 $item
  }
  set children {}
  foreach part $parts half $halves {
    if {[llength $part]} { lappend children [tree_regions $part $half [expr {$depth - 1}]] }
  }
  list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] $children {}
}

# LEAF DRIVERS
# Registers behind one clock gate are cut into compact groups, and each group gets a copy of the gate
# beside it, so that every gate drives its registers directly. Registers without a gate get a buffer
# for each group, and each SRAM clock pin a buffer of its own, since an SRAM clock pin is a large load.
# The balance after the tree delays these to the registers. A leaf driver is {x y iterm} with its clock input pin.
proc tree_leaf_drivers {leaves name} {
  set block [ord::get_db_block]
  set by_gate {}
  foreach leaf $leaves {
    lassign $leaf x y iterm gate
    if {$gate ne "NULL"} {
      set key [$gate getName]
    } elseif {[string match sky130_sram_* [[[$iterm getInst] getMaster] getName]]} {
      set key sram
    } else {
      set key ""
    }
    dict lappend by_gate $key $leaf
  }
  set drivers {}
  dict for {gate_name group} $by_gate {
    # Without an SRAM leaf cell, each SRAM clock pin is its own leaf and hangs from its tap directly.
    if {$gate_name eq "sram" && $::env(CLOCK_TREE_SRAM_LEAF) eq ""} {
      foreach leaf $group { lappend drivers [lrange $leaf 0 2] }
      continue
    }
    # Registers near the hub reach their leaf driver early, so they take larger groups, which need
    # fewer gate copies and buffers and end later, toward the far registers.
    set chunks {}
    if {$gate_name eq "sram"} {
      set chunks [tree_groups [tree_split $group 1 $::tree(leaf_span)]]
    } else {
      set near {}
      set far {}
      foreach leaf $group {
        set distance [expr {abs([lindex $leaf 0] - $::tree(hub_x)) + abs([lindex $leaf 1] - $::tree(hub_y))}]
        if {$distance <= $::tree(near_radius)} { lappend near $leaf } else { lappend far $leaf }
      }
      if {[llength $near]} { lappend chunks {*}[tree_groups [tree_split $near $::tree(near_fanout) $::tree(near_span)]] }
      if {[llength $far]} { lappend chunks {*}[tree_groups [tree_split $far $::tree(leaf_fanout) $::tree(leaf_span)]] }
    }
    foreach chunk $chunks {
      lassign $chunk x y children items
      set index [incr ::tree(leaf_drivers)]
      if {$gate_name in {"" sram}} {
        set kind [expr {$gate_name eq "" ? "leaf" : "sram"}]
        set master [expr {$kind eq "leaf" ? $::tree(leaf_buffer) : $::env(CLOCK_TREE_SRAM_LEAF)}]
        set driver [odb::dbInst_create $block [tree_master $master] ${name}_$kind$index]
        set driven_net [odb::dbNet_create $block ${name}_$kind${index}_out]
        $driven_net setSigType CLOCK
        [$driver findITerm X] connect $driven_net
        set input [$driver findITerm A]
        lappend ::tree(cells) $driver
      } else {
        set gate [$block findInst $gate_name]
        if {![info exists ::tree(gate_used,$gate_name)]} {
          set ::tree(gate_used,$gate_name) 1
          set driver $gate
          [$driver findITerm CLK] disconnect
          set driven_net [[$driver findITerm GCLK] getNet]
        } else {
          set driver [odb::dbInst_create $block [$gate getMaster] ${gate_name}_copy$index]
          foreach pin {GATE SCE} { [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet] }
          set driven_net [odb::dbNet_create $block ${gate_name}_copy${index}_out]
          $driven_net setSigType CLOCK
          [$driver findITerm GCLK] connect $driven_net
          incr ::tree(gate_copies)
        }
        $driver swapMaster [tree_master $::tree(gate_master)]
        lappend ::tree(gates) $driver
        set input [$driver findITerm CLK]
      }
      $driver setLocation [expr {int($x)}] [expr {int($y)}]
      $driver setPlacementStatus PLACED
      foreach leaf $items {
        set iterm [lindex $leaf 2]
        if {[$iterm getNet] ne $driven_net} {
          $iterm disconnect
          $iterm connect $driven_net
        }
      }
      lappend drivers [list $x $y $input]
    }
  }
  return $drivers
}

# BRANCHES
# The wire into a node ends at the node, where each branch starts with an inverter of its own. Branches
# longer than one segment get repeaters spaced evenly along them. A branch into a leaf group gets an
# even number of inversions from the root, and its last inverter, the group's tap, drives the clock
# inputs of the group's leaf drivers.
proc tree_node {node net inversions name} {
  lassign $node x y children
  set index 0
  foreach child $children {
    lassign $child child_x child_y grandchildren items
    set length [expr {abs($child_x - $x) + abs($child_y - $y)}]
    set stages [expr {max(1, int(ceil(double($length) / $::tree(segment))))}]
    set leaf_group [expr {![llength $grandchildren]}]
    set flips [expr {$leaf_group ? ($stages - 1) * $::tree(inverting) + $::tree(tap_inverting) : $stages * $::tree(inverting)}]
    if {$leaf_group && ($inversions + $flips) % 2} {
      if {!$::tree(inverting)} { error "clock tree branch ${name}_$index ends inverted" }
      incr stages
      incr flips
    }
    set branch_net $net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set stage_x [expr {$x + ($child_x - $x) * $stage / $stages}]
      set stage_y [expr {$y + ($child_y - $y) * $stage / $stages}]
      set tap [expr {$leaf_group && $stage == $stages - 1}]
      set cell_name [expr {$tap ? "${name}_${index}_tap" : "${name}_${index}_r$stage"}]
      set master [expr {$tap ? $::tree(tap_cell) : $::tree(inverter)}]
      set branch_net [tree_cell $master $cell_name $stage_x $stage_y $branch_net]
      if {!$leaf_group || $stage < $stages - 1} { lappend ::tree(upper_nets) $branch_net }
    }
    if {$leaf_group} {
      foreach item $items { [lindex $item 2] connect $branch_net }
      lappend ::tree(tap_nets) [$branch_net getName]
      incr ::tree(taps)
    } else {
      tree_node $child $branch_net [expr {$inversions + $flips}] ${name}_$index
    }
    incr index
  }
}

# DEPTH
# A shallow tree: leaf drivers are gathered into clusters, clusters into regions, and the hub drives
# every region. Each level is one branch stage from its node, with repeaters on longer branches, so
# that a leaf driver sits three or four stages below the root cell wherever it lies. A root with a
# region count of 0 drives its clusters from the hub directly.
proc tree_depth {root drivers hub_x hub_y} {
  lassign [dict get $::env(CLOCK_TREE_CLUSTER) $root] count span
  set clusters [tree_groups [tree_split $drivers $count [expr {$span * $::tree(dbu)}]]]
  lassign [dict get $::env(CLOCK_TREE_REGION) $root] count span
  if {$count == 0} { return [list $hub_x $hub_y $clusters {}] }
  set regions {}
  foreach region [tree_groups [tree_split $clusters $count [expr {$span * $::tree(dbu)}]]] {
    lassign $region x y children items
    lappend regions [list $x $y $items {}]
  }
  list $hub_x $hub_y $regions {}
}

# DOMAINS
set block [ord::get_db_block]
set ::tree(dbu) [$block getDbUnitsPerMicron]
set dbu [$block getDbUnitsPerMicron]
set ::tree(inverter) $::env(CLOCK_TREE_INVERTER)
set ::tree(inverting) [expr {[[tree_master $::tree(inverter)] findMTerm Y] ne "NULL"}]
set ::tree(tap_cell) $::env(CLOCK_TREE_TAP_CELL)
set ::tree(tap_inverting) [expr {[[tree_master $::tree(tap_cell)] findMTerm Y] ne "NULL"}]
set ::tree(gate_master) $::env(CLOCK_TREE_GATE)
set ::tree(leaf_buffer) $::env(CLOCK_TREE_LEAF)
lassign $::env(CLOCK_TREE_LEAF_GROUP) ::tree(leaf_fanout) leaf_span
lassign $::env(CLOCK_TREE_TAP_GROUP) tap_fanout tap_span
set ::tree(leaf_span) [expr {$leaf_span * $dbu}]
lassign $::env(CLOCK_TREE_NEAR_GROUP) ::tree(near_fanout) near_span
set ::tree(near_span) [expr {$near_span * $dbu}]
set ::tree(near_radius) [expr {$::env(CLOCK_TREE_NEAR_RADIUS) * $dbu}]
set ::tree(merge_span) [expr {$::env(CLOCK_TREE_MERGE_SPAN) * $dbu}]
set ::tree(levels) $::env(CLOCK_TREE_LEVELS)
set ::tree(tap_nets) {}
set ::tree(cells) {}
set ::tree(gates) {}
set ::tree(upper_nets) {}
set ::tree(taps) 0
set ::tree(leaf_drivers) 0
set ::tree(gate_copies) 0
set ::tree(builder_nets) {}
foreach root $::env(CLOCK_TREE_ROOTS) {
  set mux NULL
  foreach inst [$block getInsts] {
    if {[string match *u_mux_${root}?u_cell [$inst getName]]} { set mux $inst }
  }
  if {$mux eq "NULL"} { error "no hub mux for $root" }
  set root_net [[$mux findITerm X] getNet]
  set ::tree(segment) [expr {[dict get $::env(CLOCK_TREE_SEGMENT) $root] * $dbu}]

  # The SRAM scan gate stays on the root at the hub, ahead of the tree.
  set kept {}
  foreach iterm [$root_net getITerms] {
    if {[string match u_clock_reset.u_gate_scan_sram* [[$iterm getInst] getName]]} { lappend kept $iterm }
  }
  foreach iterm $kept { $iterm disconnect }
  set leaves [tree_leaves $root_net]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} { $iterm disconnect }
  }
  foreach iterm $kept { $iterm connect $root_net }
  set taps_before $::tree(taps)
  set drivers_before $::tree(leaf_drivers)
  lassign [tree_centre $mux] ::tree(hub_x) ::tree(hub_y)
  set drivers [tree_leaf_drivers $leaves clock_tree_$root]

  # The tree builder builds from the mux to the leaf drivers, for depth.
  if {$::env(CLOCK_TREE_UPPER) eq "builder"} {
    foreach driver $drivers { [lindex $driver 2] connect $root_net }
    lappend ::tree(builder_nets) [$root_net getName]
    puts "Clock tree $root: [llength $leaves] sinks, [expr {$::tree(leaf_drivers) - $drivers_before}] leaf drivers\
      for the tree builder"
    continue
  }

  # The mux drives one buffer beside it, which drives the first branches from the hub.
  lassign [tree_centre $mux] hub_x hub_y
  if {$::env(CLOCK_TREE_UPPER) eq "depth"} {
    set top [tree_depth $root $drivers $hub_x $hub_y]
  } elseif {$::tree(levels) > 0} {
    set core [$block getCoreArea]
    set top [tree_regions $drivers [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $::tree(levels)]
  } else {
    set top [tree_merge [tree_split $drivers $tap_fanout [expr {$tap_span * $dbu}]]]
  }
  set top [lreplace $top 0 1 $hub_x $hub_y]
  if {![llength [lindex $top 2]]} { set top [list $hub_x $hub_y [list $top] {}] }
  set root_cell [dict get $::env(CLOCK_TREE_ROOT_CELL) $root]
  if {$root_cell eq ""} {
    tree_node $top $root_net 0 clock_tree_$root
  } else {
    # Several root cells side by side share the branches, taken in order of their angle around the
    # hub, so that each drives a compact fan.
    set root_count [dict get $::env(CLOCK_TREE_ROOT_COUNT) $root]
    set branches [lsort -real -index 4 [lmap child [lindex $top 2] {
      linsert $child end [expr {atan2([lindex $child 1] - $hub_y, [lindex $child 0] - $hub_x)}]
    }]]
    set branches [lmap child $branches {lrange $child 0 3}]
    set share [expr {int(ceil(double([llength $branches]) / $root_count))}]
    set root_flips [expr {[[tree_master $root_cell] findMTerm Y] ne "NULL"}]
    for {set index 0} {$index < $root_count} {incr index} {
      set group [lrange $branches [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
      if {![llength $group]} continue
      set suffix [expr {$root_count > 1 ? $index : ""}]
      set start_net [tree_cell $root_cell clock_tree_${root}_root$suffix [expr {$hub_x + ($index - ($root_count - 1) / 2.0) * 8 * $dbu}] \
        [expr {$hub_y + 8 * $dbu}] $root_net]
      tree_node [list $hub_x $hub_y $group {}] $start_net $root_flips clock_tree_${root}[expr {$root_count > 1 ? "_$index" : ""}]
    }
  }
  puts "Clock tree $root: [llength $leaves] sinks, [expr {$::tree(leaf_drivers) - $drivers_before}] leaf drivers,\
    [expr {$::tree(taps) - $taps_before}] taps"
}
puts "Clock tree: [llength $::tree(cells)] cells, $::tree(gate_copies) gate copies"

# The tree is kept as built, and its upper nets get double width and spacing.
foreach inst [concat $::tree(cells) $::tree(gates)] { $inst setDoNotTouch 1 }
foreach net $::tree(upper_nets) { assign_ndr -ndr clock_trunk -net [$net getName] }

# The SRAM branch gets the same rule down to the SRAM pins, from the divider on.
set sram_nets 0
set sram_root [[[$block findInst u_clock_reset.u_mux_q.u_cell] findITerm X] getNet]
set hub_nets [list u_clock_reset.div_q_clock [$sram_root getName]]
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clock_tree_q_* $name] || $name in $hub_nets} {
    if {[$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr clock_trunk -net $name
      incr sram_nets
    }
  }
}
puts "SRAM branch: $sram_nets nets on the double rule"
global_connect

# With an H-tree, the tree builder builds from each tap to its leaf drivers, and without a designed upper
# tree from each mux. A tree built for depth is kept whole.
if {[llength $::tree(builder_nets)]} {
  set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list $::tree(builder_nets)]]
} elseif {$::env(CLOCK_TREE_UPPER) eq "depth"} {
  set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) $::env(CTS_KEEP_ARGS)]
} elseif {$::tree(levels) > 0} {
  set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list $::tree(tap_nets)]]
}
