read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set faults 0

# Every placed cell and macro has both supplies.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      incr faults
    }
  }
}

# Every shape of each supply net joins the grid.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "supply $net: $message"
    incr faults
  }
}

puts "supply faults: $faults"
if {$faults} { exit 1 }
