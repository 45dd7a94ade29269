module tou_secded_decode #(
  parameter int DATA_BITS = 32
) (
  input  logic [DATA_BITS-1:0] data,
  input  logic [6:0] check,
  output logic [DATA_BITS-1:0] corrected_data,
  output logic [6:0] corrected_check,
  output logic single_error,
  output logic double_error
);

  logic [6:0] expected;
  logic [6:0] syndrome;
  logic [DATA_BITS-1:0] flip;
  logic check_error;

  tou_secded_encode #(
    .DATA_BITS (DATA_BITS)
  ) u_encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome = expected ^ check;

  for (genvar i = 0; i < DATA_BITS; i++) begin : g_flip
    localparam logic [6:0] COLUMN = tou_pkg::secded_column(i);
    assign flip[i] = syndrome == COLUMN;
  end

  assign check_error = (syndrome != '0) && ((syndrome & (syndrome - 7'd1)) == '0);

  assign corrected_data = data ^ flip;
  assign corrected_check = check_error ? check ^ syndrome : check;
  assign single_error = check_error | (|flip);
  assign double_error = (syndrome != '0) & ~single_error;

endmodule
