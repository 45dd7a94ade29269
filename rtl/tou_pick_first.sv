module tou_pick_first #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] request,
  output logic found,
  output logic [5:0] index
);

  localparam int LEVELS = tou_pkg::index_bits(WIDTH);

  // Prefix OR in log-depth levels: after level k, bit i holds the OR of requests i - 2^(k+1) + 1 to i.
  logic [LEVELS:0][WIDTH-1:0] prefix;

  assign prefix[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_join
        assign prefix[level+1][i] = prefix[level][i] | prefix[level][i-(1<<level)];
      end else begin : g_pass
        assign prefix[level+1][i] = prefix[level][i];
      end
    end
  end

  // The index is an OR of the one-hot first request, so that no constant mux tree
  // forms behind the register that holds it.
  logic [WIDTH-1:0] first;

  assign first[0] = request[0];

  for (genvar i = 1; i < WIDTH; i++) begin : g_first
    assign first[i] = request[i] && !prefix[LEVELS][i-1];
  end

  assign found = prefix[LEVELS][WIDTH-1];

  for (genvar b = 0; b < 6; b++) begin : g_index
    logic [WIDTH-1:0] members;

    for (genvar i = 0; i < WIDTH; i++) begin : g_member
      assign members[i] = first[i] && ((i >> b) & 1) == 1;
    end

    assign index[b] = |members;
  end

endmodule
