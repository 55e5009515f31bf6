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
# The timer reads each model and lists the arcs from its mode's clock by role.

# The clock-to-output delay of each output pin: the largest first entry (no clock transition, least load)
# of the rising and falling tables after the clock's rising edge.
proc clock_to_output {model clock} {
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
      if {![regexp "related_pin : \"$clock\";" $group] || ![regexp {timing_type : rising_edge;} $group]} continue
      foreach {- first} [regexp -all -inline {cell_(?:rise|fall)\([^)]*\) \{\s*values\("([-0-9.eE+]+)} $group] {
        if {![dict exists $delays $pin] || $first > [dict get $delays $pin]} { dict set delays $pin $first }
      }
    }
  }
  return $delays
}

if {[info exists ::env(VIEW_MODELS)]} {
  set clock $::env(VIEW_CLOCK)
  foreach model $::env(VIEW_MODELS) {
    set name [file rootname [file tail $model]]
    if {[catch {read_liberty $model} message]} { refuse "$model: $message" }
    set cell [get_lib_cells -quiet $name/wpe]
    if {$cell eq ""} { refuse "$model holds no cell wpe in a library $name" }

    set roles {}
    foreach arcs [[lindex $cell 0] timing_arc_sets] {
      set from [$arcs from]
      set role [$arcs role]
      if {$from eq "NULL" || [$from name] eq $clock} { dict lappend roles $role [[$arcs to] name] }
    }
    puts "timing model $model: $clock arcs"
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
  set slow [clock_to_output $slow_model $clock]
  if {![dict size $slow]} { refuse "$slow_model: no clock-to-output arcs from $clock" }
  foreach model [lrange $::env(VIEW_MODELS) 1 end] {
    set fast [clock_to_output $model $clock]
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

# MODEL AGAINST THE BLOCK
# Each model is read against the block's own timing in its mode at its corner. The model's arcs are
# taken at a clock and input slew of 0 and with no load outside the block. The block is timed from its
# netlist and SPEF with the view SDC of the same mode and corner, without port drivers or loads,
# no uncertainty and every port delay at 0 from the mode's clock, so that each port's slack gives its arc.
# The model writer leaves the OCV derate out of the delay arcs (clock to output) and keeps it in the
# setup and hold arcs, so the delay arcs are derated here as the chip derates them.
# A delay table's first row (clock slew 0) at a load, interpolated between the table's loads.
proc at_load {loads row load} {
  if {$load <= [lindex $loads 0]} { return [lindex $row 0] }
  for {set i 1} {$i < [llength $loads]} {incr i} {
    set upper [lindex $loads $i]
    if {$load <= $upper} {
      set lower [lindex $loads [expr {$i - 1}]]
      set share [expr {($load - $lower) / ($upper - $lower)}]
      return [expr {[lindex $row [expr {$i - 1}]] + $share * ([lindex $row $i] - [lindex $row [expr {$i - 1}]])}]
    }
  }
  return [lindex $row end]
}

# The model's arcs from the clock, each at a clock and input slew of 0. An output's tables count its
# own capacitance (the block's wire to the pin) in the load, so its delay arcs are taken at that
# capacitance, which is no load outside. The capacitance is returned under the key "load PIN".
proc model_arcs {model clock} {
  set source [open $model]
  set text [read $source]
  close $source
  set loads {}
  foreach {- name body} [regexp -all -inline {lu_table_template\((\w+)\) \{([^\}]*)\}} $text] {
    if {[regexp {variable_2 : total_output_net_capacitance;\s*index_1\("[^"]*"\);\s*index_2\("([^"]+)"\)} $body -> values]} {
      dict set loads $name [split $values ,]
    }
  }
  set arcs {}
  set tables {}
  set headers [regexp -all -inline -indices {pin\("([^"]+)"\)} $text]
  lappend headers [list [string length $text] 0] {}
  foreach {header name} [lrange $headers 0 end-2] {next -} [lrange $headers 2 end] {
    set pin [string range $text {*}$name]
    set body [string range $text [lindex $header 1] [lindex $next 0]]
    if {[regexp {^[^(]*?\mcapacitance : ([-0-9.eE+]+);} $body -> capacitance]} { dict set arcs "load $pin" $capacitance }
    foreach group [lrange [split [string map {timing() \x01} $body] \x01] 1 end] {
      if {![regexp "related_pin : \"$clock\";" $group] || ![regexp {timing_type : (\w+);} $group -> type]} continue
      set early [regexp {sdf_cond :} $group]
      foreach {- table template row} [regexp -all -inline {(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\) \{\s*values\("([^"]+)"} $group] {
        set key "$pin $type $early"
        if {[string match cell_* $table]} {
          if {![dict exists $loads $template]} { error "table $template of $pin has no load index" }
          dict lappend tables $key [list [dict get $loads $template] [split $row ,]]
          continue
        }
        set first [lindex [split $row ,] 0]
        if {![dict exists $arcs $key]} {
          dict set arcs $key $first
        } else {
          dict set arcs $key [expr {max([dict get $arcs $key], $first)}]
        }
      }
    }
  }

  dict for {key list} $tables {
    if {![dict exists $arcs "load [lindex $key 0]"]} { error "[lindex $key 0] has no capacitance" }
    set load [dict get $arcs "load [lindex $key 0]"]
    set values [lmap table $list { at_load {*}$table $load }]
    dict set arcs $key [expr {[lindex $key 2] ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
  }
  return $arcs
}

if {[info exists ::env(VIEW_MODEL_CHECK)]} {
  set model $::env(VIEW_MODEL_CHECK)
  set clock $::env(VIEW_CLOCK)
  lassign $::env(VIEW_MODEL_DERATE) early_derate late_derate
  if {[catch {model_arcs $model $clock} arcs]} { refuse "$model: $arcs" }
  set arcs [dict filter $arcs script {key value} { expr {[lindex $key 0] ne "load"} }]
  foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
  if {[catch {read_verilog $::env(VIEW_NETLIST)} message]} { refuse "$::env(VIEW_NETLIST): $message" }
  if {[catch {link_design wpe} message]} { refuse "$::env(VIEW_NETLIST): $message" }
  check_constraints $::env(VIEW_SDC)
  if {[catch {read_sdc $::env(VIEW_SDC)} message]} { refuse "$::env(VIEW_SDC): $message" }
  set period [get_property [get_clocks $clock] period]
  set_clock_uncertainty 0 [all_clocks]
  set skipped {}
  set arcs [dict filter $arcs script {key value} {
    set pin [lindex $key 0]
    set skip [expr {$pin eq $clock}]
    foreach pattern $::env(VIEW_MODEL_SKIP) { if {[string match $pattern $pin]} { set skip 1 } }
    if {$skip} { lappend skipped $pin }
    expr {[lindex $key 1] in {rising_edge setup_rising hold_rising} && !$skip}
  }]
  if {![dict size $arcs]} { refuse "$model: no arcs from $clock" }
  # Every port that the mode times must have its arcs: setup and hold at an input, a clock-to-output
  # delay at an output. A model of another mode lacks them.
  foreach pattern $::env(VIEW_MODEL_REQUIRE) {
    foreach port [get_ports $pattern] {
      set pin [get_full_name $port]
      set types [expr {[get_property $port direction] eq "input" ? {setup_rising hold_rising} : {rising_edge}}]
      foreach type $types {
        if {![dict exists $arcs "$pin $type 0"]} { refuse "$model: no $type arc from $clock at $pin" }
      }
    }
  }

  foreach pin [lsort -unique [lmap key [dict keys $arcs] { lindex $key 0 }]] {
    set port [get_ports -quiet $pin]
    if {$port eq ""} { refuse "$model: $pin is no port of the block" }
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
      set_load 0 $port
    }
  }
  # A load set after the parasitics is timed only once they are read again.
  if {[catch {read_spef $::env(VIEW_SPEF)} message]} { refuse "$::env(VIEW_SPEF): $message" }

  set worst 0.0
  set compared 0
  dict for {key value} $arcs {
    lassign $key pin type early
    set port [get_ports $pin]
    switch $type {
      rising_edge {
        if {$early} {
          set block [get_property $port slack_min]
          set value [expr {$value * $early_derate}]
        } else {
          set block [expr {$period - [get_property $port slack_max]}]
          set value [expr {$value * $late_derate}]
        }
      }
      setup_rising { set block [expr {$period - [get_property $port slack_max]}] }
      hold_rising { set block [expr {-[get_property $port slack_min]}] }
    }
    if {![string is double -strict $block] || abs($block) > 1e6} { refuse "$model: $pin has a $type arc, and the block times no path there" }
    set difference [expr {$value - $block}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_arc [format "%s %s%s: %.3f ns in the model, %.3f ns in the block" $pin $type [expr {$early ? " early" : ""}] $value $block]
    }
    incr compared
  }
  if {abs($worst) > 0.05} { refuse "$model: $worst_arc, more than 0.05 ns apart" }
  puts [format "model %s against the block in %s: %d arcs from %s, at most %.3f ns apart (%s)" $model $::env(VIEW_SDC) \
    $compared $clock [expr {abs($worst)}] $worst_arc]
  set skipped [lsort -unique $skipped]
  if {[llength $skipped]} { puts "  not compared: [llength $skipped] pins ([join [lrange $skipped 0 3] {, }][expr {[llength $skipped] > 4 ? ", ..." : ""}])" }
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
