proc fail {message} {
  puts "grid current: $message"
  exit 1
}

# DC LIMITS
# The technology LEF gives each metal its average current limit in mA per um of width and each cut layer
# in mA per cut.
if {[catch {open $::env(GRID_TECH_LEF)} source]} { fail $source }
set limits {}
set layer ""
foreach line [split [read $source] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name }
  if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} { set layer "" }
  if {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
    dict set limits $layer $value
  }
}
close $source
if {![dict size $limits]} { fail "$::env(GRID_TECH_LEF) gives no DC current limit" }

read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The cut layer between each metal and the next one up.
set cut_between {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "CUT"} continue
  set below [$layer getLowerLayer]
  set above [$layer getUpperLayer]
  if {$below ne "NULL" && $above ne "NULL"} { dict set cut_between "[$below getName] [$above getName]" [$layer getName] }
}

# Shapes are kept in 20 um buckets, so that a segment end is looked up among its neighbours only.
set bucket [expr {20 * $dbu}]
proc keep {kind layer box item} {
  global shapes bucket
  lassign $box x0 y0 x1 y1
  for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
      dict lappend shapes "$kind $layer $i $j" [list $box $item]
    }
  }
}

proc found {kind layer x y} {
  global shapes bucket
  set key "$kind $layer [expr {$x / $bucket}] [expr {$y / $bucket}]"
  if {![dict exists $shapes $key]} { return {} }
  set hits {}
  foreach entry [dict get $shapes $key] {
    lassign [lindex $entry 0] x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend hits $entry }
  }
  return $hits
}

foreach net_name $::env(GRID_NETS) {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail "no net $net_name in $::env(GRID_ODB)" }

  # GRID SHAPES
  # Wires and vias of the grid, and the supply pins of the macros, which the drop analysis joins to it.
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![$box isVia]} {
        keep wire [[$box getTechLayer] getName] $rect "strap"
        continue
      }
      set cuts 0
      set cut_layer ""
      foreach part [$box getViaBoxes] {
        if {[[$part getTechLayer] getType] eq "CUT"} {
          incr cuts
          set cut_layer [[$part getTechLayer] getName]
        }
      }
      keep via $cut_layer $rect $cuts
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    set transform [$inst getTransform]
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        keep wire [[$box getTechLayer] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] "macro pin"
      }
    }
  }

  # SEGMENTS
  # Each row of the drop analysis is a resistor between two nodes, with its current in amperes. A wire
  # segment takes the width across it of a shape that holds both ends, and a via segment the cut count of
  # the via between its two metals that lies under either end, or under the corner that their x and y
  # make. Every row must match, or the check fails.
  set csv $::env(GRID_CURRENTS)/$net_name.current.csv
  if {[catch {open $csv} source]} { fail $source }
  gets $source header
  if {![string match "Node0 Layer,*,Current" $header]} { fail "$csv: unknown header $header" }
  set worst {}
  set rows 0
  set number 1
  while {[gets $source line] >= 0} {
    incr number
    set fields [split $line ,]
    if {[llength $fields] != 7} { fail "$csv line $number: [llength $fields] fields" }
    lassign $fields layer0 x0 y0 layer1 x1 y1 amperes
    if {[catch {
      set x0 [expr {round($x0 * $dbu)}]
      set y0 [expr {round($y0 * $dbu)}]
      set x1 [expr {round($x1 * $dbu)}]
      set y1 [expr {round($y1 * $dbu)}]
      set milliamperes [expr {abs($amperes) * 1000.0}]
    }]} { fail "$csv line $number: not a number in $line" }
    incr rows

    if {$layer0 eq $layer1} {
      set layer $layer0
      set matched {}
      foreach entry [found wire $layer $x0 $y0] {
        lassign [lindex $entry 0] left bottom right top
        if {$x1 >= $left && $x1 <= $right && $y1 >= $bottom && $y1 <= $top} { lappend matched $entry }
      }
      if {![llength $matched]} { fail "$csv line $number: no $layer shape of $net_name holds $line" }
      # Of several shapes, the widest carries the current.
      set width 0
      foreach entry $matched {
        lassign [lindex $entry 0] left bottom right top
        set across [expr {$y0 == $y1 ? $top - $bottom : $right - $left}]
        if {$x0 != $x1 && $y0 != $y1} { fail "$csv line $number: a slanted wire segment" }
        if {$across > $width} {
          set width $across
          set kind [lindex $entry 1]
        }
      }
      set use [expr {$milliamperes / ($width / double($dbu))}]
      set item [format "%s segment (%.2f %.2f)-(%.2f %.2f), %.2f um wide" $kind [expr {$x0 / double($dbu)}] \
        [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$width / double($dbu)}]]
      set unit "mA/um"
    } else {
      set pair [lsort [list $layer0 $layer1]]
      if {![dict exists $cut_between $pair] && ![dict exists $cut_between [lreverse $pair]]} {
        fail "$csv line $number: no cut layer between $layer0 and $layer1"
      }
      set layer [expr {[dict exists $cut_between $pair] ? [dict get $cut_between $pair] : [dict get $cut_between [lreverse $pair]]}]
      set matched {}
      foreach point [list "$x0 $y0" "$x1 $y1" "$x0 $y1" "$x1 $y0"] {
        set matched [found via $layer {*}$point]
        if {[llength $matched]} break
      }
      if {![llength $matched]} { fail "$csv line $number: no $layer via of $net_name under $line" }
      if {[llength [lsort -unique $matched]] > 1} { fail "$csv line $number: [llength $matched] $layer vias under $line" }
      set cuts [lindex $matched 0 1]
      if {$cuts < 1} { fail "$csv line $number: the $layer via under $line has no cut" }
      set use [expr {$milliamperes / $cuts}]
      lassign [lindex $matched 0 0] left bottom right top
      set item [format "via at (%.2f %.2f), %d cuts" [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}] $cuts]
      set unit "mA/cut"
    }

    if {![dict exists $limits $layer]} { fail "$csv line $number: $layer has no DC current limit in $::env(GRID_TECH_LEF)" }
    set fraction [expr {$use / [dict get $limits $layer]}]
    if {![dict exists $worst $layer] || $fraction > [lindex [dict get $worst $layer] 0]} {
      dict set worst $layer [list $fraction $use $unit $milliamperes $item]
    }
  }
  close $source
  if {!$rows} { fail "$csv holds no segment" }

  # WORST USE BY LAYER
  puts "$net_name: $rows segments"
  set over 0
  foreach layer [lsort [dict keys $worst]] {
    lassign [dict get $worst $layer] fraction use unit milliamperes item
    set limit [dict get $limits $layer]
    puts [format "  %-5s %6.1f%% of %g %s: %.4f %s (%.4f mA), %s" $layer [expr {100 * $fraction}] $limit $unit $use $unit \
      $milliamperes $item]
    if {$fraction > 1.0} { incr over }
  }
  if {$over} { fail "$net_name: $over layers over their DC current limit" }
}
puts "grid current: every segment within its layer's DC limit"
