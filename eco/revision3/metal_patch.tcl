# Revision 3 in the spare cells' kinds, written by hand from the registers' old inputs (runs/metal.rst,
# m1). A source is {out INSTANCE PIN} (the net on a standing output pin), {in INSTANCE PIN} (the net on a
# standing input pin before the ECO), {reg NAME} (a new register's output) or {net NAME} (a new net).
# A register takes the free spare flop nearest the standing register on its line. Each cell goes to the
# free spare nearest the standing instance at the end of its line, in the order
# given: the gates on a register's input come first, so that they take the spares nearest it, and the
# two that read a register's old input stand at that input's driver.
set metal_registers {
  {status_clear_2 u_fill_parser.status_clear\[1\]$_SDFF_PP0_ {net status_clear_2_d}}
  {trigger_missed u_output_stage.trigger_early$_DFFE_PP_ {net trigger_missed_d}}
}

set metal_cells {
  {id_2 nor2_1 {A {in u_fill_parser.rb_data_q\[0\]$_DFFE_PP_ D} B {net id_1}} {eco_cell_2}}
  {rb_data_0_d inv_1 {A {net id_2}} {u_fill_parser.rb_data_q\[0\]$_DFFE_PP_}}
  {status_4 inv_1 {A {in u_fill_parser.rb_data_q\[5\]$_DFFE_PP_ D}} {_29278_}}
  {rb_data_5_d nand2_1 {A {net status_4} B {net status_3}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {status_clear_2_d nor2_1 {A {net clear_0} B {out eco_cell_11 Y}} {u_fill_parser.status_clear\[1\]$_SDFF_PP0_}}
  {trigger_missed_d nor2_1 {A {net missed_3} B {out _32184_ Y}} {u_output_stage.trigger_early$_DFFE_PP_}}
  {idle_0 nor2_1 {A {out u_clock_reset.rst_smp$_DFF_P_ Q} B {out u_fill_parser.readback_space\[0\]$_DFFE_PP_ Q}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {idle_1 nor2_1 {A {out u_fill_parser.readback_space\[1\]$_DFFE_PP_ Q} B {out u_fill_parser.readback_address\[2\]$_DFFE_PP_ Q}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {idle_2 nor2_1 {A {out u_fill_parser.readback_address\[3\]$_DFFE_PP_ Q} B {out u_fill_parser.readback_address\[4\]$_DFFE_PP_ Q}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {idle_3 nor2_1 {A {out u_fill_parser.readback_address\[5\]$_DFFE_PP_ Q} B {out u_fill_parser.readback_address\[6\]$_DFFE_PP_ Q}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {idle_4 nor2_1 {A {out u_fill_parser.readback_address\[7\]$_DFFE_PP_ Q} B {out u_fill_parser.readback_state\[0\]$_DFFE_PP_ Q}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {idle_5 nand2_1 {A {net idle_0} B {net idle_1}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {idle_6 nand2_1 {A {net idle_2} B {net idle_3}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {idle_7 nand2_1 {A {net idle_4} B {out u_fill_parser.readback_request$_SDFF_PP0_ Q}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {idle_8 nor2_1 {A {net idle_5} B {net idle_6}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {idle_9 nor2_1 {A {net idle_7} B {out u_fill_parser.readback_state\[1\]$_DFFE_PP_ Q}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {load_n nand2_1 {A {net idle_8} B {net idle_9}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {id_0 nand2_1 {A {out u_fill_parser.readback_address\[0\]$_DFFE_PP_ Q} B {out u_fill_parser.readback_address\[1\]$_DFFE_PP_ Q}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {id_1 nor2_1 {A {net load_n} B {net id_0}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {status_0 nand2_1 {A {out u_fill_parser.readback_address\[1\]$_DFFE_PP_ Q} B {reg trigger_missed}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {status_1 nor2_1 {A {net load_n} B {net status_0}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {status_2 inv_1 {A {out u_fill_parser.readback_address\[0\]$_DFFE_PP_ Q}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {status_3 nand2_1 {A {net status_1} B {net status_2}} {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_}}
  {clear_0 nand2_1 {A {out _42721_ Y} B {out u_fill_parser.word_data\[5\]$_DFF_P_ Q}} {u_fill_parser.status_clear\[1\]$_SDFF_PP0_}}
  {missed_0 nand2_1 {A {out u_trigger_pipe.trigger$_SDFF_PP0_ Q} B {out u_fill_parser.playing$_DFF_P_ Q}} {u_output_stage.trigger_early$_DFFE_PP_}}
  {missed_1 nor2_1 {A {net missed_0} B {out u_output_stage.wait_trigger$_DFF_P_ Q}} {u_output_stage.trigger_early$_DFFE_PP_}}
  {missed_2 inv_1 {A {reg status_clear_2}} {u_output_stage.trigger_early$_DFFE_PP_}}
  {missed_3 a21oi_1 {A1 {reg trigger_missed} A2 {net missed_2} B1 {net missed_1}} {u_output_stage.trigger_early$_DFFE_PP_}}
}

set metal_rewired {
  {u_fill_parser.rb_data_q\[0\]$_DFFE_PP_ D rb_data_0_d}
  {u_fill_parser.rb_data_q\[5\]$_DFFE_PP_ D rb_data_5_d}
}
