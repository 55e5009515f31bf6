proc refuse {message} {
  puts "read-back: $message"
  exit 1
}

# A view SDC must read in a timer without the sign-off's SDC procedures, so it may source no file and
# call none of them. Comment lines are not read.
proc check_constraints {sdc} {
  if {[catch {open $sdc} source]} { refuse "$sdc: $source" }
  set number 0
  foreach line [split [read $source] \n] {
    incr number
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {(?:^|[[;])\s*source\s+(\S+)} $line -> file]} { refuse "$sdc line $number sources $file" }
    if {[regexp {\m(at_mean_arrival|mean_clock_arrival)\M} $line -> name]} {
      refuse "$sdc line $number calls $name, which only the sign-off's SDC procedures define"
    }
  }
  close $source
}

# ABSTRACT
# OpenROAD reads the technology and the block's abstract, and counts what it found.
if {[info exists ::env(VIEW_LEF)]} {
  read_lef $::env(VIEW_TECH_LEF)
  if {[catch {read_lef $::env(VIEW_LEF)} message]} { refuse "$::env(VIEW_LEF): $message" }
  set master [[ord::get_db] findMaster wpe]
  if {$master eq "NULL"} { refuse "$::env(VIEW_LEF) holds no block wpe" }

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  set sides {}
  set supplies {}
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {[$term getSigType] in {POWER GROUND}} {
          dict lappend supplies "[$term getName] $layer" [$box yMin]
          continue
        }
        if {[$box xMin] == 0} {
          set side west
        } elseif {[$box xMax] == $width} {
          set side east
        } elseif {[$box yMin] == 0} {
          set side south
        } elseif {[$box yMax] == $height} {
          set side north
        } else {
          set side inside
        }
        dict incr sides "$side $layer"
      }
    }
  }
  set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]

  puts [format "abstract %s: block %s, %.2f x %.2f um, symmetry%s%s" $::env(VIEW_LEF) [$master getName] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
    [expr {[$master getSymmetryX] ? " x" : ""}] [expr {[$master getSymmetryY] ? " y" : ""}]]
  dict for {place count} $sides { puts "  signal pins $place: $count" }
  dict for {place shapes} $supplies { puts "  supply $place: [llength [lsort -unique $shapes]] straps" }
  puts "  obstructions: $blocked"
  exit 0
}

# TIMING MODELS
# The timer reads each model and lists the arcs from clk_smp by role.

# The clock-to-output delay of each output pin: the largest first entry (no clock transition, least load)
# of the rising and falling tables after the rising clk_smp edge.
proc clock_to_output {model} {
  set source [open $model]
  set text [read $source]
  close $source
  set delays {}
  set headers [regexp -all -inline -indices {pin\("([^"]+)"\)} $text]
  lappend headers [list [string length $text] 0] {}
  foreach {header name} [lrange $headers 0 end-2] {next -} [lrange $headers 2 end] {
    set pin [string range $text {*}$name]
    set body [string range $text [lindex $header 1] [lindex $next 0]]
    foreach group [lrange [split [string map {timing() \x01} $body] \x01] 1 end] {
      if {![regexp {related_pin : "clk_smp";} $group] || ![regexp {timing_type : rising_edge;} $group]} continue
      foreach {- first} [regexp -all -inline {cell_(?:rise|fall)\([^)]*\) \{\s*values\("([-0-9.eE+]+)} $group] {
        if {![dict exists $delays $pin] || $first > [dict get $delays $pin]} { dict set delays $pin $first }
      }
    }
  }
  return $delays
}

if {[info exists ::env(VIEW_MODELS)]} {
  foreach model $::env(VIEW_MODELS) {
    set name [file rootname [file tail $model]]
    if {[catch {read_liberty $model} message]} { refuse "$model: $message" }
    set cell [get_lib_cells -quiet $name/wpe]
    if {$cell eq ""} { refuse "$model holds no cell wpe in a library $name" }

    set roles {}
    foreach arcs [[lindex $cell 0] timing_arc_sets] {
      set from [$arcs from]
      set role [$arcs role]
      if {$from eq "NULL" || [$from name] eq "clk_smp"} { dict lappend roles $role [[$arcs to] name] }
    }
    puts "timing model $model: clk_smp arcs"
    dict for {role pins} $roles {
      set pins [lsort -unique $pins]
      set shown [lrange $pins 0 3]
      if {[llength $pins] > 4} { lappend shown "and [expr {[llength $pins] - 4}] more" }
      puts [format "  %-20s %3d pins  %s" $role [llength $pins] [join $shown ", "]]
    }
  }

  # CORNERS
  # The first model is the slow corner's. At every output, each later model's clock-to-output delay must
  # stay under 0.6 of the slow one, which a model that took the slow corner's delays exceeds.
  set slow_model [lindex $::env(VIEW_MODELS) 0]
  set slow [clock_to_output $slow_model]
  if {![dict size $slow]} { refuse "$slow_model: no clock-to-output arcs from clk_smp" }
  foreach model [lrange $::env(VIEW_MODELS) 1 end] {
    set fast [clock_to_output $model]
    if {[lsort [dict keys $fast]] ne [lsort [dict keys $slow]]} {
      refuse "$model: clock-to-output arcs on other pins than in $slow_model"
    }
    set ratios [lsort -real -index 1 [lmap pin [dict keys $slow] { list $pin [expr {[dict get $fast $pin] / [dict get $slow $pin]}] }]]
    lassign [lindex $ratios 0] least_pin least
    lassign [lindex $ratios end] most_pin most
    set summary [format "%d pins, %.3f (%s) to %.3f (%s) of the slow model's" [llength $ratios] $least $least_pin $most $most_pin]
    if {$most > 0.6} {
      refuse [format "%s: clock-to-output %.3f ns at %s, %.3f of the slow model's %.3f ns, above 0.6" $model \
        [dict get $fast $most_pin] $most_pin $most [dict get $slow $most_pin]]
    }
    puts "clock-to-output of $model: $summary"
  }
  exit 0
}

# CONSTRAINTS
if {[info exists ::env(VIEW_SDCS)]} {
  foreach sdc $::env(VIEW_SDCS) {
    check_constraints $sdc
    puts "constraints $sdc: no file sourced, no sign-off SDC procedure called"
  }
  exit 0
}

# NETLIST AND PARASITICS
# The timer links the netlist at one corner, reads that corner's SPEF and one mode's constraints, and
# prints the worst slacks. Each corner has a session of its own, because a generated clock's latency
# mixes the corners in a session that holds two.
if {[info exists ::env(VIEW_NETLIST)]} {
  foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
  if {[catch {read_verilog $::env(VIEW_NETLIST)} message]} { refuse "$::env(VIEW_NETLIST): $message" }
  if {[catch {link_design wpe} message]} { refuse "$::env(VIEW_NETLIST): $message" }
  if {[catch {read_spef $::env(VIEW_SPEF)} message]} { refuse "$::env(VIEW_SPEF): $message" }
  check_constraints $::env(VIEW_SDC)
  if {[catch {read_sdc $::env(VIEW_SDC)} message]} { refuse "$::env(VIEW_SDC): $message" }
  report_parasitic_annotation
  puts "netlist $::env(VIEW_NETLIST) with $::env(VIEW_SPEF) and $::env(VIEW_SDC):"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  # REFERENCES
  # Each reference must arrive here within 5 ps of the arrival that the SDC's notes give for the routed
  # layout at its own corner. An SDC of the other corner is off by the difference in insertion delay, over
  # 2 ns.
  set source [open $::env(VIEW_SDC)]
  set text [read $source]
  close $source
  set notes [regexp -all -inline {# (\S+) reaches the registers at \S+ ns on average, and the reference\n# (\S+) at (\S+) ns\.} $text]
  if {![llength $notes]} { refuse "$::env(VIEW_SDC) names no reference of its port delays" }
  foreach {whole clock pin noted} $notes {
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    with_output_to_variable report [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]} { refuse "$::env(VIEW_SDC): no rising $clock arrival at $pin" }
    set arrival [expr {($early + $late) / 2 - $edge}]
    if {abs($arrival - $noted) > 0.005} {
      refuse [format "%s: the reference %s arrives at %.3f ns here, and at %s ns in the SDC's notes" $::env(VIEW_SDC) $pin $arrival $noted]
    }
    puts [format "  reference %s of %s: %.3f ns here, %s ns in the notes" $pin $clock $arrival $noted]
  }
  exit 0
}

refuse "no view named"
