# The hub mux (smp, h or q) that clocks a flip-flop, through clock gates and buffers, or "trunk" for a
# register clocked straight from the clk_smp port, ahead of the muxes.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    if {[$net getBTerms] ne ""} { return trunk }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    foreach root {smp q} {
      if {[string match *u_mux_${root}?u_cell [$inst getName]]} { return $root }
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "no clock root found for [$flop getName]"
}
