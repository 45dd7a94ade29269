module tou_sram_1024x8 (
  input  logic       clk,
  input  logic       scan_mode,

  // port 0, read-write
  input  logic       write_enable,
  input  logic       read_enable0,
  input  logic [9:0] address0,
  input  logic [7:0] write_data,
  output logic [7:0] read_data0,

  // port 1, read
  input  logic       read_enable1,
  input  logic [9:0] address1,
  output logic [7:0] read_data1
);

  // chip selects are held inactive in test so that shift patterns never touch the array
  logic select0_n;
  logic select1_n;

  assign select0_n = scan_mode | ~(write_enable | read_enable0);
  assign select1_n = scan_mode | ~read_enable1;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (select0_n),
    .web0   (~write_enable),
    .wmask0 (1'b1),
    .addr0  (address0),
    .din0   (write_data),
    .dout0  (read_data0),
    .clk1   (clk),
    .csb1   (select1_n),
    .addr1  (address1),
    .dout1  (read_data1)
  );

endmodule
