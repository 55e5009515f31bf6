// Counts SRAM input changes in the time step of a rising clock edge of their port, from the first rise of rst_n.

package sram_order_pkg;
  bit armed = 1'b0;
endpackage

// Bound into the bench: arms the monitors at the first rise of rst_n.
module sram_order_start (
  input logic rst_n
);

  always @(posedge rst_n) begin
    if (!sram_order_pkg::armed) $display("SRAM ORDER armed at %0.3f ns", $realtime);
    sram_order_pkg::armed = 1'b1;
  end

endmodule

module sram_order_monitor #(
  parameter int ADDR_WIDTH = 9
) (
  input logic                  clk0,
  input logic                  csb0,
  input logic                  web0,
  input logic [3:0]            wmask0,
  input logic [ADDR_WIDTH-1:0] addr0,
  input logic [31:0]           din0,
  input logic                  clk1,
  input logic                  csb1,
  input logic [ADDR_WIDTH-1:0] addr1
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PRINT_LIMIT = 10;  // fault lines printed per port

  // Times in ps, -1 before the first event.
  longint          edge0_at   = -1;
  longint          change0_at = -1;
  longint          edge1_at   = -1;
  longint          change1_at = -1;

  string where;  // the monitor's own path, taken once

  initial where = $sformatf("%m");

  int unsigned edges0   = 0;
  int unsigned changes0 = 0;
  int unsigned faults0  = 0;
  int unsigned edges1   = 0;
  int unsigned changes1 = 0;
  int unsigned faults1  = 0;

  function automatic longint step_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic string pins0();
    return $sformatf("csb0 %b web0 %b wmask0 %h addr0 %h din0 %h", csb0, web0, wmask0, addr0, din0);
  endfunction

  // PORT 0
  always @(posedge clk0) begin
    longint now;
    now = step_ps();
    if (sram_order_pkg::armed) begin
      edges0++;
      if (change0_at == now) begin
        faults0++;
        if (faults0 <= PRINT_LIMIT)
          $display("SRAM ORDER FAULT %s port 0: an input changed in the step of the clk0 edge at %0d ps (%s)",
                   where, now, pins0());
      end
      edge0_at = now;
    end
  end

  always @(csb0 or web0 or wmask0 or addr0 or din0) begin
    longint now;
    now = step_ps();
    if (sram_order_pkg::armed) begin
      changes0++;
      if (edge0_at == now) begin
        faults0++;
        if (faults0 <= PRINT_LIMIT)
          $display("SRAM ORDER FAULT %s port 0: an input changed in the step of the clk0 edge at %0d ps (%s)",
                   where, now, pins0());
      end
      change0_at = now;
    end
  end

  // PORT 1
  always @(posedge clk1) begin
    longint now;
    now = step_ps();
    if (sram_order_pkg::armed) begin
      edges1++;
      if (change1_at == now) begin
        faults1++;
        if (faults1 <= PRINT_LIMIT)
          $display("SRAM ORDER FAULT %s port 1: an input changed in the step of the clk1 edge at %0d ps (csb1 %b addr1 %h)",
                   where, now, csb1, addr1);
      end
      edge1_at = now;
    end
  end

  always @(csb1 or addr1) begin
    longint now;
    now = step_ps();
    if (sram_order_pkg::armed) begin
      changes1++;
      if (edge1_at == now) begin
        faults1++;
        if (faults1 <= PRINT_LIMIT)
          $display("SRAM ORDER FAULT %s port 1: an input changed in the step of the clk1 edge at %0d ps (csb1 %b addr1 %h)",
                   where, now, csb1, addr1);
      end
      change1_at = now;
    end
  end

  // COUNTS
  final begin
    $display("SRAM ORDER %s port 0: %0d edges, %0d input changes, %0d in the step of an edge",
             where, edges0, changes0, faults0);
    $display("SRAM ORDER %s port 1: %0d edges, %0d input changes, %0d in the step of an edge",
             where, edges1, changes1, faults1);
  end

endmodule

bind wpe_tb sram_order_start u_sram_order_start (.rst_n (rst_n));

bind sky130_sram_2kbyte_1rw1r_32x512_8 sram_order_monitor #(.ADDR_WIDTH(ADDR_WIDTH)) u_sram_order (
  .clk0 (clk0), .csb0 (csb0), .web0 (web0), .wmask0 (wmask0), .addr0 (addr0), .din0 (din0),
  .clk1 (clk1), .csb1 (csb1), .addr1 (addr1)
);

bind sky130_sram_1kbyte_1rw1r_32x256_8 sram_order_monitor #(.ADDR_WIDTH(ADDR_WIDTH)) u_sram_order (
  .clk0 (clk0), .csb0 (csb0), .web0 (web0), .wmask0 (wmask0), .addr0 (addr0), .din0 (din0),
  .clk1 (clk1), .csb1 (csb1), .addr1 (addr1)
);
