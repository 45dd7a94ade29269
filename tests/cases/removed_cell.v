module removed_cell (
  input  wire a,
  input  wire b,
  input  wire c,
  input  wire d,
  input  wire clk,
  output wire y,
  output wire q
);

  wire all_high;

  sky130_fd_sc_hd__and4_1 u_and (
    .A (a),
    .B (b),
    .C (c),
    .D (d),
    .X (all_high)
  );

  sky130_fd_sc_hd__dfxtp_1 u_flop (
    .CLK (clk),
    .D   (all_high),
    .Q   (q)
  );

  sky130_fd_sc_hd__buf_2 u_buffer (
    .A (all_high),
    .X (y)
  );

endmodule
