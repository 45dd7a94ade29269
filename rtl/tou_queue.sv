module tou_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  input  logic flush,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [tou_pkg::index_bits(DEPTH + 1)-1:0] free
);

  localparam int POINTER_BITS = tou_pkg::index_bits(DEPTH);
  localparam int COUNT_BITS = tou_pkg::index_bits(DEPTH + 1);

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0] slot_valid;
  logic [DEPTH-1:0][WIDTH-1:0] slot_data;

  assign head_valid = slot_valid[read_pointer];
  assign head_data = slot_data[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      slot_valid    <= '0;
      free          <= COUNT_BITS'(DEPTH);
    end else if (flush) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      slot_valid    <= '0;
      free          <= COUNT_BITS'(DEPTH);
    end else begin
      if (pop && head_valid) begin
        slot_valid[read_pointer] <= 1'b0;
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : POINTER_BITS'(read_pointer + 1'b1);
      end
      if (push) begin
        slot_valid[write_pointer] <= 1'b1;
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : POINTER_BITS'(write_pointer + 1'b1);
      end
      free <= free - COUNT_BITS'(push) + COUNT_BITS'(pop && head_valid);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_data <= '0;
    end else if (push) begin
      slot_data[write_pointer] <= push_data;
    end
  end

endmodule
