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
  input  logic [1:0] vote_ready,
  input  logic [1:0] w_valid,
  output logic [1:0] w_ready,
  input  logic [1:0][31:0] w_data,
  input  logic [1:0][3:0] w_strb,
  input  logic [1:0] w_last,

  // bursts in upstream order, per master
  input  logic [1:0] descriptor_push,
  input  logic descriptor_drain,
  input  logic descriptor_fenced,
  input  logic [5:0] descriptor_entry,
  output logic [1:0][6:0] descriptor_free,
  input  logic [63:0][7:0] entry_length,

  // bursts in downstream AW order
  input  logic [1:0] aw_waiting,
  output logic [1:0] generating,
  input  logic order_push,
  input  logic order_master,
  input  logic [3:0] order_length,
  output logic [6:0] order_free,

  // bursts whose W beats have all been taken, one a master
  output logic [1:0] wdone_valid,
  output logic [1:0][5:0] wdone_entry,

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
  logic [1:0][6:0] descriptor_head;
  logic [1:0] descriptor_pop;
  logic [1:0] head_drain;
  logic [1:0][5:0] head_entry;
  logic [1:0] head_fenced;
  logic [1:0] head_settled;
  logic [1:0][3:0] head_length;
  logic [1:0][3:0] taken;
  logic order_valid;
  logic [4:0] order_head;
  logic order_pop;

  for (genvar m = 0; m < 2; m++) begin : g_master
    assign w_ready[m] = init_done && fifo_free[m] != '0;

    tou_queue #(
      .WIDTH (37),
      .DEPTH (FIFO_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (w_valid[m] && w_ready[m]),
      .push_data  ({w_data[m], w_strb[m], w_last[m]}),
      .pop        (fifo_pop[m]),
      .flush      (1'b0),
      .head_valid (fifo_valid[m]),
      .head_data  (fifo_head[m]),
      .free       (fifo_free[m])
    );

    // One descriptor a burst in upstream order gives its entry and whether it is drained as a
    // rejected burst. The deep queue keeps its head in a flop.
    tou_output_queue #(
      .WIDTH (7),
      .DEPTH (DEPTH)
    ) u_descriptors (
      .clk       (clk),
      .rst_n     (rst_n),
      .flush     (1'b0),
      .push      (descriptor_push[m]),
      .push_data ({descriptor_drain, descriptor_entry}),
      .free      (descriptor_count[m]),
      .out_valid (descriptor_valid[m]),
      .out_data  (descriptor_head[m]),
      .out_ready (descriptor_pop[m])
    );

    // The bursts queued at a fence event and those taken while the master was fenced lead the
    // queue, and their beats are dropped by count. Counting them, rather than emptying the queue,
    // keeps the master's later W beats on their own bursts when the fence is lifted.
    logic [COUNT_BITS-1:0] fenced_count;
    logic [COUNT_BITS-1:0] queued;

    assign queued = COUNT_BITS'(DEPTH) - descriptor_count[m];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fenced_count <= '0;
      end else if (fence_event[m]) begin
        fenced_count <= queued + COUNT_BITS'(descriptor_push[m]) - COUNT_BITS'(descriptor_pop[m]);
      end else begin
        fenced_count <= fenced_count + COUNT_BITS'(descriptor_push[m] && descriptor_fenced) -
                        COUNT_BITS'(descriptor_pop[m] && head_fenced[m]);
      end
    end

    assign head_drain[m] = descriptor_head[m][6];
    assign head_entry[m] = descriptor_head[m][5:0];
    assign head_fenced[m] = fenced_count != '0;

    // The head's length is looked up in the tracker and registered, so a fenced head drops beats
    // from its second cycle at the head on. Only fenced bursts wait for it.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_settled[m] <= 1'b0;
        head_length[m]  <= '0;
        taken[m]        <= '0;
      end else begin
        head_settled[m] <= descriptor_valid[m] && !descriptor_pop[m];
        head_length[m]  <= entry_length[head_entry[m]][3:0];
        // beats of the head burst taken out of the FIFO so far
        if (descriptor_pop[m]) begin
          taken[m] <= '0;
        end else if (fifo_pop[m]) begin
          taken[m] <= taken[m] + 4'd1;
        end
      end
    end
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

  // rejected bursts drain to wlast, fenced bursts drop the beats their length gives
  logic [1:0] draining;
  logic [1:0] drop_end;
  logic [1:0] forwardable;

  for (genvar m = 0; m < 2; m++) begin : g_drain
    assign draining[m] = descriptor_valid[m] && fifo_valid[m] &&
                         (head_drain[m] || (head_fenced[m] && head_settled[m]));
    assign drop_end[m] = head_drain[m] ? fifo_head[m][0] : taken[m] == head_length[m];
    assign forwardable[m] = descriptor_valid[m] && fifo_valid[m] && !head_drain[m] && !head_fenced[m];
  end

  assign wdone_valid = descriptor_pop;
  assign wdone_entry = head_entry;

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
  assign forward_ready = order_valid && (forward_fenced || forwardable[forward_master]);
  assign forward = forward_ready && w_load_ok;
  assign forward_last = beat_count == forward_length;
  assign order_pop = forward && forward_last;

  // The pops are formed per master rather than through the choice of the forward master, because
  // they drive the write enables of the wide descriptor queues.
  logic [1:0] forward_here;

  for (genvar m = 0; m < 2; m++) begin : g_pop
    assign forward_here[m] = order_valid && forward_master == 1'(m) && !generating[m] && forwardable[m] &&
                             w_load_ok;
    assign fifo_pop[m] = draining[m] || forward_here[m];
    assign descriptor_pop[m] = (draining[m] && drop_end[m]) || (forward_here[m] && forward_last);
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

  // beat taken in the disagreement cycle
  // The fence event comes two cycles after the disagreement, so a beat taken in that cycle can be
  // forwarded in the event cycle, before generating takes over. It is then the only beat queued,
  // pushed last cycle straight from the vote, and goes out with no byte enabled.
  logic [1:0] vote_loaded;
  logic [1:0] fresh_push;
  logic [1:0] head_recent;

  for (genvar m = 0; m < 2; m++) begin : g_recent
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        vote_loaded[m] <= 1'b0;
        fresh_push[m]  <= 1'b0;
      end else begin
        // the vote ready is low while the slice holds a skid beat
        vote_loaded[m] <= (!w_valid[m] || w_ready[m]) && vote_ready[m];
        fresh_push[m]  <= w_valid[m] && w_ready[m] && vote_loaded[m];
      end
    end

    assign head_recent[m] = fence_event[m] && fresh_push[m] && fifo_free[m] == 3'(FIFO_DEPTH - 1);
  end

  // two-deep output queue, so that the downstream ready only moves that queue
  logic forward_empty;
  logic [31:0] forward_data;
  logic [3:0] forward_strb;

  assign forward_empty = forward_fenced || head_recent[forward_master];
  assign forward_data = forward_empty ? 32'd0 : fifo_head[forward_master][36:5];
  assign forward_strb = forward_empty ? 4'd0 : fifo_head[forward_master][4:1];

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
