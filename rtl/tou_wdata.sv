module tou_wdata #(
  parameter int FIFO_DEPTH = 4,
  parameter int DEPTH = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic [1:0] fenced,
  input  logic [1:0] fence_event,

  // voted W
  input  logic [1:0] w_valid,
  output logic [1:0] w_ready,
  input  logic [1:0][31:0] w_data,
  input  logic [1:0][3:0] w_strb,
  input  logic [1:0] w_last,

  // bursts in upstream order, per master
  input  logic [1:0] descriptor_push,
  input  logic descriptor_drain,
  input  logic [5:0] descriptor_entry,
  output logic [1:0][6:0] descriptor_free,
  output logic [1:0][2:0] drain_free,

  // bursts in downstream AW order
  input  logic [1:0] aw_waiting,
  output logic [1:0] generating,
  input  logic order_push,
  input  logic order_master,
  input  logic [3:0] order_length,
  output logic [6:0] order_free,

  // drained bursts
  output logic wdone_valid,
  output logic [5:0] wdone_entry,

  // downstream W
  output logic [31:0] mem_wdata,
  output logic [3:0] mem_wstrb,
  output logic mem_wlast,
  output logic mem_wvalid,
  input  logic mem_wready
);

  // queues
  // Every write of a master can wait for its W data, so both queues hold as many bursts as the tracker.
  localparam int COUNT_BITS = tou_pkg::index_bits(DEPTH + 1);

  logic [1:0][COUNT_BITS-1:0] descriptor_count;
  logic [COUNT_BITS-1:0] order_count;

  assign descriptor_free[0] = 7'(descriptor_count[0]);
  assign descriptor_free[1] = 7'(descriptor_count[1]);
  assign order_free = 7'(order_count);

  logic [1:0] fifo_valid;
  logic [1:0][36:0] fifo_head;
  logic [1:0] fifo_pop;
  logic [1:0][2:0] fifo_free;
  logic [1:0] descriptor_valid;
  logic [1:0] descriptor_head;
  logic [1:0] drain_valid;
  logic [1:0][5:0] drain_entry;
  logic [1:0] descriptor_pop;
  logic order_valid;
  logic [4:0] order_head;
  logic order_pop;

  for (genvar m = 0; m < 2; m++) begin : g_master
    // a fenced master has every W beat drained
    assign w_ready[m] = init_done && (fenced[m] || fifo_free[m] != '0);

    tou_queue #(
      .WIDTH (37),
      .DEPTH (FIFO_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (w_valid[m] && w_ready[m] && !fenced[m]),
      .push_data  ({w_data[m], w_strb[m], w_last[m]}),
      .pop        (fifo_pop[m]),
      .flush      (fence_event[m]),
      .head_valid (fifo_valid[m]),
      .head_data  (fifo_head[m]),
      .free       (fifo_free[m])
    );

    // One bit a burst gives drain or forward in upstream order, and rejected bursts keep their
    // entry in a short queue of their own. The deep queue keeps its head in a flop.
    tou_output_queue #(
      .WIDTH (1),
      .DEPTH (DEPTH)
    ) u_descriptors (
      .clk       (clk),
      .rst_n     (rst_n),
      .flush     (fence_event[m]),
      .push      (descriptor_push[m]),
      .push_data (descriptor_drain),
      .free      (descriptor_count[m]),
      .out_valid (descriptor_valid[m]),
      .out_data  (descriptor_head[m]),
      .out_ready (descriptor_pop[m])
    );

    tou_queue #(
      .WIDTH (6),
      .DEPTH (4)
    ) u_drains (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (descriptor_push[m] && descriptor_drain),
      .push_data  (descriptor_entry),
      .pop        (descriptor_pop[m] && descriptor_head[m]),
      .flush      (fence_event[m]),
      .head_valid (drain_valid[m]),
      .head_data  (drain_entry[m]),
      .free       (drain_free[m])
    );
  end

  tou_output_queue #(
    .WIDTH (5),
    .DEPTH (DEPTH)
  ) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .push      (order_push),
    .push_data ({order_master, order_length}),
    .free      (order_count),
    .out_valid (order_valid),
    .out_data  (order_head),
    .out_ready (order_pop)
  );

  // drain of rejected bursts, control first when both end together
  logic [1:0] draining;
  logic [1:0] drain_end;

  for (genvar m = 0; m < 2; m++) begin : g_drain
    assign draining[m] = descriptor_valid[m] && descriptor_head[m] && drain_valid[m] && !fenced[m] && fifo_valid[m];
    assign drain_end[m] = draining[m] && fifo_head[m][0];
  end

  logic drain_hold;

  assign drain_hold = drain_end[0] && drain_end[1];
  assign wdone_valid = drain_end[0] || drain_end[1];
  assign wdone_entry = drain_end[0] ? drain_entry[0] : drain_entry[1];

  // steering in downstream order
  logic [3:0] beat_count;
  logic w_load_ok;
  logic forward_master;
  logic [3:0] forward_length;
  logic forward_fenced;
  logic forward_ready;
  logic forward;
  logic forward_last;

  logic [1:0] w_free;

  assign w_load_ok = w_free != '0;
  assign forward_master = order_head[4];
  assign forward_length = order_head[3:0];
  assign forward_fenced = generating[forward_master];

  // beats of a fenced master's issued bursts are made here with no byte enabled
  assign forward_ready = order_valid && (forward_fenced ||
                         (descriptor_valid[forward_master] && !descriptor_head[forward_master] &&
                          fifo_valid[forward_master]));
  assign forward = forward_ready && w_load_ok;
  assign forward_last = beat_count == forward_length;
  assign order_pop = forward && forward_last;

  always_comb begin
    fifo_pop = '0;
    descriptor_pop = '0;
    for (int m = 0; m < 2; m++) begin
      if (draining[m] && !(m == 1 && drain_hold)) begin
        fifo_pop[m] = 1'b1;
        descriptor_pop[m] = drain_end[m];
      end
    end
    if (forward && !forward_fenced) begin
      fifo_pop[forward_master] = 1'b1;
      descriptor_pop[forward_master] = forward_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (forward) begin
      beat_count <= forward_last ? 4'd0 : beat_count + 4'd1;
    end
  end

  // Bursts of a fenced master already issued are completed here, also when the fence is lifted
  // before they leave. The issue unit sends no new AW of the master until they are done.
  logic [1:0][6:0] order_bursts;

  for (genvar m = 0; m < 2; m++) begin : g_generate
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        order_bursts[m] <= '0;
        generating[m]   <= 1'b0;
      end else begin
        order_bursts[m] <= order_bursts[m] + 7'(order_push && order_master == 1'(m)) -
                           7'(order_pop && forward_master == 1'(m));
        if (fence_event[m]) begin
          generating[m] <= 1'b1;
        end else if (!fenced[m] && order_bursts[m] == '0 && !aw_waiting[m]) begin
          generating[m] <= 1'b0;
        end
      end
    end
  end

  // two-deep output queue, so that the downstream ready only moves that queue
  logic [31:0] forward_data;
  logic [3:0] forward_strb;

  assign forward_data = forward_fenced ? 32'd0 : fifo_head[forward_master][36:5];
  assign forward_strb = forward_fenced ? 4'd0 : fifo_head[forward_master][4:1];

  tou_output_queue #(
    .WIDTH (37),
    .DEPTH (2)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .push      (forward),
    .push_data ({forward_data, forward_strb, forward_last}),
    .free      (w_free),
    .out_valid (mem_wvalid),
    .out_data  ({mem_wdata, mem_wstrb, mem_wlast}),
    .out_ready (mem_wready)
  );

endmodule
