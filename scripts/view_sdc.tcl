# LAYOUT AND CORNER
# The session holds one corner, because at_mean_arrival picks the register nearest the mean at every
# corner that it finds, while the sign-off times each corner alone.
foreach lef $::env(VIEW_LEFS) { read_lef $lef }
read_def $::env(VIEW_DEF)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_spef -name wires $::env(VIEW_SPEF)

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set_mode $mode
define_scene $corner -mode $mode -liberty $::env(VIEW_LIBS) -spef wires

# CONSTRAINTS
# The text is read without its source line. The sign-off's SDC procedures are loaded here instead, with
# at_mean_arrival wrapped to keep the reference that it names for each clock.
set procedures $::env(VIEW_SDC_PROCEDURES)
set source [open $::env(VIEW_CONSTRAINTS)]
set lines [split [read $source] \n]
close $source
set kept {}
foreach line $lines {
  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file]} {
    if {$file ne $procedures} { error "$::env(VIEW_CONSTRAINTS): a view SDC can't source $file" }
    continue
  }
  lappend kept $line
}
set text [string trimleft [join $kept \n] \n]
set stripped $::env(VIEW_SDC).read
set target [open $stripped w]
puts -nonewline $target $text
close $target

source $procedures
set ::clock_tree_built 1
rename at_mean_arrival sign_off_at_mean_arrival
set references {}
proc at_mean_arrival {clock} {
  set words [sign_off_at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { error "at_mean_arrival $clock gave no reference pin: $words" }
  dict set ::references $clock [list [lindex $words [lsearch -exact $words -clock]+1] [get_full_name [lindex $words $at+1]]]
  return $words
}
read_sdc -mode $mode $stripped
file delete $stripped
set propagated [lmap clock [all_clocks] { if {![$clock is_propagated]} continue; get_name $clock }]

# RESOLVED TEXT
set resolved ""
set start 0
foreach {whole clock} [regexp -all -inline -indices {\[at_mean_arrival\s+([^]\s]+)\s*\]} $text] {
  set name [string range $text {*}$clock]
  if {![dict exists $references $name]} { error "at_mean_arrival $name was never evaluated" }
  lassign [dict get $references $name] clock_name pin
  if {[regexp {[{}\\]} $pin] || [get_full_name [get_pins $pin]] ne $pin} { error "reference pin $pin can't be named in the SDC" }
  append resolved [string range $text $start [lindex $whole 0]-1]
  append resolved "\[list -clock $clock_name -reference_pin \[get_pins {$pin}\]\]"
  set start [expr {[lindex $whole 1] + 1}]
}
append resolved [string range $text $start end]
foreach line [split $resolved \n] {
  if {![regexp {^\s*#} $line] && [regexp {\m(at_mean_arrival|mean_clock_arrival)\M} $line -> name]} {
    error "$::env(VIEW_CONSTRAINTS): $name is left in: $line"
  }
}

# VIEW SDC
# The mean arrival and the reference's own arrival, midway between early and late, from the clock's
# rising edge.
set notes {}
dict for {clock reference} $references {
  lassign $reference clock_name pin
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock_name] 0] waveform] 0]]
  set mean [format %.3f [mean_clock_arrival $clock_name]]
  with_output_to_variable report [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock_name \\^\\) r (\\S+):(\\S+)" $report -> early late]} { error "no rising arrival at $pin" }
  set arrival [format %.3f [expr {($early + $late) / 2 - $edge}]]
  lappend notes "# $clock_name reaches the registers at $mean ns on average, and the reference" "# $pin at $arrival ns."
  puts "$clock_name: reference $pin, mean arrival $mean ns, reference arrival $arrival ns at $corner"
}
set target [open $::env(VIEW_SDC) w]
puts $target "# Written by scripts/view_sdc.tcl from $::env(VIEW_CONSTRAINTS) on the routed layout at $corner; do not edit."
puts $target "# The port delays count from the register clock pin that at_mean_arrival chose at this corner alone."
puts $target [join $notes \n]
puts $target ""
puts -nonewline $target $resolved
if {[llength $propagated]} {
  puts $target ""
  puts $target "# CLOCK TREES"
  puts $target "# The project's constraints leave this to at_mean_arrival, which propagates every clock of a built tree."
  puts $target "set_propagated_clock \[get_clocks {$propagated}\]"
}
close $target
