# The channel cap steers global placement alone.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}

source $::env(WPE_ROOT)/flow/scan_stitch.tcl

# Settings that only a derivative gives: spare cells and a planned scan_en tree at placement.
if {[info exists ::env(SPARE_PLACEMENT)] && $::env(SPARE_PLACEMENT)} { source $::env(WPE_ROOT)/flow/spare_place.tcl }
if {[info exists ::env(SCAN_ENABLE_TREE)] && $::env(SCAN_ENABLE_TREE) ne ""} { source $::env(WPE_ROOT)/flow/scan_enable_tree.tcl }
