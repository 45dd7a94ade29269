module tou_tracker #(
  parameter int DEPTH = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // allocation
  input  logic alloc_valid,
  input  logic [5:0] alloc_entry,
  input  logic alloc_write,
  input  logic alloc_master,
  input  logic alloc_iso,
  input  logic [3:0] alloc_id,
  input  logic alloc_device,
  input  logic alloc_synthetic,
  input  logic alloc_queued,
  input  logic [7:0] alloc_length,
  input  logic [5:0] alloc_block,
  input  logic alloc_spans,

  // stream tails of the four requesters at the allocator: 0 control read, 1 control write,
  // 2 DMA read, 3 DMA write
  input  logic [3:0][3:0] lookup_id,
  output logic [3:0][5:0] lookup_tail,
  output logic [3:0] lookup_busy,

  // link behind the stream tail and overlap check
  input  logic link_valid,
  input  logic [5:0] link_entry,
  input  logic [5:0] link_stream,
  input  logic [5:0] link_tail,
  input  logic link_busy,
  input  logic [5:0] link_block,
  input  logic link_spans,
  output logic link_overlap,

  // issue
  input  logic ar_issue_valid,
  input  logic [5:0] ar_issue_entry,
  input  logic ar_issue_sent,
  input  logic aw_issue_valid,
  input  logic [5:0] aw_issue_entry,
  input  logic aw_issue_sent,

  // read beats arriving, the entry decoded at acceptance
  input  logic [63:0] beat_select,
  input  logic beat_last,
  input  logic [1:0] beat_resp,

  // release
  input  logic launch_valid,
  input  logic [5:0] launch_entry,
  input  logic [7:0] launch_sent,
  input  logic launch_last,
  input  logic rewind_valid,
  input  logic [5:0] rewind_entry,
  input  logic [3:0] rewind_beat,
  input  logic [63:0] restart_mask,
  input  logic reissue_request_valid,
  input  logic [5:0] reissue_request_entry,
  input  logic read_retire_valid,
  input  logic [5:0] read_retire_entry,
  input  logic [4:0] read_retire_stream,

  // reissue
  input  logic [63:0] reissue_start_select,
  input  logic header_fail_valid,
  input  logic [5:0] header_fail_entry,

  // writes
  input  logic [1:0] wdone_valid,
  input  logic [1:0][5:0] wdone_entry,
  input  logic fenced_b_valid,
  input  logic [5:0] fenced_b_entry,
  input  logic write_retire_valid,
  input  logic [5:0] write_retire_entry,
  input  logic [4:0] write_retire_stream,

  // fence
  input  logic [1:0] fence_event,

  // entry state
  output logic [63:0] entry_valid,
  output logic [63:0] entry_write,
  output logic [63:0] entry_master,
  output logic [63:0] entry_iso,
  output logic [63:0][3:0] entry_id,
  output logic [63:0] entry_device,
  output logic [63:0] entry_synthetic,
  output logic [63:0][7:0] entry_length,
  output logic [63:0] entry_head,
  output logic [63:0][5:0] entry_successor,
  output logic [63:0] entry_successor_valid,
  output logic [63:0] entry_queued,
  output logic [63:0] entry_issued,
  output logic [63:0][4:0] entry_received,
  output logic [63:0][7:0] entry_sent,
  output logic [63:0] entry_all_sent,
  output logic [63:0][1:0] entry_reissues,
  output logic [63:0] entry_reissue_pending,
  output logic [63:0][1:0] entry_resp,
  output logic [63:0] entry_wdone,

  // stream table
  output logic [63:0][5:0] stream_head
);

  logic [63:0][5:0] stream_tail;
  logic [63:0] stream_busy;
  logic [63:0] head_set;
  logic [63:0] successor_set;

  // The allocator looks up the tail in its grant cycle, one stage ahead of the link. A tail that
  // retired since then is no longer valid, and one that retires now has no successor yet, so in
  // both cases the new entry becomes head.
  for (genvar r = 0; r < 4; r++) begin : g_lookup
    assign lookup_tail[r] = stream_tail[{1'(r % 2), 1'(r / 2), lookup_id[r]}];
    assign lookup_busy[r] = stream_busy[{1'(r % 2), 1'(r / 2), lookup_id[r]}];
  end

  logic read_retire_has_successor;
  logic write_retire_has_successor;
  logic link_tail_retires;
  logic link_becomes_head;

  assign read_retire_has_successor = entry_successor_valid[read_retire_entry];
  assign write_retire_has_successor = entry_successor_valid[write_retire_entry];
  assign link_tail_retires = (read_retire_valid && read_retire_entry == link_tail) ||
                             (write_retire_valid && write_retire_entry == link_tail);
  assign link_becomes_head = !link_busy || !entry_valid[link_tail] || link_tail_retires;

  logic [63:0] read_successor_select;
  logic [63:0] write_successor_select;
  logic [63:0] link_select;
  logic [63:0] link_tail_select;

  tou_decode u_read_successor_decode (
    .enable (read_retire_valid && read_retire_has_successor),
    .index  (entry_successor[read_retire_entry]),
    .select (read_successor_select)
  );

  tou_decode u_write_successor_decode (
    .enable (write_retire_valid && write_retire_has_successor),
    .index  (entry_successor[write_retire_entry]),
    .select (write_successor_select)
  );

  tou_decode u_link_decode (
    .enable (link_valid),
    .index  (link_entry),
    .select (link_select)
  );

  tou_decode u_link_tail_decode (
    .enable (link_valid && !link_becomes_head),
    .index  (link_tail),
    .select (link_tail_select)
  );

  assign head_set = read_successor_select | write_successor_select | (link_becomes_head ? link_select : 64'd0);
  assign successor_set = link_tail_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_head <= '0;
      stream_tail <= '0;
      stream_busy <= '0;
    end else begin
      if (read_retire_valid) begin
        if (read_retire_has_successor) begin
          stream_head[{1'b0, read_retire_stream}] <= entry_successor[read_retire_entry];
        end else begin
          stream_busy[{1'b0, read_retire_stream}] <= 1'b0;
        end
      end
      if (write_retire_valid) begin
        if (write_retire_has_successor) begin
          stream_head[{1'b1, write_retire_stream}] <= entry_successor[write_retire_entry];
        end else begin
          stream_busy[{1'b1, write_retire_stream}] <= 1'b0;
        end
      end
      if (link_valid) begin
        if (link_becomes_head) begin
          stream_head[link_stream] <= link_entry;
        end
        stream_tail[link_stream] <= link_entry;
        stream_busy[link_stream] <= 1'b1;
      end
    end
  end

  // overlap with earlier reads of the same stream
  logic [5:0] block_below;
  logic [5:0] block_above;
  logic [63:0] overlap_hit;

  assign block_below = link_block - 6'd1;
  assign block_above = link_block + 6'd1;

  // Issue decisions wait on the queue heads and the downstream ready, so they reach the entries
  // one cycle later. A response can arrive no earlier than two cycles after the issue.
  logic read_issue_valid;
  logic [5:0] read_issue_entry;
  logic read_issue_sent;
  logic write_issue_valid;
  logic [5:0] write_issue_entry;
  logic write_issue_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issue_valid  <= 1'b0;
      read_issue_entry  <= '0;
      read_issue_sent   <= 1'b0;
      write_issue_valid <= 1'b0;
      write_issue_entry <= '0;
      write_issue_sent  <= 1'b0;
    end else begin
      read_issue_valid  <= ar_issue_valid;
      read_issue_entry  <= ar_issue_entry;
      read_issue_sent   <= ar_issue_sent;
      write_issue_valid <= aw_issue_valid;
      write_issue_entry <= aw_issue_entry;
      write_issue_sent  <= aw_issue_sent;
    end
  end

  // event decoders
  logic [63:0] allocate_select;
  logic [63:0] read_retire_select;
  logic [63:0] write_retire_select;
  logic [63:0] read_issue_select;
  logic [63:0] write_issue_select;
  logic [63:0] launch_select;
  logic [63:0] rewind_select;
  logic [63:0] reissue_request_select;
  logic [63:0] header_fail_select;
  logic [1:0][63:0] wdone_select;
  logic [63:0] fenced_b_select;

  tou_decode u_allocate_decode (
    .enable (alloc_valid),
    .index  (alloc_entry),
    .select (allocate_select)
  );

  tou_decode u_read_retire_decode (
    .enable (read_retire_valid),
    .index  (read_retire_entry),
    .select (read_retire_select)
  );

  tou_decode u_write_retire_decode (
    .enable (write_retire_valid),
    .index  (write_retire_entry),
    .select (write_retire_select)
  );

  tou_decode u_read_issue_decode (
    .enable (read_issue_valid),
    .index  (read_issue_entry),
    .select (read_issue_select)
  );

  tou_decode u_write_issue_decode (
    .enable (write_issue_valid),
    .index  (write_issue_entry),
    .select (write_issue_select)
  );

  tou_decode u_launch_decode (
    .enable (launch_valid),
    .index  (launch_entry),
    .select (launch_select)
  );

  tou_decode u_rewind_decode (
    .enable (rewind_valid),
    .index  (rewind_entry),
    .select (rewind_select)
  );

  tou_decode u_reissue_request_decode (
    .enable (reissue_request_valid),
    .index  (reissue_request_entry),
    .select (reissue_request_select)
  );

  tou_decode u_header_fail_decode (
    .enable (header_fail_valid),
    .index  (header_fail_entry),
    .select (header_fail_select)
  );

  for (genvar m = 0; m < 2; m++) begin : g_wdone
    tou_decode u_wdone_decode (
      .enable (wdone_valid[m]),
      .index  (wdone_entry[m]),
      .select (wdone_select[m])
    );
  end

  tou_decode u_fenced_b_decode (
    .enable (fenced_b_valid),
    .index  (fenced_b_entry),
    .select (fenced_b_select)
  );

  // entries
  logic [63:0][5:0] entry_block;
  logic [63:0] entry_spans;

  for (genvar e = 0; e < 64; e++) begin : g_entry
    if (e < DEPTH) begin : g_used
      logic allocate;
      logic read_retire;
      logic write_retire;
      logic read_issue;
      logic write_issue;
      logic beat;
      logic launch;
      logic rewind;
      logic reissue_request;
      logic reissue_start;
      logic header_fail;
      logic fence;
      logic static_clk;

      assign allocate = allocate_select[e];
      assign read_retire = read_retire_select[e];
      assign write_retire = write_retire_select[e];
      assign read_issue = read_issue_select[e];
      assign write_issue = write_issue_select[e];
      assign beat = beat_select[e];
      assign launch = launch_select[e];
      assign rewind = rewind_select[e];
      assign reissue_request = reissue_request_select[e];
      assign reissue_start = reissue_start_select[e];
      assign header_fail = header_fail_select[e];
      assign fence = fence_event[entry_master[e]];

      // request fields, written only at allocation
      tou_clock_gate u_static_gate (
        .clk         (clk),
        .enable      (allocate),
        .test_enable (scan_en),
        .gated_clk   (static_clk)
      );

      logic static_write;
      logic static_master;
      logic static_iso;
      logic [3:0] static_id;
      logic static_device;
      logic [7:0] static_length;
      logic [5:0] static_block;
      logic static_spans;

      always_ff @(posedge static_clk or negedge rst_n) begin
        if (!rst_n) begin
          static_write  <= 1'b0;
          static_master <= 1'b0;
          static_iso    <= 1'b0;
          static_id     <= '0;
          static_device <= 1'b0;
          static_length <= '0;
          static_block  <= '0;
          static_spans  <= 1'b0;
        end else begin
          static_write  <= alloc_write;
          static_master <= alloc_master;
          static_iso    <= alloc_iso;
          static_id     <= alloc_id;
          static_device <= alloc_device;
          static_length <= alloc_length;
          static_block  <= alloc_block;
          static_spans  <= alloc_spans;
        end
      end

      assign entry_write[e] = static_write;
      assign entry_master[e] = static_master;
      assign entry_iso[e] = static_iso;
      assign entry_id[e] = static_id;
      assign entry_device[e] = static_device;
      assign entry_length[e] = static_length;
      assign entry_block[e] = static_block;
      assign entry_spans[e] = static_spans;

      // life, order and downstream state
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_valid[e]           <= 1'b0;
          entry_head[e]            <= 1'b0;
          entry_successor[e]       <= '0;
          entry_successor_valid[e] <= 1'b0;
          entry_queued[e]          <= 1'b0;
          entry_issued[e]          <= 1'b0;
          entry_synthetic[e]       <= 1'b0;
          entry_wdone[e]           <= 1'b0;
        end else if (allocate) begin
          entry_valid[e]           <= 1'b1;
          entry_head[e]            <= head_set[e];
          entry_successor_valid[e] <= 1'b0;
          entry_queued[e]          <= alloc_queued;
          entry_issued[e]          <= 1'b0;
          entry_synthetic[e]       <= alloc_synthetic || fence_event[alloc_master];
          entry_wdone[e]           <= 1'b0;
        end else begin
          if (read_retire || write_retire) begin
            entry_valid[e] <= 1'b0;
            entry_head[e]  <= 1'b0;
          end else if (head_set[e]) begin
            entry_head[e] <= 1'b1;
          end
          if (successor_set[e]) begin
            entry_successor[e]       <= link_entry;
            entry_successor_valid[e] <= 1'b1;
          end
          if (read_issue || write_issue) begin
            entry_queued[e] <= 1'b0;
          end
          if ((read_issue && read_issue_sent) || (write_issue && write_issue_sent) || reissue_start) begin
            entry_issued[e] <= 1'b1;
          end else if ((beat && beat_last) || header_fail || write_retire || fenced_b_select[e]) begin
            entry_issued[e] <= 1'b0;
          end
          if (fence || header_fail) begin
            entry_synthetic[e] <= 1'b1;
          end
          if (wdone_select[0][e] || wdone_select[1][e]) begin
            entry_wdone[e] <= 1'b1;
          end
        end
      end

      // read progress
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_received[e]        <= '0;
          entry_sent[e]            <= '0;
          entry_all_sent[e]        <= 1'b0;
          entry_reissues[e]        <= '0;
          entry_reissue_pending[e] <= 1'b0;
          entry_resp[e]            <= '0;
        end else if (allocate) begin
          entry_received[e]        <= '0;
          entry_sent[e]            <= '0;
          entry_all_sent[e]        <= 1'b0;
          entry_reissues[e]        <= '0;
          entry_reissue_pending[e] <= 1'b0;
          entry_resp[e]            <= '0;
        end else begin
          if (read_issue || reissue_start) begin
            entry_received[e] <= '0;
          end else if (beat) begin
            entry_received[e] <= entry_received[e] + 5'd1;
          end
          if (rewind) begin
            entry_sent[e]     <= {4'd0, rewind_beat};
            entry_all_sent[e] <= 1'b0;
          end else if (restart_mask[e]) begin
            entry_sent[e]     <= '0;
            entry_all_sent[e] <= 1'b0;
          end else if (launch) begin
            entry_sent[e]     <= launch_sent;
            entry_all_sent[e] <= launch_last;
          end
          if (reissue_start) begin
            entry_reissues[e] <= entry_reissues[e] + 2'd1;
          end
          // a fenced entry is released SLVERR, also when its beat failed in the cycle of the fence
          if (fence) begin
            entry_reissue_pending[e] <= 1'b0;
          end else if (reissue_request) begin
            entry_reissue_pending[e] <= 1'b1;
          end else if (reissue_start) begin
            entry_reissue_pending[e] <= 1'b0;
          end
          if (beat && beat_resp[1] && entry_resp[e] == tou_pkg::RESP_OKAY) begin
            entry_resp[e] <= beat_resp;
          end
        end
      end

      assign overlap_hit[e] = entry_valid[e] && !entry_write[e] && !link_select[e] &&
                              {entry_master[e], entry_id[e]} == link_stream[4:0] &&
                              (entry_block[e] == link_block || (entry_spans[e] && entry_block[e] == block_below) ||
                               (link_spans && entry_block[e] == block_above));
    end else begin : g_unused
      assign entry_valid[e] = 1'b0;
      assign entry_write[e] = 1'b0;
      assign entry_master[e] = 1'b0;
      assign entry_iso[e] = 1'b0;
      assign entry_id[e] = '0;
      assign entry_device[e] = 1'b0;
      assign entry_synthetic[e] = 1'b0;
      assign entry_length[e] = '0;
      assign entry_head[e] = 1'b0;
      assign entry_successor[e] = '0;
      assign entry_successor_valid[e] = 1'b0;
      assign entry_queued[e] = 1'b0;
      assign entry_issued[e] = 1'b0;
      assign entry_received[e] = '0;
      assign entry_sent[e] = '0;
      assign entry_all_sent[e] = 1'b0;
      assign entry_reissues[e] = '0;
      assign entry_reissue_pending[e] = 1'b0;
      assign entry_resp[e] = '0;
      assign entry_wdone[e] = 1'b0;
      assign entry_block[e] = '0;
      assign entry_spans[e] = 1'b0;
      assign overlap_hit[e] = 1'b0;
    end
  end

  assign link_overlap = |overlap_hit;

endmodule
