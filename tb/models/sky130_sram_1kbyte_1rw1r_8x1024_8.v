module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  input  wire       clk0,
  input  wire       csb0,
  input  wire       web0,
  input  wire [0:0] wmask0,
  input  wire [9:0] addr0,
  input  wire [7:0] din0,
  output reg  [7:0] dout0,
  input  wire       clk1,
  input  wire       csb1,
  input  wire [9:0] addr1,
  output reg  [7:0] dout1
);

  timeunit 1ns;
  timeprecision 1ps;

  reg [7:0] mem [0:1023];

  // inputs sampled on the rising edge
  reg       csb0_reg;
  reg       web0_reg;
  reg [0:0] wmask0_reg;
  reg [9:0] addr0_reg;
  reg [7:0] din0_reg;
  reg       csb1_reg;
  reg [9:0] addr1_reg;

  always @(posedge clk0) begin
    csb0_reg   <= csb0;
    web0_reg   <= web0;
    wmask0_reg <= wmask0;
    addr0_reg  <= addr0;
    din0_reg   <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg  <= csb1;
    addr1_reg <= addr1;
  end

  // array written on the falling edge
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg && wmask0_reg[0]) begin
      mem[addr0_reg] <= din0_reg;
    end
  end

  // read data 3 ns after the falling edge; undefined on a row written in the same cycle
  always @(negedge clk0) begin
    if (!csb0_reg && web0_reg) begin
      dout0 <= #3 mem[addr0_reg];
    end
  end

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg) begin
        dout1 <= #3 8'bx;
      end else begin
        dout1 <= #3 mem[addr1_reg];
      end
    end
  end

endmodule
