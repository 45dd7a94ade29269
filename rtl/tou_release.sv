module tou_release #(
  parameter int OUTPUT_DEPTH = 7
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] fence_event,

  // beat written into the reorder buffer in this cycle
  input  logic beat_valid,
  input  logic [5:0] beat_entry,
  input  logic [63:0] beat_select,
  input  logic beat_last,

  // tracker
  input  logic [63:0] entry_valid,
  input  logic [63:0] entry_write,
  input  logic [63:0] entry_master,
  input  logic [63:0][3:0] entry_id,
  input  logic [63:0] entry_device,
  input  logic [63:0] entry_synthetic,
  input  logic [63:0][7:0] entry_length,
  input  logic [63:0] entry_head,
  input  logic [63:0][5:0] entry_successor,
  input  logic [63:0] entry_successor_valid,
  input  logic [63:0] entry_queued,
  input  logic [63:0] entry_issued,
  input  logic [63:0][4:0] entry_received,
  input  logic [63:0][7:0] entry_sent,
  input  logic [63:0] entry_all_sent,
  input  logic [63:0][1:0] entry_reissues,
  input  logic [63:0] entry_reissue_pending,
  input  logic [63:0][1:0] entry_resp,
  output logic launch_valid,
  output logic [5:0] launch_entry,
  output logic [7:0] launch_sent,
  output logic launch_last,
  output logic rewind_valid,
  output logic [5:0] rewind_entry,
  output logic [3:0] rewind_beat,
  output logic [63:0] restart_mask,
  output logic reissue_request_valid,
  output logic [5:0] reissue_request_entry,
  output logic read_retire_valid,
  output logic [5:0] read_retire_entry,
  output logic [4:0] read_retire_stream,

  // reorder buffer read and decoded result
  output logic release_read,
  output logic [9:0] release_row,
  input  logic [31:0] result_data,
  input  logic result_poison,
  input  logic result_single,
  input  logic result_double,

  // counters and log
  output logic rob_corrected,
  output logic rob_uncorrectable,
  output logic error_valid,
  output logic [3:0] error_cause,
  output logic [5:0] error_entry,
  output logic [3:0] error_beat,
  output logic error_master,
  output logic [3:0] error_id,

  // upstream R, index 0 control, 1 DMA
  output logic [1:0] r_valid,
  output logic [1:0][3:0] r_id,
  output logic [1:0][31:0] r_data,
  output logic [1:0][1:0] r_resp,
  output logic [1:0] r_last,
  input  logic [1:0] r_ready
);

  localparam int CREDIT_BITS = tou_pkg::index_bits(OUTPUT_DEPTH + 1);

  // A beat is launched only when its master's output queue has room for it and for every beat
  // of that master still in the pipe. The check is registered and looks one launch ahead, which
  // costs the queue one slot.
  logic [1:0][CREDIT_BITS-1:0] queue_free;
  logic [1:0][2:0] in_flight;
  logic [1:0] credit_ok;

  // pipe stages
  logic s2_valid;
  logic [5:0] s2_entry;
  logic [7:0] s2_beat;
  logic s2_master;
  logic [3:0] s2_id;
  logic s2_last;
  logic s2_synthetic;
  logic s3_valid;
  logic [5:0] s3_entry;
  logic [3:0] s3_beat;
  logic s3_master;
  logic [3:0] s3_id;
  logic s3_last;
  logic s3_synthetic;
  logic s4_valid;
  logic [5:0] s4_entry;
  logic [3:0] s4_beat;
  logic s4_master;
  logic [3:0] s4_id;
  logic s4_last;
  logic s4_synthetic;
  logic s4_device;
  logic [1:0] s4_reissues;
  logic [1:0] s4_resp;
  logic s4_fenced;
  logic s5_valid;
  logic [5:0] s5_entry;
  logic [3:0] s5_beat;
  logic s5_master;
  logic [3:0] s5_id;
  logic s5_last;
  logic s5_synthetic;
  logic s5_retry;
  logic [1:0] s5_resp;
  logic [31:0] s5_data;
  logic s5_poison;
  logic s5_single;
  logic s5_double;
  logic s2_killed;
  logic s3_killed;
  logic s4_killed;

  // candidate and standby
  logic cand_valid;
  logic [5:0] cand_entry;
  logic [7:0] cand_sent;
  logic [4:0] cand_received;
  logic [7:0] cand_length;
  logic cand_master;
  logic [3:0] cand_id;
  logic cand_synthetic;
  logic cand_issued;
  logic standby_valid;
  logic standby_chained;
  logic [5:0] standby_entry;
  logic [7:0] standby_sent;
  logic [4:0] standby_received;
  logic [7:0] standby_length;
  logic standby_master;
  logic [3:0] standby_id;
  logic standby_synthetic;
  logic standby_issued;
  logic pick_valid;
  logic [5:0] pick_entry;

  // cancel from the stage after decode
  logic cancel;
  logic [4:0] cancel_stream;

  // availability of the next beat
  logic cand_hit;
  logic standby_hit;
  logic cand_ready;
  logic standby_ready;

  assign cand_hit = beat_valid && beat_entry == cand_entry;
  assign standby_hit = beat_valid && beat_entry == standby_entry;

  always_comb begin
    if (cand_synthetic) begin
      cand_ready = cand_sent < cand_length || (cand_sent == cand_length && !cand_issued);
    end else begin
      cand_ready = {3'd0, cand_received} > cand_sent || cand_hit;
    end
    cand_ready = cand_ready && cand_valid && credit_ok[cand_master];
    if (standby_synthetic) begin
      standby_ready = standby_sent < standby_length || (standby_sent == standby_length && !standby_issued);
    end else begin
      standby_ready = {3'd0, standby_received} > standby_sent || standby_hit;
    end
    standby_ready = standby_ready && standby_valid && credit_ok[standby_master];
  end

  // bypass: the arriving beat is next in order for its own entry
  logic [63:0] bypass_ok;
  logic [4:0] beat_index;
  logic [7:0] beat_length;
  logic beat_master;
  logic [3:0] beat_id;
  logic bypass_ready;

  // held entries, decoded once
  logic [63:0] cand_select;
  logic [63:0] standby_select;
  logic [63:0] pick_select;
  logic [63:0] address_select;

  tou_decode u_cand_decode (
    .enable (cand_valid),
    .index  (cand_entry),
    .select (cand_select)
  );

  tou_decode u_standby_decode (
    .enable (standby_valid),
    .index  (standby_entry),
    .select (standby_select)
  );

  tou_decode u_pick_decode (
    .enable (pick_valid),
    .index  (pick_entry),
    .select (pick_select)
  );

  tou_decode u_address_decode (
    .enable (s2_valid),
    .index  (s2_entry),
    .select (address_select)
  );

  for (genvar e = 0; e < 64; e++) begin : g_bypass
    assign bypass_ok[e] = entry_valid[e] && !entry_write[e] && entry_head[e] && !entry_reissue_pending[e] &&
                          !entry_synthetic[e] && !entry_queued[e] && !entry_all_sent[e] &&
                          {3'd0, entry_received[e]} == entry_sent[e] && credit_ok[entry_master[e]] &&
                          !cand_select[e] && !standby_select[e];
  end

  // arriving entry, selected through the one-hot decode registered at acceptance
  always_comb begin
    beat_index = '0;
    beat_length = '0;
    beat_master = 1'b0;
    beat_id = '0;
    for (int e = 0; e < 64; e++) begin
      beat_index |= entry_received[e] & {5{beat_select[e]}};
      beat_length |= entry_length[e] & {8{beat_select[e]}};
      beat_master |= entry_master[e] & beat_select[e];
      beat_id |= entry_id[e] & {4{beat_select[e]}};
    end
  end

  assign bypass_ready = |(bypass_ok & beat_select);

  // launch: candidate, else standby, else bypass
  logic launch_cand;
  logic launch_standby;
  logic launch_bypass;
  logic launch_now;
  logic [5:0] launch_index;
  logic [7:0] launch_beat;
  logic [7:0] launch_length;
  logic launch_master;
  logic [3:0] launch_id;
  logic launch_synthetic;

  assign launch_cand = !cancel && cand_ready;
  assign launch_standby = !cancel && !cand_ready && standby_ready && !standby_chained;
  assign launch_bypass = !cancel && !cand_ready && !(standby_ready && !standby_chained) && bypass_ready;
  assign launch_now = launch_cand || launch_standby || launch_bypass;

  always_comb begin
    if (launch_cand) begin
      launch_index = cand_entry;
      launch_beat = cand_sent;
      launch_length = cand_length;
      launch_master = cand_master;
      launch_id = cand_id;
      launch_synthetic = cand_synthetic;
    end else if (launch_standby) begin
      launch_index = standby_entry;
      launch_beat = standby_sent;
      launch_length = standby_length;
      launch_master = standby_master;
      launch_id = standby_id;
      launch_synthetic = standby_synthetic;
    end else begin
      launch_index = beat_entry;
      launch_beat = {3'd0, beat_index};
      launch_length = beat_length;
      launch_master = beat_master;
      launch_id = beat_id;
      launch_synthetic = 1'b0;
    end
  end

  logic launch_final;

  assign launch_final = launch_beat == launch_length;
  assign release_read = launch_now && !launch_synthetic;
  assign release_row = {launch_index, launch_beat[3:0]};

  // dropping the current candidate drops a successor waiting behind it
  // a candidate or standby loaded in a fence event cycle of its master is dropped as well, because
  // its copy of the synthetic bit is taken before the tracker sets it. The pick finds it again.
  logic cand_dropped;
  logic fence_cand;
  logic fence_standby;

  assign fence_cand = fence_event[cand_master];
  assign fence_standby = fence_event[standby_master];
  assign cand_dropped = (cancel && cancel_stream == {cand_master, cand_id}) || fence_cand ||
                        ((launch_standby || launch_bypass) && cand_valid);

  // standby fill from the pick, else from the candidate's successor
  logic [5:0] successor;
  logic successor_usable;
  logic [5:0] fill_entry;
  logic fill_from_pick;
  logic fill_from_successor;
  logic standby_replaceable;
  logic [4:0] fill_received;
  logic fill_issued;

  // The candidate's successor is looked up one cycle ahead and used only while the candidate
  // it belongs to is unchanged.
  logic successor_valid;
  logic [5:0] successor_owner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      successor       <= '0;
      successor_valid <= 1'b0;
      successor_owner <= '0;
    end else begin
      successor       <= entry_successor[cand_entry];
      successor_valid <= cand_valid && entry_successor_valid[cand_entry];
      successor_owner <= cand_entry;
    end
  end

  assign successor_usable = cand_valid && successor_valid && successor_owner == cand_entry &&
                            !(standby_valid && standby_entry == successor);
  assign standby_replaceable = !standby_valid || launch_standby || standby_chained || !standby_ready;
  // a pick that meanwhile became the candidate or the standby is not loaded twice
  logic pick_held;

  assign pick_held = (cand_valid && pick_entry == cand_entry) || (standby_valid && pick_entry == standby_entry) ||
                     (launch_bypass && pick_entry == beat_entry);
  assign fill_from_pick = pick_valid && standby_replaceable && !cancel && !pick_held &&
                          !entry_reissue_pending[pick_entry];
  assign fill_from_successor = !pick_valid && !standby_valid && successor_usable && !cand_dropped;
  assign fill_entry = pick_valid ? pick_entry : successor;
  assign fill_received = entry_received[fill_entry] + 5'(beat_valid && beat_entry == fill_entry);
  assign fill_issued = entry_issued[fill_entry] && !(beat_valid && beat_entry == fill_entry && beat_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid     <= 1'b0;
      cand_entry     <= '0;
      cand_sent      <= '0;
      cand_received  <= '0;
      cand_length    <= '0;
      cand_master    <= 1'b0;
      cand_id        <= '0;
      cand_synthetic <= 1'b0;
      cand_issued    <= 1'b0;
    end else if (launch_standby) begin
      cand_valid     <= !launch_final && !fence_event[standby_master];
      cand_entry     <= standby_entry;
      cand_sent      <= launch_beat + 8'd1;
      cand_received  <= standby_received + 5'(standby_hit);
      cand_length    <= standby_length;
      cand_master    <= standby_master;
      cand_id        <= standby_id;
      cand_synthetic <= standby_synthetic;
      cand_issued    <= standby_issued && !(standby_hit && beat_last);
    end else if (launch_bypass) begin
      cand_valid     <= !launch_final && !fence_event[beat_master];
      cand_entry     <= beat_entry;
      cand_sent      <= launch_beat + 8'd1;
      cand_received  <= beat_index + 5'd1;
      cand_length    <= launch_length;
      cand_master    <= launch_master;
      cand_id        <= launch_id;
      cand_synthetic <= 1'b0;
      cand_issued    <= !beat_last;
    end else begin
      if (launch_cand) begin
        cand_sent <= launch_beat + 8'd1;
        if (launch_final) begin
          cand_valid <= 1'b0;
        end
      end
      if (cand_dropped) begin
        cand_valid <= 1'b0;
      end
      cand_received <= cand_received + 5'(cand_hit);
      if (cand_hit && beat_last) begin
        cand_issued <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      standby_valid     <= 1'b0;
      standby_chained   <= 1'b0;
      standby_entry     <= '0;
      standby_sent      <= '0;
      standby_received  <= '0;
      standby_length    <= '0;
      standby_master    <= 1'b0;
      standby_id        <= '0;
      standby_synthetic <= 1'b0;
      standby_issued    <= 1'b0;
    end else if (fill_from_pick || fill_from_successor) begin
      standby_valid     <= !fence_event[entry_master[fill_entry]];
      standby_chained   <= fill_from_successor && !(launch_cand && launch_final);
      standby_entry     <= fill_entry;
      standby_sent      <= entry_sent[fill_entry];
      standby_received  <= fill_received;
      standby_length    <= entry_length[fill_entry];
      standby_master    <= entry_master[fill_entry];
      standby_id        <= entry_id[fill_entry];
      standby_synthetic <= entry_synthetic[fill_entry];
      standby_issued    <= fill_issued;
    end else begin
      standby_received <= standby_received + 5'(standby_hit);
      if (standby_hit && beat_last) begin
        standby_issued <= 1'b0;
      end
      if (launch_cand && launch_final) begin
        standby_chained <= 1'b0;
      end
      if (launch_standby || (cancel && cancel_stream == {standby_master, standby_id}) || fence_standby ||
          (standby_chained && cand_dropped) || (read_retire_valid && read_retire_entry == standby_entry)) begin
        standby_valid <= 1'b0;
      end
    end
  end

  // round-robin pick of the next head entry with a beat to release, made ahead on registered state
  logic [63:0] eligible;
  logic [5:0] pointer;
  logic next_valid;
  logic [5:0] next_entry;

  for (genvar e = 0; e < 64; e++) begin : g_eligible
    logic has_beat;
    assign has_beat = entry_synthetic[e] ? (!entry_issued[e] || entry_sent[e] != entry_length[e])
                                         : {3'd0, entry_received[e]} > entry_sent[e];
    assign eligible[e] = entry_valid[e] && !entry_write[e] && entry_head[e] && !entry_reissue_pending[e] &&
                         !entry_queued[e] && !entry_all_sent[e] && has_beat && credit_ok[entry_master[e]];
  end

  // The staged pick returns the choice over the vector of the previous cycle. Entries held now,
  // and beats still in the address, read and decode stages, are left out of the vector.
  logic [63:0] read_select;
  logic [63:0] decode_select;
  logic [63:0] pickable;

  tou_decode u_read_decode (
    .enable (s3_valid),
    .index  (s3_entry),
    .select (read_select)
  );

  tou_decode u_decode_decode (
    .enable (s4_valid),
    .index  (s4_entry),
    .select (decode_select)
  );

  assign pickable = eligible & ~cand_select & ~standby_select & ~pick_select & ~address_select & ~read_select &
                    ~decode_select;

  logic [63:0] above_pointer;
  logic above_valid;
  logic [5:0] above_entry;
  logic any_valid;
  logic [5:0] any_entry;

  assign above_pointer[0] = 1'b0;

  for (genvar e = 1; e < 64; e++) begin : g_above
    assign above_pointer[e] = 6'(e) > pointer;
  end

  tou_pick_staged #(
    .WIDTH (64)
  ) u_pick_above (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (pickable & above_pointer),
    .found   (above_valid),
    .index   (above_entry)
  );

  tou_pick_staged #(
    .WIDTH (64)
  ) u_pick_any (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (pickable),
    .found   (any_valid),
    .index   (any_entry)
  );

  assign next_valid = any_valid;
  assign next_entry = above_valid ? above_entry : any_entry;

  logic pick_retires;

  assign pick_retires = read_retire_valid && read_retire_entry == pick_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_entry <= '0;
      pointer    <= '0;
    end else if (!pick_valid || fill_from_pick || cancel || (|fence_event) || pick_retires || pick_held ||
                 entry_reissue_pending[pick_entry]) begin
      pick_valid <= next_valid && !cancel && !(|fence_event);
      pick_entry <= next_entry;
      if (next_valid) begin
        pointer <= next_entry;
      end
    end
  end

  // pipe: address, read, decode, result
  assign s2_killed = cancel && cancel_stream == {s2_master, s2_id};
  assign s3_killed = cancel && cancel_stream == {s3_master, s3_id};
  assign s4_killed = cancel && cancel_stream == {s4_master, s4_id};

  // the tracker counts a launched beat one cycle later, from the address stage
  assign launch_valid = s2_valid && !s2_killed;
  assign launch_entry = s2_entry;
  assign launch_sent = s2_beat + 8'd1;
  assign launch_last = s2_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid     <= 1'b0;
      s2_entry     <= '0;
      s2_beat      <= '0;
      s2_master    <= 1'b0;
      s2_id        <= '0;
      s2_last      <= 1'b0;
      s2_synthetic <= 1'b0;
      s3_valid     <= 1'b0;
      s3_entry     <= '0;
      s3_beat      <= '0;
      s3_master    <= 1'b0;
      s3_id        <= '0;
      s3_last      <= 1'b0;
      s3_synthetic <= 1'b0;
      s4_valid     <= 1'b0;
      s4_entry     <= '0;
      s4_beat      <= '0;
      s4_master    <= 1'b0;
      s4_id        <= '0;
      s4_last      <= 1'b0;
      s4_synthetic <= 1'b0;
      s4_device    <= 1'b0;
      s4_reissues  <= '0;
      s4_resp      <= '0;
      s4_fenced    <= 1'b0;
    end else begin
      s2_valid     <= launch_now;
      s2_entry     <= launch_index;
      s2_beat      <= launch_beat;
      s2_master    <= launch_master;
      s2_id        <= launch_id;
      s2_last      <= launch_final;
      s2_synthetic <= launch_synthetic;
      s3_valid     <= s2_valid && !s2_killed;
      s3_entry     <= s2_entry;
      s3_beat      <= s2_beat[3:0];
      s3_master    <= s2_master;
      s3_id        <= s2_id;
      s3_last      <= s2_last;
      s3_synthetic <= s2_synthetic;
      s4_valid     <= s3_valid && !s3_killed;
      s4_entry     <= s3_entry;
      s4_beat      <= s3_beat;
      s4_master    <= s3_master;
      s4_id        <= s3_id;
      s4_last      <= s3_last;
      s4_synthetic <= s3_synthetic;
      s4_device    <= entry_device[s3_entry];
      s4_reissues  <= entry_reissues[s3_entry];
      s4_resp      <= entry_resp[s3_entry];
      s4_fenced    <= entry_synthetic[s3_entry] || fence_event[s3_master];
    end
  end

  // The decoded beat is registered before the release decision, so that the syndrome never
  // reaches the rewind and the tracker in the cycle it is formed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid     <= 1'b0;
      s5_entry     <= '0;
      s5_beat      <= '0;
      s5_master    <= 1'b0;
      s5_id        <= '0;
      s5_last      <= 1'b0;
      s5_synthetic <= 1'b0;
      s5_retry     <= 1'b0;
      s5_resp      <= '0;
      s5_data      <= '0;
      s5_poison    <= 1'b0;
      s5_single    <= 1'b0;
      s5_double    <= 1'b0;
    end else begin
      s5_valid     <= s4_valid && !s4_killed;
      s5_entry     <= s4_entry;
      s5_beat      <= s4_beat;
      s5_master    <= s4_master;
      s5_id        <= s4_id;
      s5_last      <= s4_last;
      s5_synthetic <= s4_synthetic;
      // Device reads, beats past two reissues and fenced entries take SLVERR at once. A fence event
      // is taken from the read stage on, because the entry's synthetic bit is sampled there and a
      // reissue requested after the fence would never start.
      s5_retry     <= !s4_synthetic && !s4_device && s4_reissues != 2'd2 && !s4_fenced && !fence_event[s4_master];
      s5_resp      <= s4_resp;
      s5_data      <= result_data;
      s5_poison    <= result_poison;
      s5_single    <= result_single;
      s5_double    <= result_double;
    end
  end

  // release decision
  logic s5_read;
  logic s5_failed;
  logic commit;
  logic [31:0] commit_data;
  logic [1:0] commit_resp;

  assign s5_read = s5_valid && !s5_synthetic;
  assign s5_failed = s5_read && s5_double;
  assign cancel = s5_valid && s5_retry && s5_double;
  assign cancel_stream = {s5_master, s5_id};
  assign commit = s5_valid && !cancel;

  always_comb begin
    if (s5_synthetic || s5_failed) begin
      commit_data = '0;
      commit_resp = tou_pkg::RESP_SLVERR;
    end else begin
      commit_data = s5_data;
      commit_resp = s5_poison ? s5_resp : tou_pkg::RESP_OKAY;
    end
  end

  assign rob_corrected = s5_read && s5_single;
  assign rob_uncorrectable = s5_failed;

  assign rewind_valid = cancel;
  assign rewind_entry = s5_entry;
  assign rewind_beat = s5_beat;
  assign reissue_request_valid = cancel;
  assign reissue_request_entry = s5_entry;

  always_comb begin
    restart_mask = '0;
    if (cancel) begin
      if (s4_valid && s4_killed) begin
        restart_mask[s4_entry] = 1'b1;
      end
      if (s3_valid && s3_killed) begin
        restart_mask[s3_entry] = 1'b1;
      end
      if (s2_valid && s2_killed) begin
        restart_mask[s2_entry] = 1'b1;
      end
      restart_mask[s5_entry] = 1'b0;
    end
  end

  assign error_valid = s5_failed;
  assign error_cause = cancel ? tou_pkg::CAUSE_REISSUE : tou_pkg::CAUSE_RELEASE_ERROR;
  assign error_entry = s5_entry;
  assign error_beat = s5_beat;
  assign error_master = s5_master;
  assign error_id = s5_id;

  // the entry retires once its last beat has left decode correctable, or as SLVERR
  assign read_retire_valid = commit && s5_last;
  assign read_retire_entry = s5_entry;
  assign read_retire_stream = {s5_master, s5_id};

  for (genvar m = 0; m < 2; m++) begin : g_master
    tou_output_queue #(
      .WIDTH (39),
      .DEPTH (OUTPUT_DEPTH)
    ) u_output (
      .clk       (clk),
      .rst_n     (rst_n),
      .flush     (1'b0),
      .push      (commit && s5_master == 1'(m)),
      .push_data ({s5_id, commit_data, commit_resp, s5_last}),
      .free      (queue_free[m]),
      .out_valid (r_valid[m]),
      .out_data  ({r_id[m], r_data[m], r_resp[m], r_last[m]}),
      .out_ready (r_ready[m])
    );

    // A launch adds at most one beat to the pipe, so room for two more a cycle ahead is room
    // for one now.
    assign in_flight[m] = 3'(s2_valid && s2_master == 1'(m)) + 3'(s3_valid && s3_master == 1'(m)) +
                          3'(s4_valid && s4_master == 1'(m)) + 3'(s5_valid && s5_master == 1'(m));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_ok[m] <= 1'b0;
      end else begin
        credit_ok[m] <= queue_free[m] >= CREDIT_BITS'(in_flight[m]) + CREDIT_BITS'(2);
      end
    end
  end

endmodule
