Clock report of the routed layout
=================================

``make check-clocks`` on run r2's final database, as ``make signoff`` ran it in
w5 at commit c76f788. Each corner is extracted with its RC rules (maximum at ss,
minimum at ff) and timed with the constraints' 5% derate. The report
(scripts/clock_report.tcl) states which registers it counts. Lines from the
report at each corner:

ss, 1.60 V, 100 C
-----------------

::

    clock report of 6_final.odb at sky130_fd_sc_hd__ss_100C_1v60
    domain    flops latches srams  early min   late max no credit   credit     skew  shared to
    clk_smp    3300       1     0      4.258      5.049    0.791    0.245    0.546  clkbuf_2_0_0_u_clock_reset_clk_smp_root/Y
    clk_h      8488       1     0      4.325      5.168    0.843    0.272    0.571  clkbuf_2_0_0_u_clock_reset_clk_h_root/Y
    clk_q      1298       0    10      4.203      4.965    0.763    0.220    0.543  clkbuf_0_u_clock_reset_clk_q_root/X
      clk_smp  latest u_sample_fifo.entries[3].odd.data[30]$_DFF_P_/CLK, earliest scan_lockup_2_0/GATE_N
      clk_h    latest u_line_buffer.parsed_weight[127]$_DFF_P_/CLK, earliest u_line_buffer.incoming_data[39]$_DFF_P_/CLK
      clk_q    latest u_sequencer.current_next[2]$_DFFE_PP_/CLK, earliest u_link_table.u_sram_high.u_macro/clk0
    launch   capture  endpoints no credit    setup     hold  worst pair
    clk_smp  clk_h          174     0.673    0.413    0.595  u_sample_fifo.almost_full$_DFF_P_/CLK to u_window.stop$_DFF_P_/CLK
    clk_smp  clk_q          537     0.747    0.670    0.480  u_clock_reset.rst_q$_DFFE_PP_/CLK to u_link_table.u_sram_high.u_macro/clk0
    clk_h    clk_smp        137     0.707    0.630    0.394  u_line_buffer.parsed_valid$_DFF_P_/CLK to u_output_stage.armed$_DFF_P_/CLK
    clk_h    clk_q          299     0.711    0.634    0.396  u_window.released[3]$_DFF_P_/CLK to u_sequencer.pending_data[20]$_DFFE_PP_/CLK
    clk_q    clk_smp         72     0.707    0.490    0.629  u_write_gather.read_return_data[62]$_DFFE_PP_/CLK to u_fill_parser.readback_high[30]$_DFFE_PP_/CLK
    clk_q    clk_h          293     0.651    0.433    0.574  u_read_control.line_first$_DFFE_PP_/CLK to u_line_buffer.pass_coded$_DFFE_PP_/CLK
    FAIL insertion on clk_smp 5.049 ns over 4.0 ns at u_sample_fifo.entries[3].odd.data[30]$_DFF_P_/CLK
    FAIL insertion on clk_h 5.168 ns over 4.0 ns at u_line_buffer.parsed_weight[127]$_DFF_P_/CLK
    FAIL insertion on clk_q 4.965 ns over 4.0 ns at u_sequencer.current_next[2]$_DFFE_PP_/CLK
    clock report: failed (3 faults)

ff, 1.95 V, -40 C
-----------------

::

    clock report of 6_final.odb at sky130_fd_sc_hd__ff_n40C_1v95
    domain    flops latches srams  early min   late max no credit   credit     skew  shared to
    clk_smp    3300       1     0      1.518      1.807    0.289    0.087    0.201  clkbuf_2_0_0_u_clock_reset_clk_smp_root/Y
    clk_h      8488       1     0      1.555      1.849    0.294    0.095    0.199  clkbuf_2_0_0_u_clock_reset_clk_h_root/Y
    clk_q      1298       0    10      1.478      1.752    0.274    0.075    0.199  clkbuf_0_u_clock_reset_clk_q_root/X
      clk_smp  latest u_sample_fifo.entries[3].odd.data[30]$_DFF_P_/CLK, earliest scan_lockup_2_0/GATE_N
      clk_h    latest u_line_buffer.parsed_weight[21]$_DFF_P_/CLK, earliest u_line_buffer.incoming_data[39]$_DFF_P_/CLK
      clk_q    latest u_write_gather.taken_read_link$_DFFE_PP_/CLK, earliest u_write_gather.gen_bank[5].taken_data[3]$_DFF_P_/CLK
    launch   capture  endpoints no credit    setup     hold  worst pair
    clk_smp  clk_h          174     0.239    0.196    0.210  u_sample_fifo.almost_full$_DFF_P_/CLK to u_window.stop$_DFF_P_/CLK
    clk_smp  clk_q          537     0.306    0.277    0.147  u_clock_reset.rst_q$_DFFE_PP_/CLK to gen_bank[6].u_store_bank.u_sram.u_macro/clk1
    clk_h    clk_smp        137     0.240    0.210    0.139  u_sample_pack.transfer_valid$_DFF_P_/CLK to u_sample_fifo.capture_valid$_DFF_P_/CLK
    clk_h    clk_q          299     0.272    0.243    0.132  u_window.released[0]$_DFF_P_/CLK to u_read_control.issued[0]$_DFFE_PP_/CLK
    clk_q    clk_smp         72     0.262    0.139    0.233  u_write_gather.read_return_data[62]$_DFFE_PP_/CLK to u_fill_parser.readback_high[30]$_DFFE_PP_/CLK
    clk_q    clk_h          293     0.289    0.119    0.260  gen_bank[6].u_store_bank.u_sram.u_macro/clk1 to u_line_buffer.incoming_data[198]$_DFF_P_/CLK
    clock report: passed (0 faults)

At ss the insertion delay misses the 4.0 ns limit in every domain, and both
skew limits are met. At ff every figure passes. The cause and the attempts are
in clock_closure.rst.
