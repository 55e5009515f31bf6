# CLK_H REGION
# The line buffer, window, decoders and packer are kept in the east band, between the bank columns
# and the east edge, centred on the hub's height, so that the clk_h registers lie together and near
# the hub instead of spreading towards the north-east corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bank_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} continue
  set bank_east [expr {max($bank_east, [[$inst getBBox] xMax])}]
}
set height [expr {round($::env(CLK_H_REGION_HEIGHT) * $dbu)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set region [odb::dbRegion_create $block clk_h_units]
odb::dbBox_create $region [expr {$bank_east + round($::env(MACRO_HALO) * 2 * $dbu)}] [expr {$middle - $height / 2}] \
  [$core xMax] [expr {$middle + $height / 2}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region clk_h_units]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^(gen_decoder\\?\[[0-9]+\\?\]\.)?u_(line_buffer|window|token_decoder|sample_pack)\.} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "Region clk_h_units: $members cells from x [expr {($bank_east) / $dbu}] um, [expr {$height / $dbu}] um tall"
