module tou_secded_encode #(
  parameter int DATA_BITS = 32
) (
  input  logic [DATA_BITS-1:0] data,
  output logic [6:0] check
);

  for (genvar c = 0; c < 7; c++) begin : g_check
    localparam logic [63:0] MASK = tou_pkg::secded_mask(c, DATA_BITS);
    assign check[c] = ^(data & MASK[DATA_BITS-1:0]);
  end

endmodule
