module tou_output_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic [tou_pkg::index_bits(DEPTH + 1)-1:0] free,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic out_ready
);

  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int POINTER_BITS = tou_pkg::index_bits(STORE_DEPTH);
  localparam int COUNT_BITS = tou_pkg::index_bits(DEPTH + 1);

  // storage behind the output register
  logic [STORE_DEPTH-1:0][WIDTH-1:0] store;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] stored;
  logic store_valid;
  logic store_push;
  logic store_pop;
  logic out_load;

  // the master's ready only loads the output register and advances the store
  assign out_load = !out_valid || out_ready;
  assign store_valid = stored != '0;
  assign store_pop = out_load && store_valid;
  assign store_push = push && !(out_load && !store_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      stored        <= '0;
    end else if (flush) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      stored        <= '0;
    end else begin
      if (store_pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(STORE_DEPTH - 1) ? '0 : POINTER_BITS'(read_pointer + 1'b1);
      end
      if (store_push) begin
        write_pointer <= write_pointer == POINTER_BITS'(STORE_DEPTH - 1) ? '0 : POINTER_BITS'(write_pointer + 1'b1);
      end
      stored <= stored + COUNT_BITS'(store_push) - COUNT_BITS'(store_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store <= '0;
    end else if (store_push) begin
      store[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (flush) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= store_valid || push;
      if (store_valid) begin
        out_data <= store[read_pointer];
      end else if (push) begin
        out_data <= push_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free <= COUNT_BITS'(DEPTH);
    end else if (flush) begin
      free <= COUNT_BITS'(DEPTH);
    end else begin
      free <= free - COUNT_BITS'(push) + COUNT_BITS'(out_valid && out_ready);
    end
  end

endmodule
