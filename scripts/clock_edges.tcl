# CLOCK EDGES
# Each driver-to-load connection of the clock network, from the clk_smp port down to every clock pin,
# with the root of the hub mux that it hangs from (trunk above the muxes, smp for the register tree, q
# for the SRAM branch), and h and qreg for the connections from a clk_h or clk_q gate to its registers.
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set edges {}
set sinks 0
foreach inst [$block getInsts] {
  foreach pin {CLK GATE_N clk0 clk1} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} continue
    incr sinks
    set chain {}
    set load $inst
    set net [$iterm getNet]
    set domain trunk
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
      }
      if {$driver eq "NULL"} break
      lappend chain [list $driver $load]
      foreach root {smp q} {
        if {$domain eq "trunk" && [string match *u_mux_${root}?u_cell [$driver getName]]} { set domain $root }
      }
      set input NULL
      foreach name {CLK A A0} {
        set input [$driver findITerm $name]
        if {$input ne "NULL"} break
      }
      if {$input eq "NULL"} break
      set load $driver
      set net [$input getNet]
    }

    # Edges below the mux take the domain, the rest belong to the trunk and hub.
    set below 1
    foreach pair $chain {
      lassign $pair driver load
      set key "[$driver getName] [$load getName]"
      if {![dict exists $edges $key]} {
        set edge_domain [expr {$below ? $domain : "trunk"}]
        if {[string match *u_phase_cell* [$driver getName]]} { set edge_domain h }
        if {[string match *u_q_cell* [$driver getName]]} { set edge_domain qreg }
        dict set edges $key [list $edge_domain {*}[centre $driver] {*}[centre $load]]
      }
      if {[string match *u_mux_?*u_cell [$driver getName]]} { set below 0 }
    }
  }
}
set out [open $::env(CLOCK_EDGES) w]
dict for {key edge} $edges {
  lassign $edge domain x1 y1 x2 y2
  puts $out [format "%s %.2f %.2f %.2f %.2f" $domain [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}
close $out
puts "clock edges: [dict size $edges] edges to $sinks sinks"
