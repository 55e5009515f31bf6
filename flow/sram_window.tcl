# SRAM WINDOW
# The clock pins of the registers that exchange data with one SRAM port: those whose paths end at the
# port's inputs and those whose paths start at its read data. Clock gates are left out.
proc port_partners {pin_name} {
  regexp {^(.*)/clk([01])$} $pin_name all macro port
  set inputs [get_pins -quiet [list $macro/csb$port $macro/addr$port* $macro/din$port* $macro/web$port]]
  set outputs [get_pins -quiet $macro/dout$port*]
  set cells {}
  foreach pin [get_fanin -to $inputs -startpoints_only] { lappend cells [get_cells -quiet -of_objects $pin] }
  foreach pin [get_fanout -from $outputs -endpoints_only] { lappend cells [get_cells -quiet -of_objects $pin] }
  set clocks {}
  foreach cell [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
    if {$cell eq "" || [string match *lclkp* [get_property [get_cells $cell] ref_name]]} continue
    set clock_pin [get_pins -quiet $cell/CLK]
    if {[llength $clock_pin]} { lappend clocks $clock_pin }
  }
  return $clocks
}

proc partner_mean {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  expr {$sum / [llength $pins]}
}


# The leaf drivers of every register that exchanges data with an SRAM. They are balanced closer than
# the others, because those registers must spread by no more than 0.15 ns.
proc sram_partner_leaves {} {
  set leaves {}
  foreach pin [get_pins -quiet -hierarchical *u_macro/clk*] {
    foreach clock_pin [port_partners [get_full_name $pin]] {
      set db_pin [sta::sta_to_db_pin $clock_pin]
      foreach candidate [[$db_pin getNet] getITerms] {
        if {[$candidate isOutputSignal]} { dict set leaves [[$candidate getInst] getName] 1 }
      }
    }
  }
  dict keys $leaves
}
