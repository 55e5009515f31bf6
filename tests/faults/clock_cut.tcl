# Takes every load off the clk_smp port's net, which leaves the block without a clock network.
read_db $::env(CUT_IN)
set block [ord::get_db_block]
set net [[$block findBTerm clk_smp] getNet]
$net setDoNotTouch 0
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  $iterm disconnect
}
write_db $::env(CUT_OUT)
