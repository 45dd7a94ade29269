module tou_bresp (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic [1:0] fence_event,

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
  output logic [4:0] write_retire_stream,
  output logic fenced_b_valid,
  output logic [5:0] fenced_b_entry,

  // upstream B, index 0 control, 1 DMA
  output logic [1:0] b_valid,
  output logic [1:0][3:0] b_id,
  output logic [1:0][1:0] b_resp,
  input  logic [1:0] b_ready
);

  // Downstream responses wait in two slots until their stream's head write can take them. Bit 5
  // of the downstream ID is always zero for writes. An empty slot loads the B channel in every
  // cycle, so that mem_bvalid reaches only the slot flags.
  logic [1:0] slot_valid;
  logic [1:0][6:0] slot_data;
  logic read_slot;
  logic write_slot;
  logic response_push;
  logic response_pop;

  assign mem_bready = init_done && !(slot_valid[0] && slot_valid[1]);
  assign response_push = mem_bvalid && mem_bready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_data  <= '0;
      read_slot  <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (!slot_valid[slot]) begin
          slot_data[slot] <= {mem_bid[4:0], mem_bresp};
        end
      end
      if (response_push) begin
        slot_valid[write_slot] <= 1'b1;
        write_slot             <= !write_slot;
      end
      if (response_pop) begin
        slot_valid[read_slot] <= 1'b0;
        read_slot             <= !read_slot;
      end
    end
  end

  // The stream head of each waiting response and that entry's state are registered and used in
  // the next cycle. An entry answered in the last two cycles still looks ready in them, because
  // its retire reaches the tracker one cycle after the answer, so it is left out.
  logic retiring;
  logic [5:0] retiring_entry;
  logic retired;
  logic [5:0] retired_entry;
  logic [1:0] match_ready;
  logic [1:0][5:0] match_entry;
  logic [1:0] match_synthetic;
  logic [1:0] match_wdone;
  logic [1:0] match_ahead;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [5:0] head_entry;
    logic head_write;
    logic head_ready;
    logic head_taken;

    assign head_entry = stream_head[{1'b1, slot_data[slot][6:2]}];
    assign head_write = entry_valid[head_entry] && entry_write[head_entry] && entry_head[head_entry] &&
                        !entry_queued[head_entry];
    assign head_ready = head_write && entry_issued[head_entry];

    // Any downstream B that arrives while the head is a fenced write with its B taken early and its
    // W beats not yet drained belongs to a fenced write behind it. A write of the master accepted
    // later sends no beat before the head's beats are drained.
    assign head_taken = head_write && entry_synthetic[head_entry] && !entry_issued[head_entry] &&
                        !entry_wdone[head_entry];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        match_ready[slot]     <= 1'b0;
        match_entry[slot]     <= '0;
        match_synthetic[slot] <= 1'b0;
        match_wdone[slot]     <= 1'b0;
        match_ahead[slot]     <= 1'b0;
      end else begin
        match_ready[slot]     <= slot_valid[slot] && !(response_pop && read_slot == 1'(slot)) &&
                                 (head_ready || head_taken);
        match_ahead[slot]     <= head_taken;
        match_entry[slot]     <= head_entry;
        match_synthetic[slot] <= entry_synthetic[head_entry] || fence_event[slot_data[slot][6]];
        match_wdone[slot]     <= entry_wdone[head_entry];
      end
    end
  end

  logic [5:0] head_match_entry;
  logic head_match;
  logic head_held;
  logic head_ahead;
  logic response_master;
  logic [4:0] response_stream;

  assign head_match_entry = match_entry[read_slot];
  assign response_master = slot_data[read_slot][6];
  assign response_stream = slot_data[read_slot][6:2];
  assign head_match = match_ready[read_slot] && !(retiring && retiring_entry == head_match_entry) &&
                      !(retired && retired_entry == head_match_entry);

  // A fenced write whose W beats are still being drained takes its downstream B without an answer.
  // Its issued bit clears, and the B made here follows once the beats are drained, so the slot is
  // not held for the master.
  assign head_held = match_synthetic[read_slot] && !match_wdone[read_slot] && !head_ahead;

  // A downstream B that belongs to a fenced write behind a held head is removed from the queue and
  // counted against its stream, so that the other master's responses do not wait behind it. When
  // the head retires, one counted B is given to the next head if that head was issued, which is then
  // held the same way. A head never sent leaves the count for the issued write behind it.
  assign head_ahead = match_ahead[read_slot];

  logic [31:0][5:0] ahead_count;
  logic [31:0] ahead_pending;
  logic [31:0] ahead_add;
  logic [31:0] ahead_due;
  logic [31:0] ahead_use;
  logic credit_valid;
  logic [4:0] credit_stream;
  logic [5:0] credit_entry;
  logic credit_issued;
  logic take_ahead;

  // counts of each write stream
  for (genvar stream = 0; stream < 32; stream++) begin : g_stream
    assign ahead_pending[stream] = ahead_count[stream] != '0;
    assign ahead_add[stream] = take_ahead && response_stream == 5'(stream);
    assign ahead_due[stream] = write_retire_valid && ahead_pending[stream] && write_retire_stream == 5'(stream);
    assign ahead_use[stream] = credit_issued && credit_stream == 5'(stream);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ahead_count[stream] <= '0;
      end else begin
        ahead_count[stream] <= ahead_count[stream] + 6'(ahead_add[stream]) - 6'(ahead_use[stream]);
      end
    end
  end

  // the retire reaches the stream table one cycle before the next head is looked up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_valid  <= 1'b0;
      credit_stream <= '0;
    end else begin
      credit_valid  <= |ahead_due;
      credit_stream <= write_retire_stream;
    end
  end

  assign credit_entry = stream_head[{1'b1, credit_stream}];
  assign credit_issued = credit_valid && entry_issued[credit_entry];

  // B made here for writes never issued (rejected or fenced), and for fenced writes whose
  // downstream B was taken early
  logic [63:0] made_ready;
  logic pick_valid;
  logic [5:0] pick;
  logic next_pick_valid;
  logic [5:0] next_pick;
  logic chosen_valid;
  logic [5:0] chosen;
  logic chosen_master;
  logic [3:0] chosen_id;

  always_comb begin
    made_ready = entry_valid & entry_write & entry_head & entry_synthetic & entry_wdone & ~entry_queued &
                 ~entry_issued;
    if (retiring) begin
      made_ready[retiring_entry] = 1'b0;
    end
  end

  // The staged pick returns the choice over the vector of the previous cycle, and the chosen
  // entry's state is registered once more before it is answered. Entries in both registers are
  // left out of the vector.
  logic [63:0] pick_select;
  logic [63:0] chosen_select;
  logic [63:0] pickable;

  tou_decode u_pick_decode (
    .enable (pick_valid),
    .index  (pick),
    .select (pick_select)
  );

  tou_decode u_chosen_decode (
    .enable (chosen_valid),
    .index  (chosen),
    .select (chosen_select)
  );

  assign pickable = made_ready & ~pick_select & ~chosen_select;

  tou_pick_staged #(
    .WIDTH (64)
  ) u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (pickable),
    .found   (next_pick_valid),
    .index   (next_pick)
  );

  logic take_match;
  logic take_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid    <= 1'b0;
      pick          <= '0;
      chosen_valid  <= 1'b0;
      chosen        <= '0;
      chosen_master <= 1'b0;
      chosen_id     <= '0;
    end else begin
      pick_valid <= next_pick_valid;
      pick       <= next_pick;
      // the pick may repeat the entry being answered, whose retire is not seen yet
      if (!chosen_valid || take_pick) begin
        chosen_valid  <= pick_valid && made_ready[pick] && !(chosen_valid && pick == chosen);
        chosen        <= pick;
        chosen_master <= entry_master[pick];
        chosen_id     <= entry_id[pick];
      end
    end
  end

  // one response a cycle to the output queues
  logic [1:0][1:0] queue_free;
  logic [1:0] push;
  logic [5:0] push_data;

  assign take_match = !credit_valid && head_match && (head_held || head_ahead || queue_free[response_master] != '0);
  assign take_pick = !credit_valid && !take_match && chosen_valid && queue_free[chosen_master] != '0;
  assign take_ahead = take_match && head_ahead;
  assign response_pop = take_match;

  always_comb begin
    push = '0;
    push_data = '0;
    if (take_match) begin
      push[response_master] = !head_held && !head_ahead;
      push_data = {slot_data[read_slot][5:2], match_synthetic[read_slot] ? tou_pkg::RESP_SLVERR : slot_data[read_slot][1:0]};
    end else if (take_pick) begin
      push[chosen_master] = 1'b1;
      push_data = {chosen_id, tou_pkg::RESP_SLVERR};
    end
  end

  // A held entry is left out of the matches like a retiring one, since its issued bit clears as
  // late. A counted B taken by the next head is handled as a held take of that entry.
  logic retiring_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retiring            <= 1'b0;
      retiring_held       <= 1'b0;
      retiring_entry      <= '0;
      write_retire_stream <= '0;
      retired             <= 1'b0;
      retired_entry       <= '0;
    end else begin
      retiring            <= credit_issued || (take_match && !head_ahead) || take_pick;
      retiring_held       <= credit_issued || (take_match && head_held);
      retiring_entry      <= credit_valid ? credit_entry : take_match ? head_match_entry : chosen;
      write_retire_stream <= take_match ? slot_data[read_slot][6:2] : {chosen_master, chosen_id};
      retired             <= retiring;
      retired_entry       <= retiring_entry;
    end
  end

  assign write_retire_valid = retiring && !retiring_held;
  assign write_retire_entry = retiring_entry;
  assign fenced_b_valid = retiring && retiring_held;
  assign fenced_b_entry = retiring_entry;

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
