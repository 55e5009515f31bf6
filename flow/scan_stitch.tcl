source $::env(WPE_ROOT)/flow/clock_root.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hooks are sourced inside a proc, so the procs here take nothing from the script's variables.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_buffer {inst} {
  string match sky130_fd_sc_hd__*buf_* [[$inst getMaster] getName]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The net behind a scan input, past the port buffer if the flow added one.
proc net_of_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} { return [net_of [$inst findITerm X] "[$bterm getName]_buffered"] }
  }
  return $net
}

# Removes a net that nothing reads any more, with its driver if that drives nothing else.
proc remove_unread {net} {
  if {[$net getBTerms] ne "" || [lsearch -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1] >= 0} return
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
  }
  odb::dbInst_destroy $inst
}

# A scan output takes the end of its chain, in place of the constant that the netlist gave it.
proc drive_port {bterm source} {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      set input [[$driver getInst] findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $source
      if {$old ne "NULL"} { remove_unread $old }
      return
    }
    $bterm disconnect
    remove_unread $net
  }
  $bterm connect $source
}

# FLOPS BY DOMAIN
# Each domain is laid out as a serpentine over vertical strips, so that neighbours in a chain are
# neighbours on the die.
set strip [expr {100 * $dbu}]
set ordered {}
foreach domain {smp q} { set members($domain) {} }
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set root [clock_root $inst]
  if {$root eq "trunk"} { error "scan flop [$inst getName] is clocked from the trunk, which scan_clk never reaches" }
  lassign [$inst getLocation] x y
  lappend members($root) [list $inst [expr {$x / $strip}] $y]
}
foreach domain {smp q} {
  set by_strip [lsort -integer -index 1 [lsort -integer -index 2 $members($domain)]]
  set column -1
  set run {}
  foreach entry $by_strip {
    if {[lindex $entry 1] != $column} {
      lappend ordered {*}[expr {$column % 2 ? [lreverse $run] : $run}]
      set column [lindex $entry 1]
      set run {}
    }
    lappend run [list [lindex $entry 0] $domain]
  }
  lappend ordered {*}[expr {$column % 2 ? [lreverse $run] : $run}]
}

# CHAINS
# The domains follow each other, cut into equal chains. Where a chain passes from one domain's tree to
# the next, a lockup latch on the earlier flop's clock holds the bit for half a cycle.
set chains $::env(SCAN_CHAINS)
set total [llength $ordered]
set lockup_master [[ord::get_db] findMaster $::env(LOCKUP_MASTER)]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set source [net_of_port $scan_in]
  set previous NULL
  set lockups 0
  foreach entry [lrange $ordered $first $last] {
    lassign $entry flop domain
    if {$previous ne "NULL" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain\_$lockups"]
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      set source [net_of [$latch findITerm Q] "scan_lockup_$chain\_$lockups\_q"]
      incr lockups
    }
    [$flop findITerm SCD] connect $source
    set source [net_of [$flop findITerm Q] "[$flop getName]_scan_q"]
    set previous $flop
    set previous_domain $domain
  }
  drive_port [$block findBTerm "scan_out\[$chain\]"] $source

  puts $report [format "chain %d: %d flops, %d lockup latches, %s to %s" $chain \
    [expr {$last - $first + 1}] $lockups [[lindex $ordered $first 0] getName] [$previous getName]]
}
close $report

# The lockup latches need their supplies.
global_connect
