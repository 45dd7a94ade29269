module tou_free_list #(
  parameter int FIRST = 0,
  parameter int COUNT = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic take,
  input  logic [1:0] give,
  input  logic [1:0][5:0] give_entry,
  output logic head_valid,
  output logic [5:0] head,
  output logic [6:0] free
);

  localparam int POINTER_BITS = tou_pkg::index_bits(COUNT);

  // Free entries wait in a ring in the order they were given back; after reset it holds every entry.
  logic [COUNT-1:0][5:0] ring;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] second_pointer;

  function automatic logic [POINTER_BITS-1:0] next(logic [POINTER_BITS-1:0] pointer);
    return pointer == POINTER_BITS'(COUNT - 1) ? '0 : POINTER_BITS'(pointer + 1'b1);
  endfunction

  // the count and its flag are formed for both outcomes of the take, which only selects among them
  logic [6:0] returned;
  logic [6:0] returned_less_one;

  assign returned = free + 7'(give[0]) + 7'(give[1]);
  assign returned_less_one = returned - 7'd1;
  assign head = ring[read_pointer];
  assign second_pointer = give[0] ? next(write_pointer) : write_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      free          <= 7'(COUNT);
      head_valid    <= COUNT > 0;
    end else begin
      if (take && head_valid) begin
        read_pointer <= next(read_pointer);
      end
      if (give[0] && give[1]) begin
        write_pointer <= next(second_pointer);
      end else if (give[0] || give[1]) begin
        write_pointer <= next(write_pointer);
      end
      if (take && head_valid) begin
        free       <= returned_less_one;
        head_valid <= returned > 7'd1;
      end else begin
        free       <= returned;
        head_valid <= returned != 7'd0;
      end
    end
  end

  for (genvar slot = 0; slot < COUNT; slot++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ring[slot] <= 6'(FIRST + slot);
      end else if (give[1] && second_pointer == POINTER_BITS'(slot)) begin
        ring[slot] <= give_entry[1];
      end else if (give[0] && write_pointer == POINTER_BITS'(slot)) begin
        ring[slot] <= give_entry[0];
      end
    end
  end

endmodule
