# Revision 3 in the spare cells' kinds, written by hand from the registers' old inputs and from decoded
# nets that the spare layout already has (runs/metal.rst, m4). A source is {out INSTANCE PIN} (the net on
# a standing output pin), {in INSTANCE PIN} (the net on a standing input pin before the ECO), {reg NAME}
# (a new register's output) or {net NAME} (a new net).
# A register takes the free spare flop nearest the standing instance on its line. Each cell goes to the
# free spare nearest the standing instance at the end of its line, in the order given, so the cell on a
# register's input comes first and takes the spare nearest it.
#
# Standing nets read by the patch, as release 1.5's netlist has them
#   _29322_/Y   readback load of address 3 (idle, request, address 3)
#   _29255_/Y   readback load, the second input of release 1.4's o21ai_0 eco_cell_2 on rb_data_q[0]/D
# Bit 0 takes address 3's term through eco_cell_2's B1 input, which held the register's value, rather
# than through a new load on that o21ai_0's output (too weak for the 90 um to the nearest spare).
#   _29287_/X   readback load of address 2 (STATUS)
#   _42721_/Y   STATUS write decode, eco_cell_11/Y its clear gate of release 1.4
#   rebuffer1432/Y   wait_trigger, buffered into the west band
#   _32184_/Y   output stage reset (rst_smp or soft reset), which reaches the west band
# The flag sits in the west band beside the readback register, so only the trigger crosses the die.
set metal_registers {
  {status_clear_2 u_fill_parser.status_clear\[1\]$_SDFF_PP0_ {net status_clear_2_d}}
  {trigger_missed u_fill_parser.rb_data_q\[5\]$_DFFE_PP_ {net trigger_missed_d}}
}

set metal_cells {
  {rb_data_0_hold a21oi_1 {A1 {out u_fill_parser.rb_data_q\[0\]$_DFFE_PP_ Q} A2 {out _29255_ Y} B1 {out _29322_ Y}} {eco_cell_2}}
  {rb_data_5_d inv_1 {A {net rb_data_5_n}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {rb_data_5_n a21oi_1 {A1 {out _29287_ X} A2 {reg trigger_missed} B1 {in u_fill_parser.rb_data_q\[5\]$_DFFE_PP_ D}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {status_clear_2_d nor2_1 {A {net clear_0} B {out eco_cell_11 Y}} {u_fill_parser.status_clear\[1\]$_SDFF_PP0_}}
  {clear_0 nand2_1 {A {out _42721_ Y} B {out u_fill_parser.word_data\[5\]$_DFF_P_ Q}} {u_fill_parser.status_clear\[1\]$_SDFF_PP0_}}
  {trigger_missed_d nor2_1 {A {net missed_3} B {out _32184_ Y}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {missed_3 a21oi_1 {A1 {reg trigger_missed} A2 {net missed_2} B1 {net missed_1}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {missed_2 inv_1 {A {reg status_clear_2}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {missed_1 nor2_1 {A {net missed_0} B {out rebuffer1432 Y}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {missed_0 nand2_1 {A {out u_trigger_pipe.trigger$_SDFF_PP0_ Q} B {out u_fill_parser.playing$_DFF_P_ Q}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
}

set metal_rewired {
  {eco_cell_2 B1 rb_data_0_hold}
  {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_ D rb_data_5_d}
}
