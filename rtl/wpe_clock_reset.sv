// Clock hub with the phase enables of clk_h and clk_q, the SRAM clock divider, scan clock muxes, domain resets and the soft reset.
module wpe_clock_reset (
  input  logic       clk_smp,
  input  logic       rst_n,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       soft_request,
  output logic       clk_smp_root,
  output logic       clk_sram,
  output logic       h_enable,
  output logic       q_enable,
  output logic       q_follow,
  output logic       port_enable,
  output logic       rst_smp,
  output logic       rst_h,
  output logic       rst_q,
  output logic       soft_smp,
  output logic       soft_h,
  output logic       soft_q,
  output logic [1:0] smp_phase,
  output logic       h_phase
);

  logic       run;
  logic       div_reset;
  logic       div_q;
  logic       scan_sram_clk;
  logic [3:0] reset_count;
  logic [1:0] soft_count;
  logic [1:0] phase_next;
  logic       q_toggle;
  logic       h_seen;
  logic       clk_h;
  logic       clk_q;

  // RESET SYNCHRONIZER
  wpe_sync #(.WIDTH(1)) u_reset_sync (
    .clk   (clk_smp_root),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (run)
  );

  // PORT GATE
  // The synchronizer's output closes the ports at once, and port_open keeps
  // them closed until the edge after the domain resets fall. A pulse that
  // misses every clk_smp edge releases the synchronizer before the domain
  // resets have cleared the port registers.
  logic port_open;

  always_ff @(posedge clk_smp_root) begin
    port_open <= run & ~rst_smp;
  end

  assign port_enable = run & port_open;

  // PHASE ENABLES
  // The reset-capture register and the phase registers sit on the clk_smp
  // root like every other register. Only the SRAM clock divider is clocked
  // from the trunk, because its output is a clock and nothing else.
  always_ff @(posedge clk_smp_root) begin
    div_reset <= ~run;
  end

  // h_enable is high in the clk_smp cycle that ends on a clk_h edge, and
  // q_enable in the one that ends on a clk_q edge. Both are low while the
  // divider is held and set on the last held edge, so that clk_h, clk_q and
  // the SRAM clock rise together on the first edge after release.
  always_ff @(posedge clk_smp_root) begin
    if (div_reset) begin
      h_enable <= run;
      q_enable <= run;
    end else begin
      h_enable <= ~h_enable;
      q_enable <= (smp_phase == 2'd2);
    end
  end

  // q_follow is high in the clk_smp cycle that starts on a clk_q edge. The
  // SRAM input registers load at its end, between two SRAM clock edges.
  always_ff @(posedge clk_smp_root) begin
    q_follow <= q_enable;
  end

  // SRAM CLOCK DIVIDER
  always_ff @(posedge clk_smp) begin
    if (div_reset) begin
      div_q <= 1'b0;
    end else if (h_enable) begin
      div_q <= ~div_q;
    end
  end

  // CLOCK ROOTS
  wpe_clock_mux u_mux_smp (
    .clk0    (clk_smp),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_smp_root)
  );

  // In the scan modes the SRAMs take the root, which then carries scan_clk,
  // through a gate that follows the clk_q phase enable, so that they keep step
  // with the clk_q registers. scan_en opens it for the shift. The gate sits on
  // the root ahead of the tree, where its latch is timed against clk_smp in the
  // functional mode, in which the SRAM mux does not select it.
  wpe_clock_gate u_gate_scan_sram (
    .clk         (clk_smp_root),
    .enable      (q_enable),
    .test_enable (scan_en),
    .gated_clk   (scan_sram_clk)
  );

  wpe_clock_mux u_mux_q (
    .clk0    (div_q),
    .clk1    (scan_sram_clk),
    .select  (scan_mode),
    .clk_out (clk_sram)
  );

  // PHASE SIGNALS
  // smp_phase is 3 while the dividers are held, so it reads 0 from their first rise.
  assign phase_next = div_reset ? 2'd3 : smp_phase + 2'd1;

  always_ff @(posedge clk_smp_root) begin
    smp_phase <= phase_next;
  end

  // h_phase compares a clk_q toggle with its value one clk_h edge earlier:
  // equal on the clk_h edge that is also a clk_q edge.
  wpe_q_gate u_q_gate (
    .clk         (clk_smp_root),
    .enable      (1'b1),
    .phase       (q_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_q)
  );

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      q_toggle <= 1'b0;
    end else begin
      q_toggle <= ~q_toggle;
    end
  end

  wpe_phase_gate u_phase_gate (
    .clk         (clk_smp_root),
    .enable      (1'b1),
    .phase       (h_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_h)
  );

  always_ff @(posedge clk_h) begin
    h_seen  <= q_toggle;
    h_phase <= q_toggle ^ h_seen;
  end

  // DOMAIN RESETS
  // The resets are released on the clk_smp edge before a clk_q edge, so that
  // every domain leaves reset on the same clk_q edge.
  always_ff @(posedge clk_smp_root) begin
    if (div_reset) begin
      reset_count <= 4'd0;
      rst_smp     <= 1'b1;
      rst_h       <= 1'b1;
      rst_q       <= 1'b1;
    end else if (rst_smp) begin
      reset_count <= reset_count + 4'd1;
      if (reset_count == 4'd11) begin
        rst_smp <= 1'b0;
        rst_h   <= 1'b0;
        rst_q   <= 1'b0;
      end
    end
  end

  // SOFT RESET
  // The soft reset registers change only on the clk_smp edge before a clk_q
  // edge, like the domain resets.
  always_ff @(posedge clk_smp_root) begin
    if (div_reset) begin
      soft_count <= 2'd0;
      soft_smp   <= 1'b0;
      soft_h     <= 1'b0;
      soft_q     <= 1'b0;
    end else if (smp_phase == 2'd2) begin
      if (soft_smp) begin
        soft_count <= soft_count + 2'd1;
        if (soft_count == 2'd2) begin
          soft_smp <= 1'b0;
          soft_h   <= 1'b0;
          soft_q   <= 1'b0;
        end
      end else if (soft_request && !rst_smp) begin
        soft_count <= 2'd0;
        soft_smp   <= 1'b1;
        soft_h     <= 1'b1;
        soft_q     <= 1'b1;
      end
    end
  end

endmodule
