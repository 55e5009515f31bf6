# The channel cap steers global placement alone.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}

source $::env(WPE_ROOT)/flow/scan_stitch.tcl
