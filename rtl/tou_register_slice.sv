module tou_register_slice #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic mark,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic out_mark
);

  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic skid_mark;
  logic ready_seen;
  logic in_fire;
  logic out_free;
  logic skid_valid_next;

  assign in_fire = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;
  assign skid_valid_next = out_free ? 1'b0 : (skid_valid | in_fire);

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (out_free) begin
      out_valid <= skid_valid | in_fire;
      out_data  <= skid_valid ? skid_data : in_data;
    end
  end

  // skid register
  // the data loads whenever the register is empty, whether or not a transfer
  // happens, to keep the voted valid off the enable of the wide data path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data  <= '0;
    end else begin
      skid_valid <= skid_valid_next;
      if (!skid_valid) begin
        skid_data <= in_data;
      end
    end
  end

  // an entry taken or held in a cycle with mark high keeps its mark until it leaves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_mark  <= 1'b0;
      skid_mark <= 1'b0;
    end else begin
      if (out_free) begin
        out_mark <= (skid_valid && skid_mark) || mark;
      end else begin
        out_mark <= out_mark || mark;
      end
      skid_mark <= (skid_valid && skid_mark) || mark;
    end
  end

  // upstream ready
  // ready stays low after reset until the downstream side has shown ready
  // once, so that nothing is accepted while the core initialises its stores.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      ready_seen <= ready_seen | out_ready;
      in_ready   <= ~skid_valid_next & (ready_seen | out_ready);
    end
  end

endmodule
