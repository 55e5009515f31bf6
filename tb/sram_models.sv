// Quiet models of the two SRAM macros, with the kit timing and no messages.
`timescale 1ns/1ps

// 512x32 MACRO
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);

  parameter int ADDR_WIDTH = 9;
  parameter int DELAY = 3;
  parameter int T_HOLD = 1;

  input  logic                  clk0;
  input  logic                  csb0;
  input  logic                  web0;
  input  logic [3:0]            wmask0;
  input  logic [ADDR_WIDTH-1:0] addr0;
  input  logic [31:0]           din0;
  output logic [31:0]           dout0;
  input  logic                  clk1;
  input  logic                  csb1;
  input  logic [ADDR_WIDTH-1:0] addr1;
  output logic [31:0]           dout1;

  logic [31:0] mem [0:(1<<ADDR_WIDTH)-1];

  logic                  csb0_reg;
  logic                  web0_reg;
  logic [3:0]            wmask0_reg;
  logic [ADDR_WIDTH-1:0] addr0_reg;
  logic [31:0]           din0_reg;
  logic                  csb1_reg;
  logic [ADDR_WIDTH-1:0] addr1_reg;

  // INPUT REGISTERS
  always @(posedge clk0) begin
    csb0_reg   <= csb0;
    web0_reg   <= web0;
    wmask0_reg <= wmask0;
    addr0_reg  <= addr0;
    din0_reg   <= din0;
    #(T_HOLD) dout0 <= 'x;
  end

  always @(posedge clk1) begin
    csb1_reg  <= csb1;
    addr1_reg <= addr1;
    #(T_HOLD) dout1 <= 'x;
  end

  // PORT 0
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int i = 0; i < 4; i++) begin
        if (wmask0_reg[i]) begin
          mem[addr0_reg][8*i +: 8] <= din0_reg[8*i +: 8];
        end
      end
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= #(DELAY) mem[addr0_reg];
    end
  end

  // PORT 1
  // A read of the word that port 0 writes in the same cycle returns X,
  // because the macro gives no defined value then.
  always @(negedge clk1) begin
    if (!csb1_reg) begin
      if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg) begin
        dout1 <= #(DELAY) 'x;
      end else begin
        dout1 <= #(DELAY) mem[addr1_reg];
      end
    end
  end

endmodule

// 256x32 MACRO
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);

  parameter int ADDR_WIDTH = 8;
  parameter int DELAY = 3;
  parameter int T_HOLD = 1;

  input  logic                  clk0;
  input  logic                  csb0;
  input  logic                  web0;
  input  logic [3:0]            wmask0;
  input  logic [ADDR_WIDTH-1:0] addr0;
  input  logic [31:0]           din0;
  output logic [31:0]           dout0;
  input  logic                  clk1;
  input  logic                  csb1;
  input  logic [ADDR_WIDTH-1:0] addr1;
  output logic [31:0]           dout1;

  logic [31:0] mem [0:(1<<ADDR_WIDTH)-1];

  logic                  csb0_reg;
  logic                  web0_reg;
  logic [3:0]            wmask0_reg;
  logic [ADDR_WIDTH-1:0] addr0_reg;
  logic [31:0]           din0_reg;
  logic                  csb1_reg;
  logic [ADDR_WIDTH-1:0] addr1_reg;

  // INPUT REGISTERS
  always @(posedge clk0) begin
    csb0_reg   <= csb0;
    web0_reg   <= web0;
    wmask0_reg <= wmask0;
    addr0_reg  <= addr0;
    din0_reg   <= din0;
    #(T_HOLD) dout0 <= 'x;
  end

  always @(posedge clk1) begin
    csb1_reg  <= csb1;
    addr1_reg <= addr1;
    #(T_HOLD) dout1 <= 'x;
  end

  // PORT 0
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int i = 0; i < 4; i++) begin
        if (wmask0_reg[i]) begin
          mem[addr0_reg][8*i +: 8] <= din0_reg[8*i +: 8];
        end
      end
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= #(DELAY) mem[addr0_reg];
    end
  end

  // PORT 1
  // A read of the word that port 0 writes in the same cycle returns X,
  // because the macro gives no defined value then.
  always @(negedge clk1) begin
    if (!csb1_reg) begin
      if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg) begin
        dout1 <= #(DELAY) 'x;
      end else begin
        dout1 <= #(DELAY) mem[addr1_reg];
      end
    end
  end

endmodule
