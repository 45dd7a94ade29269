module tou_decode (
  input  logic enable,
  input  logic [5:0] index,
  output logic [63:0] select
);

  // two predecoded halves, so that the 64 outputs share their compares
  logic [7:0] high;
  logic [7:0] low;

  for (genvar i = 0; i < 8; i++) begin : g_half
    assign high[i] = enable && index[5:3] == 3'(i);
    assign low[i] = index[2:0] == 3'(i);
  end

  for (genvar e = 0; e < 64; e++) begin : g_select
    assign select[e] = high[e / 8] && low[e % 8];
  end

endmodule
