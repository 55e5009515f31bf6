# Every output pin of the layout that drives a net, with its cell.
read_db $::env(LAYOUT_ODB)
set out [open $::env(LAYOUT_PINS) w]
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      puts $out "[$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName]"
    }
  }
}
close $out
