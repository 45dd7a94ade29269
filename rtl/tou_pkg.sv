package tou_pkg;

  localparam int ISO_ENTRIES = 16;
  localparam int HEADER_BITS = 56;
  localparam int BEAT_BITS = 33;
  localparam int CHECK_BITS = 7;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [3:0] CAUSE_REISSUE = 4'd1;
  localparam logic [3:0] CAUSE_RELEASE_ERROR = 4'd2;
  localparam logic [3:0] CAUSE_HEADER = 4'd3;
  localparam logic [3:0] CAUSE_PROTOCOL = 4'd6;
  localparam logic [3:0] CAUSE_SCRUB = 4'd7;

  // bits to hold values 0 to count - 1
  function automatic int index_bits(int count);
    int bits;
    bits = 1;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  // Hsiao code: data bit i takes the i-th odd-weight column, weight 3 columns first
  function automatic logic [CHECK_BITS-1:0] secded_column(int index);
    logic [CHECK_BITS-1:0] column;
    int count;
    int weight;
    column = '0;
    count = 0;
    for (int target = 3; target <= CHECK_BITS; target += 2) begin
      for (int value = 0; value < (1 << CHECK_BITS); value++) begin
        weight = 0;
        for (int position = 0; position < CHECK_BITS; position++) begin
          weight += (value >> position) & 1;
        end
        if (weight == target) begin
          if (count == index) begin
            column = CHECK_BITS'(value);
          end
          count++;
        end
      end
    end
    return column;
  endfunction

  // data bits covered by one check bit
  function automatic logic [63:0] secded_mask(int check_index, int data_bits);
    logic [63:0] mask;
    logic [CHECK_BITS-1:0] column;
    mask = '0;
    for (int index = 0; index < data_bits; index++) begin
      column = secded_column(index);
      mask[index] = column[check_index];
    end
    return mask;
  endfunction

  // 64-byte block number of the first byte, and whether the burst reaches the next block
  function automatic logic [6:0] burst_blocks(logic [11:0] address, logic [3:0] length, logic [1:0] size,
                                              logic [1:0] burst);
    logic [6:0] span_end;
    logic [5:0] aligned;
    aligned = address[5:0] & ~((6'd1 << size) - 6'd1);
    span_end = {1'b0, aligned} + ({3'd0, length} << size) + ((7'd1 << size) - 7'd1);
    return {address[11:6], (burst == 2'b01) && span_end[6]};
  endfunction

endpackage
