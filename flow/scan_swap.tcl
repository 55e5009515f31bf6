source $::env(WPE_ROOT)/flow/clock_root.tcl

# Every flip-flop becomes its scan twin, with SCE on scan_en, but for two kinds that stay plain: the
# hub's clock-source registers on the clk_smp trunk, which scan_clk never reaches, and the rst_n
# synchronizer, found as the flops that rst_n clears asynchronously.
proc cleared_by_port {flop port} {
  foreach pin {RESET_B SET_B} {
    set iterm [$flop findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
      if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} { return 1 }
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq "NULL"} break
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  return 0
}

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9])$} $plain -> base]} continue

  set name [$inst getName]
  if {[clock_root $inst] eq "trunk" || [cleared_by_port $inst rst_n]} {
    lappend kept $name
    continue
  }

  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
  if {$twin eq "NULL"} { error "no scan twin for $plain ($name)" }

  # The twin has two more pins, so the instance is made anew with the same name and nets.
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] $net }
  }
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets { [$inst findITerm $pin] connect $net }
  [$inst findITerm SCE] connect $scan_enable
  $inst setDoNotTouch $dont_touch
  incr swapped
}

puts "Scan swap: $swapped flip-flops replaced, [llength $kept] kept plain"
foreach name $kept { puts "  kept plain: $name" }
