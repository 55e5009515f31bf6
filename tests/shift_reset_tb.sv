`timescale 1ns/1ps

// The locked bench played after a scan shift and a reset, with clk_q and the SRAM clock checked edge for edge.

`ifdef SHIFT_RESET_NETLIST
`define HUB_CLK_Q   tb.dut.\u_clock_reset.u_q_gate.u_q_cell .GCLK
`define HUB_SRAM    tb.dut.\u_clock_reset.clk_sram
`else
`define HUB_CLK_Q   tb.dut.u_clock_reset.clk_q
`define HUB_SRAM    tb.dut.u_clock_reset.clk_sram
`endif

module shift_reset_tb;

  localparam int PRE_RESET_CYCLES = 4;    // clk_smp cycles with rst_n low before the first run
  localparam int PRE_RUN_CYCLES   = 24;   // clk_smp cycles of the first run, at least
  localparam int RESET_SCAN       = 1;    // falling scan_clk edges from rst_n low to scan_mode low
  localparam int PRINT_LIMIT      = 10;

  wpe_tb tb ();

  // SETTINGS
  string divider       = "";
  bit    divider_high  = 1'b0;
  int    shift_cycles  = 0;
  int    shift_seed    = 1;
  string chains        = "";
  int    chain_length [8];
  int    chain_bits   [8];
  int    chain_good   [8];
  bit [7:0] shifted_in [$];

  // STEP
  bit pre_clk   = 1'b0;
  bit pre_rst_n = 1'b0;
  bit returned  = 1'b0;   // scan_mode fell after the shift
  bit running   = 1'b0;   // clk_smp runs again, rst_n still low
  bit play      = 1'b0;   // from the bench's release of rst_n

  task automatic fail(input string reason);
    $display("SHIFT RESET FAIL %s (time %0t)", reason, $time);
  endtask

  task automatic pre_cycle();
    #(tb.period_ns / 2.0) pre_clk = 1'b1;
    #(tb.period_ns / 2.0) pre_clk = 1'b0;
  endtask

  initial begin
    int unused;
    // The bench's clk_smp stops low before its first edge.
    tb.clk_run = 1'b0;
    if (!$value$plusargs("divider=%s", divider) || !(divider == "high" || divider == "low")) begin
      fail("no +divider=high or +divider=low given");
      $finish;
    end
    divider_high = divider == "high";
    if (!$value$plusargs("shift_cycles=%d", shift_cycles) || shift_cycles <= 0) begin
      fail("no +shift_cycles=N given");
      $finish;
    end
    void'($value$plusargs("shift_seed=%d", shift_seed));
    if ($value$plusargs("chains=%s", chains)) begin
      if ($sscanf(chains, "%d,%d,%d,%d,%d,%d,%d,%d", chain_length[0], chain_length[1], chain_length[2],
                  chain_length[3], chain_length[4], chain_length[5], chain_length[6], chain_length[7]) != 8) begin
        fail("+chains= does not give eight lengths");
        $finish;
      end
    end
    for (int c = 0; c < 8; c++) begin
      chain_bits[c] = 0;
      chain_good[c] = 0;
    end
    unused = $urandom(shift_seed);

    // 1. A functional run that leaves the divider at the level asked for.
    force tb.dut.clk_smp = pre_clk;
    force tb.dut.rst_n   = pre_rst_n;
    repeat (PRE_RESET_CYCLES) pre_cycle();
    pre_rst_n = 1'b1;
    repeat (PRE_RUN_CYCLES) pre_cycle();
    for (int k = 0; k < 8 && `HUB_SRAM !== divider_high; k++) pre_cycle();
    if (`HUB_SRAM !== divider_high) fail($sformatf("the divider did not reach %s before the shift", divider));
    if (tb.edge_count != 0) fail("the bench counted clk_smp edges of the first run");
    tb.rst_n = 1'b1;
    release tb.dut.clk_smp;
    release tb.dut.rst_n;
    if (`HUB_SRAM === 1'b1) $display("SHIFT RESET divider high before the shift");
    else $display("SHIFT RESET divider low before the shift");

    // 2. The shift.
    @(negedge tb.scan_clk);
    tb.scan_mode = 1'b1;
    tb.scan_en   = 1'b1;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      // scan_out holds what the rising edge before left: the bit of chain c that went in L(c) edges
      // before this one.
      if (chains != "")
        for (int c = 0; c < 8; c++)
          if (chain_length[c] > 0 && cycle >= chain_length[c]) begin
            chain_bits[c]++;
            if (tb.scan_out[c] === shifted_in[cycle - chain_length[c]][c]) chain_good[c]++;
          end
      tb.scan_in = 8'($urandom);
      shifted_in.push_back(tb.scan_in);
      @(negedge tb.scan_clk);
    end
    $display("SHIFT RESET shifted %0d cycles", shift_cycles);
    if (chains != "")
      for (int c = 0; c < 8; c++)
        $display("SHIFT RESET chain %0d: %0d of %0d bits came out as shifted in, %0d flops", c, chain_good[c],
                 chain_bits[c], chain_length[c]);

    // 3. Reset, and back to the functional mode.
    tb.rst_n = 1'b0;
    repeat (RESET_SCAN) @(negedge tb.scan_clk);
    tb.scan_mode = 1'b0;
    returned     = 1'b1;
    @(negedge tb.scan_clk);
    tb.scan_en = 1'b0;
    tb.scan_in = 8'h00;

    // 4. The bench's clk_smp runs again, with rst_n still low, and play starts when the bench
    // releases rst_n.
    tb.clk_run = 1'b1;
    running    = 1'b1;
    @(posedge tb.rst_n);
    play = 1'b1;
  end

  // PHASE RELATION
  // Times in ps of the latest rise of each clock in the current interval, and the count of rises.
  longint q_at      = -1;
  longint sram_at   = -1;
  int     q_rises   = 0;
  int     sram_rises = 0;
  int     q_total   = 0;
  int     sram_total = 0;
  int     paired    = 0;
  int     faults    = 0;
  int     return_rises = 0;
  int     reset_q_total    = 0;   // rises at clk_smp edges with rst_n low
  int     reset_sram_total = 0;
  int     reset_unpaired   = 0;
  bit     edge_in_reset    = 1'b1;  // rst_n was low at the interval's clk_smp edge

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  always @(posedge tb.clk_smp) edge_in_reset = !play || tb.rst_n !== 1'b1;

  always @(posedge `HUB_CLK_Q) begin
    if (running) begin
      q_rises++;
      q_at = now_ps();
    end
  end

  always @(posedge `HUB_SRAM) begin
    if (running) begin
      sram_rises++;
      sram_at = now_ps();
    end else if (returned) begin
      return_rises++;
      $display("SHIFT RESET NOTE clk_sram rose when scan_mode fell, before clk_smp ran (time %0t)", $time);
    end
  end

  always @(negedge tb.clk_smp) begin
    if (running && edge_in_reset) begin
      reset_q_total    += q_rises;
      reset_sram_total += sram_rises;
      if (q_rises != sram_rises || q_at != sram_at) begin
        reset_unpaired++;
        if (play)
          $display("SHIFT RESET NOTE under rst_n in play: clk_q rose %0d times and clk_sram %0d times at bench edge %0d",
                   q_rises, sram_rises, tb.edge_count);
        else
          $display("SHIFT RESET NOTE under rst_n before play: clk_q rose %0d times and clk_sram %0d times at bench edge %0d",
                   q_rises, sram_rises, tb.edge_count);
      end
    end else if (running) begin
      q_total    += q_rises;
      sram_total += sram_rises;
      if (q_rises > 1 || sram_rises > 1 || q_rises != sram_rises || q_at != sram_at) begin
        faults++;
        if (faults <= PRINT_LIMIT) begin
          if (q_rises > 0 && sram_rises == 0)
            fail($sformatf("clk_q rose at %0d ps without clk_sram (bench edge %0d)", q_at, tb.edge_count));
          else if (sram_rises > 0 && q_rises == 0)
            fail($sformatf("clk_sram rose at %0d ps without clk_q (bench edge %0d)", sram_at, tb.edge_count));
          else
            fail($sformatf("clk_q rose %0d times, last at %0d ps, and clk_sram %0d times, last at %0d ps (bench edge %0d)",
                           q_rises, q_at, sram_rises, sram_at, tb.edge_count));
        end
      end else if (q_rises == 1) begin
        paired++;
      end
    end
    q_rises    = 0;
    sram_rises = 0;
    q_at       = -1;
    sram_at    = -1;
  end

  final begin
    $display("SHIFT RESET DONE divider %s, %0d shift cycles, %0d clk_sram rises at the return, under rst_n %0d clk_q and %0d clk_sram rises with %0d unpaired; play: %0d clk_q rises, %0d clk_sram rises, %0d in one step, %0d faults",
             divider, shift_cycles, return_rises, reset_q_total, reset_sram_total, reset_unpaired,
             q_total, sram_total, paired, faults);
  end

endmodule
