module tou_bresp (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,

  // downstream B
  input  logic [5:0] mem_bid,
  input  logic [1:0] mem_bresp,
  input  logic mem_bvalid,
  output logic mem_bready,

  // tracker
  input  logic [63:0] entry_valid,
  input  logic [63:0] entry_write,
  input  logic [63:0] entry_master,
  input  logic [63:0][3:0] entry_id,
  input  logic [63:0] entry_head,
  input  logic [63:0] entry_synthetic,
  input  logic [63:0] entry_wdone,
  input  logic [63:0] entry_queued,
  input  logic [63:0] entry_issued,
  input  logic [63:0][5:0] stream_head,
  output logic write_retire_valid,
  output logic [5:0] write_retire_entry,

  // upstream B, index 0 control, 1 DMA
  output logic [1:0] b_valid,
  output logic [1:0][3:0] b_id,
  output logic [1:0][1:0] b_resp,
  input  logic [1:0] b_ready
);

  // Bit 5 of the downstream ID is always zero for writes.
  // downstream responses wait here until their stream's head write can take them
  logic response_valid;
  logic [6:0] response_head;
  logic response_pop;
  logic [1:0] response_free;

  assign mem_bready = init_done && response_free != '0;

  tou_queue #(
    .WIDTH (7),
    .DEPTH (2)
  ) u_responses (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (mem_bvalid && mem_bready),
    .push_data  ({mem_bid[4:0], mem_bresp}),
    .pop        (response_pop),
    .flush      (1'b0),
    .head_valid (response_valid),
    .head_data  (response_head),
    .free       (response_free)
  );

  // B of a write that was issued: the stream's head entry
  logic [5:0] stream;
  logic [5:0] match_entry;
  logic response_master;
  logic match;

  assign stream = {1'b1, response_head[6:2]};
  assign match_entry = stream_head[stream];
  assign response_master = response_head[6];
  // The retire reaches the tracker one cycle later, so the entry retiring now is left out.
  logic retiring;
  logic [5:0] retiring_entry;

  assign match = response_valid && entry_valid[match_entry] && entry_write[match_entry] &&
                 entry_head[match_entry] && entry_issued[match_entry] && !entry_queued[match_entry] &&
                 !(retiring && retiring_entry == match_entry);

  // B made here for writes never issued (rejected or fenced)
  logic [63:0] made_ready;
  logic pick_valid;
  logic [5:0] pick;
  logic next_pick_valid;
  logic [5:0] next_pick;

  always_comb begin
    made_ready = entry_valid & entry_write & entry_head & entry_synthetic & entry_wdone & ~entry_queued &
                 ~entry_issued;
    if (retiring) begin
      made_ready[retiring_entry] = 1'b0;
    end
  end

  // the staged pick returns the choice over the vector of the previous cycle
  logic [63:0] pick_select;
  logic [63:0] pickable;

  tou_decode u_pick_decode (
    .enable (pick_valid),
    .index  (pick),
    .select (pick_select)
  );

  assign pickable = made_ready & ~pick_select;

  tou_pick_staged #(
    .WIDTH (64)
  ) u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (pickable),
    .found   (next_pick_valid),
    .index   (next_pick)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick       <= '0;
    end else begin
      pick_valid <= next_pick_valid;
      pick       <= next_pick;
    end
  end

  // one response a cycle to the output queues
  logic [1:0][1:0] queue_free;
  logic [1:0] push;
  logic [5:0] push_data;
  logic take_match;
  logic take_pick;
  logic pick_master;

  assign pick_master = entry_master[pick];
  assign take_match = match && queue_free[response_master] != '0;
  assign take_pick = !take_match && pick_valid && made_ready[pick] && queue_free[pick_master] != '0;
  assign response_pop = take_match;

  always_comb begin
    push = '0;
    push_data = '0;
    if (take_match) begin
      push[response_master] = 1'b1;
      push_data = {response_head[5:2], entry_synthetic[match_entry] ? tou_pkg::RESP_SLVERR : response_head[1:0]};
    end else if (take_pick) begin
      push[pick_master] = 1'b1;
      push_data = {entry_id[pick], tou_pkg::RESP_SLVERR};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retiring       <= 1'b0;
      retiring_entry <= '0;
    end else begin
      retiring       <= take_match || take_pick;
      retiring_entry <= take_match ? match_entry : pick;
    end
  end

  assign write_retire_valid = retiring;
  assign write_retire_entry = retiring_entry;

  for (genvar m = 0; m < 2; m++) begin : g_master
    tou_output_queue #(
      .WIDTH (6),
      .DEPTH (2)
    ) u_output (
      .clk       (clk),
      .rst_n     (rst_n),
      .flush     (1'b0),
      .push      (push[m]),
      .push_data (push_data),
      .free      (queue_free[m]),
      .out_valid (b_valid[m]),
      .out_data  ({b_id[m], b_resp[m]}),
      .out_ready (b_ready[m])
    );
  end

endmodule
