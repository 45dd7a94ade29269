module tou_alloc #(
  parameter int DEPTH = 64
) (
  input  logic clk,
  input  logic rst_n,

  input  logic init_done,
  input  logic [3:0] iso_threshold,
  input  logic [1:0] fenced,

  // voted requests, index 0 control, 1 DMA
  input  logic [1:0] ar_valid,
  output logic [1:0] ar_ready,
  input  logic [1:0][3:0] ar_id,
  input  logic [1:0][31:0] ar_addr,
  input  logic [1:0][7:0] ar_len,
  input  logic [1:0][2:0] ar_size,
  input  logic [1:0][1:0] ar_burst,
  input  logic [1:0][3:0] ar_cache,
  input  logic [1:0][2:0] ar_prot,
  input  logic [1:0][3:0] ar_qos,
  input  logic [1:0] ar_fenced,
  input  logic [1:0] aw_valid,
  output logic [1:0] aw_ready,
  input  logic [1:0][3:0] aw_id,
  input  logic [1:0][31:0] aw_addr,
  input  logic [1:0][7:0] aw_len,
  input  logic [1:0][2:0] aw_size,
  input  logic [1:0][1:0] aw_burst,
  input  logic [1:0][3:0] aw_cache,
  input  logic [1:0][2:0] aw_prot,
  input  logic [1:0][3:0] aw_qos,
  input  logic [1:0] aw_fenced,

  // retires
  input  logic read_retire_valid,
  input  logic [5:0] read_retire_entry,
  input  logic write_retire_valid,
  input  logic [5:0] write_retire_entry,
  output logic [6:0] entries_in_use,

  // queue space, registered by their owners
  input  logic [1:0][2:0] read_queue_free,
  input  logic [1:0][2:0] write_queue_free,
  input  logic [1:0][6:0] descriptor_free,

  // tracker entry
  output logic alloc_valid,
  output logic [5:0] alloc_entry,
  output logic alloc_write,
  output logic alloc_master,
  output logic alloc_iso,
  output logic [3:0] alloc_id,
  output logic alloc_device,
  output logic alloc_synthetic,
  output logic alloc_queued,
  output logic [7:0] alloc_length,
  output logic [5:0] alloc_block,
  output logic alloc_spans,

  // stream tails looked up for every requester
  output logic [3:0][3:0] lookup_id,
  input  logic [3:0][5:0] lookup_tail,
  input  logic [3:0] lookup_busy,

  // second stage: link, queues, header
  output logic link_valid,
  output logic [5:0] link_entry,
  output logic [5:0] link_stream,
  output logic [5:0] link_tail,
  output logic link_busy,
  output logic [5:0] link_block,
  output logic link_spans,
  input  logic link_overlap,
  output logic iso_read_coming,
  output logic [1:0] read_queue_push,
  output logic read_queue_ordered,
  output logic [1:0] write_queue_push,
  output logic write_queue_iso,
  output logic [6:0] write_queue_sequence,
  output logic [1:0] descriptor_push,
  output logic descriptor_drain,
  output logic descriptor_fenced,
  output logic [3:0] request_id,
  output logic [55:0] request_header,

  // protocol errors
  output logic protocol_error,
  output logic log_valid,
  output logic [22:0] log_info,
  output logic [31:0] log_address
);

  // requesters: 0 control read, 1 control write, 2 DMA read, 3 DMA write
  logic [3:0] valid;
  logic [3:0][3:0] id;
  logic [3:0][31:0] addr;
  logic [3:0][7:0] len;
  logic [3:0][2:0] size;
  logic [3:0][1:0] burst;
  logic [3:0][3:0] cache;
  logic [3:0][2:0] prot;
  logic [3:0][3:0] qos;
  logic [3:0] marked;

  always_comb begin
    for (int master = 0; master < 2; master++) begin
      valid[2*master]     = ar_valid[master];
      id[2*master]        = ar_id[master];
      addr[2*master]      = ar_addr[master];
      len[2*master]       = ar_len[master];
      size[2*master]      = ar_size[master];
      burst[2*master]     = ar_burst[master];
      cache[2*master]     = ar_cache[master];
      prot[2*master]      = ar_prot[master];
      qos[2*master]       = ar_qos[master];
      marked[2*master]    = ar_fenced[master];
      valid[2*master+1]   = aw_valid[master];
      id[2*master+1]      = aw_id[master];
      addr[2*master+1]    = aw_addr[master];
      len[2*master+1]     = aw_len[master];
      size[2*master+1]    = aw_size[master];
      burst[2*master+1]   = aw_burst[master];
      cache[2*master+1]   = aw_cache[master];
      prot[2*master+1]    = aw_prot[master];
      qos[2*master+1]     = aw_qos[master];
      marked[2*master+1]  = aw_fenced[master];
    end
  end

  // second stage registers
  logic second_valid;
  logic second_write;
  logic second_master;
  logic second_synthetic;
  logic second_fenced;
  logic second_iso;
  logic second_check_error;
  logic second_device;
  logic [5:0] second_entry;
  logic [31:0] second_addr;

  // free entries of each pool, given back at retire
  logic iso_pick_valid;
  logic [5:0] iso_pick;
  logic general_pick_valid;
  logic [5:0] general_pick;
  logic [6:0] iso_free;
  logic [6:0] general_free;
  logic take_iso;
  logic take_general;
  logic [1:0] give_iso;
  logic [1:0] give_general;
  logic [1:0][5:0] give_entry;

  assign give_entry = {write_retire_entry, read_retire_entry};
  assign give_iso[0] = read_retire_valid && read_retire_entry < 6'(tou_pkg::ISO_ENTRIES);
  assign give_iso[1] = write_retire_valid && write_retire_entry < 6'(tou_pkg::ISO_ENTRIES);
  assign give_general[0] = read_retire_valid && read_retire_entry >= 6'(tou_pkg::ISO_ENTRIES);
  assign give_general[1] = write_retire_valid && write_retire_entry >= 6'(tou_pkg::ISO_ENTRIES);

  tou_free_list #(
    .FIRST (0),
    .COUNT (tou_pkg::ISO_ENTRIES)
  ) u_iso_free (
    .clk        (clk),
    .rst_n      (rst_n),
    .take       (take_iso),
    .give       (give_iso),
    .give_entry (give_entry),
    .head_valid (iso_pick_valid),
    .head       (iso_pick),
    .free       (iso_free)
  );

  tou_free_list #(
    .FIRST (tou_pkg::ISO_ENTRIES),
    .COUNT (DEPTH - tou_pkg::ISO_ENTRIES)
  ) u_general_free (
    .clk        (clk),
    .rst_n      (rst_n),
    .take       (take_general),
    .give       (give_general),
    .give_entry (give_entry),
    .head_valid (general_pick_valid),
    .head       (general_pick),
    .free       (general_free)
  );

  // status only, so one cycle late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries_in_use <= '0;
    end else begin
      entries_in_use <= 7'(DEPTH) - iso_free - general_free;
    end
  end

  // The class threshold is copied beside the allocator, so that the compare starts from a local flop.
  logic [3:0] threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else begin
      threshold <= iso_threshold;
    end
  end

  // The grant is decided one cycle ahead and held in a register, which is the voters' ready. A
  // request stays at the slice output until it is taken, so the request judged in the cycle before
  // is the one taken, unless its requester was granted in that cycle, which is therefore left out.
  // Entries and queue room are judged as they will be after the grant of the current cycle and the
  // push of the second stage; retires and queue pops of the current cycle are not counted, which
  // only delays a grant.
  logic [3:0] grant;
  logic granted;
  logic granted_iso;
  logic granted_check_error;
  logic granted_uses_iso;

  assign granted = |grant;
  assign granted_uses_iso = granted_iso && iso_pick_valid;
  assign take_iso = granted && granted_uses_iso;
  assign take_general = granted && !granted_uses_iso;

  logic general_left;
  logic iso_left;

  assign general_left = general_free > 7'(take_general);
  assign iso_left = iso_free > 7'(take_iso);

  // general entries held by writes, which stay two short of the pool so that reads always have two
  logic granted_general_write;
  logic [6:0] general_writes;
  logic write_below_limit;

  assign granted_general_write = take_general && (grant[1] || grant[3]);
  assign write_below_limit = general_writes + 7'(granted_general_write) < 7'(DEPTH - tou_pkg::ISO_ENTRIES - 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      general_writes <= '0;
    end else begin
      general_writes <= general_writes + 7'(granted_general_write) - 7'(give_general[1]);
    end
  end

  // Queue room after the pushes of the second stage and of the granted request. The pushes of the
  // second stage have their own flops, apart from those that fan out to the tracker.
  logic [1:0] read_room;
  logic [1:0] write_room;
  logic [1:0] descriptor_room;
  logic [1:0] granted_read;
  logic [1:0] granted_write;
  logic [1:0] granted_descriptor;
  logic [1:0] second_read;
  logic [1:0] second_write_queue;
  logic [1:0] second_descriptor;
  logic [1:0] next_read;
  logic [1:0] next_write_queue;
  logic next_fenced;

  for (genvar q = 0; q < 2; q++) begin : g_room
    assign granted_read[q] = (grant[0] || grant[2]) && !granted_check_error && granted_iso == 1'(q);
    assign granted_write[q] = grant[2*q+1] && !granted_check_error;
    assign granted_descriptor[q] = grant[2*q+1];
    assign next_read[q] = granted_read[q] && !next_fenced;
    assign next_write_queue[q] = granted_write[q] && !next_fenced;
    assign read_room[q] = read_queue_free[q] > 3'(second_read[q]) + 3'(granted_read[q]);
    assign write_room[q] = write_queue_free[q] > 3'(second_write_queue[q]) + 3'(granted_write[q]);
    assign descriptor_room[q] = descriptor_free[q] > 7'(second_descriptor[q]) + 7'(granted_descriptor[q]);
  end

  // request checks; a request is fenced when its slice entry was marked or its master is fenced in
  // the grant cycle. That is only known when it is taken, so a fenced request needs room like any other.
  logic [3:0] iso;
  logic [3:0] check_error;
  logic [3:0] synthetic;
  logic [3:0] request_fenced;
  logic [3:0] eligible;
  logic [3:0] wants_general;
  logic [3:0] entry_available;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic write;
      logic master;
      logic queue_ok;
      logic descriptor_ok;
      write = r[0];
      master = r[1];
      iso[r] = qos[r] >= threshold;
      check_error[r] = len[r] > 8'd15 || size[r] > 3'd2;
      request_fenced[r] = fenced[master] || marked[r];
      synthetic[r] = check_error[r] || request_fenced[r];
      entry_available[r] = general_left || (iso[r] && iso_left);
      if (write) begin
        queue_ok = check_error[r] || write_room[master];
        descriptor_ok = descriptor_room[master];
      end else begin
        queue_ok = check_error[r] || (iso[r] ? read_room[1] : read_room[0]);
        descriptor_ok = 1'b1;
      end
      eligible[r] = init_done && valid[r] && !grant[r] && queue_ok && descriptor_ok;
      wants_general[r] = eligible[r] && !(iso[r] && iso_left) && (!write || write_below_limit);
    end
  end

  // general entries go round-robin over the requesters that want one, by a pointer that only
  // general grants move, so a request waits for at most three general grants to others. A read held
  // back for a write cannot deadlock, because a write wants an entry only below its limit: when none
  // is free, at least three are then held by reads, which retire without waiting for write data.
  logic [1:0] general_pointer;
  logic [3:0] general_turn;
  logic [3:0] can_allocate;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic ahead;
      ahead = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (2'(other - int'(general_pointer)) < 2'(r - int'(general_pointer))) begin
          ahead = ahead | wants_general[other];
        end
      end
      general_turn[r] = wants_general[r] && !ahead;
      can_allocate[r] = eligible[r] && iso[r] && iso_left || general_turn[r] && general_left;
    end
  end

  // round-robin choice over the four requesters for the next cycle
  logic [1:0] priority_pointer;
  logic [3:0] next_grant;
  logic [1:0] next_winner;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic blocked;
      blocked = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (2'(other - int'(priority_pointer)) < 2'(r - int'(priority_pointer))) begin
          blocked = blocked | can_allocate[other];
        end
      end
      next_grant[r] = can_allocate[r] && !blocked;
    end
    next_winner = {next_grant[2] | next_grant[3], next_grant[1] | next_grant[3]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant               <= '0;
      granted_iso         <= 1'b0;
      granted_check_error <= 1'b0;
      priority_pointer    <= '0;
      general_pointer     <= '0;
    end else begin
      grant               <= next_grant;
      granted_iso         <= |(next_grant & iso);
      granted_check_error <= |(next_grant & check_error);
      if (|next_grant) begin
        priority_pointer <= next_winner + 2'd1;
      end
      if (|(next_grant & general_turn)) begin
        general_pointer <= next_winner + 2'd1;
      end
    end
  end

  // The voters' slices accept nothing until they have seen ready once, which a pulse at the end of
  // store initialisation gives while they are still empty.
  logic started;
  logic wake;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= init_done;
    end
  end

  assign wake = init_done && !started;
  assign ar_ready = {grant[2] || wake, grant[0] || wake};
  assign aw_ready = {grant[3] || wake, grant[1] || wake};

  // stream tails, and a link of the same stream in the second stage that the table does not show yet
  logic [3:0] same_stream;

  for (genvar r = 0; r < 4; r++) begin : g_lookup
    assign lookup_id[r] = id[r];
    assign same_stream[r] = second_valid && second_write == 1'(r % 2) && second_master == 1'(r / 2) &&
                            request_id == id[r];
  end

  // The granted request is selected by AND-OR with the one-hot grant, and the second stage loads
  // every cycle.
  logic [5:0] grant_entry;
  logic [55:0] next_header;
  logic [3:0] next_id;
  logic [7:0] next_len;
  logic [2:0] next_size;
  logic [1:0] next_burst;
  logic [5:0] next_tail;
  logic next_busy;
  logic next_write;
  logic next_master;
  logic next_device;
  logic [6:0] next_blocks;

  always_comb begin
    next_header = '0;
    next_id = '0;
    next_len = '0;
    next_size = '0;
    next_burst = '0;
    next_tail = '0;
    next_busy = 1'b0;
    next_fenced = 1'b0;
    next_device = 1'b0;
    for (int r = 0; r < 4; r++) begin
      next_header |= {56{grant[r]}} & {qos[r], prot[r], cache[r], burst[r], size[r], len[r], addr[r]};
      next_id |= {4{grant[r]}} & id[r];
      next_len |= {8{grant[r]}} & len[r];
      next_size |= {3{grant[r]}} & size[r];
      next_burst |= {2{grant[r]}} & burst[r];
      next_tail |= {6{grant[r]}} & (same_stream[r] ? second_entry : lookup_tail[r]);
      next_busy |= grant[r] && (same_stream[r] || lookup_busy[r]);
      next_fenced |= grant[r] && request_fenced[r];
      next_device |= grant[r] && !cache[r][1];
    end
    next_write = grant[1] || grant[3];
    next_master = grant[2] || grant[3];
    next_blocks = tou_pkg::burst_blocks(next_header[11:0], next_len[3:0], next_size[1:0], next_burst);
    grant_entry = granted_uses_iso ? iso_pick : general_pick;
  end

  // second stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid       <= 1'b0;
      second_write       <= 1'b0;
      second_master      <= 1'b0;
      second_synthetic   <= 1'b0;
      second_fenced      <= 1'b0;
      second_check_error <= 1'b0;
      second_iso         <= 1'b0;
      second_device      <= 1'b0;
      second_entry       <= '0;
      second_addr        <= '0;
      request_id         <= '0;
      request_header     <= '0;
      link_block         <= '0;
      link_spans         <= 1'b0;
      link_tail          <= '0;
      link_busy          <= 1'b0;
      second_read        <= '0;
      second_write_queue <= '0;
      second_descriptor  <= '0;
    end else begin
      second_valid       <= granted;
      second_write       <= next_write;
      second_master      <= next_master;
      second_synthetic   <= granted_check_error || next_fenced;
      second_fenced      <= next_fenced;
      second_check_error <= granted_check_error;
      second_iso         <= granted_iso;
      second_device      <= next_device;
      second_entry       <= grant_entry;
      second_addr        <= next_header[31:0];
      request_id         <= next_id;
      request_header     <= next_header;
      link_block         <= next_blocks[6:1];
      link_spans         <= next_blocks[0];
      link_tail          <= next_tail;
      link_busy          <= next_busy;
      second_read        <= next_read;
      second_write_queue <= next_write_queue;
      second_descriptor  <= granted_descriptor;
    end
  end

  // sequence numbers of the writes that are issued, counted as they enter their queue
  logic [6:0] write_sequence;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_sequence <= '0;
    end else if (second_valid && second_write && !second_synthetic) begin
      write_sequence <= write_sequence + 7'd1;
    end
  end

  assign write_queue_sequence = write_sequence;

  // the tracker entry is written from the second stage
  assign alloc_valid = second_valid;
  assign alloc_entry = second_entry;
  assign alloc_write = second_write;
  assign alloc_master = second_master;
  assign alloc_iso = second_iso;
  assign alloc_id = request_id;
  assign alloc_device = second_device;
  assign alloc_synthetic = second_synthetic;
  assign alloc_queued = !second_synthetic;
  assign alloc_length = request_header[39:32];
  assign alloc_block = link_block;
  assign alloc_spans = link_spans;

  assign link_valid = second_valid;
  assign link_entry = second_entry;
  assign link_stream = {second_write, second_master, request_id};

  assign read_queue_push[0] = second_valid && !second_write && !second_synthetic && !second_iso;
  assign read_queue_push[1] = second_valid && !second_write && !second_synthetic && second_iso;
  assign read_queue_ordered = second_device || link_overlap;
  assign write_queue_push[0] = second_valid && second_write && !second_synthetic && !second_master;
  assign write_queue_push[1] = second_valid && second_write && !second_synthetic && second_master;
  assign write_queue_iso = second_iso;
  assign descriptor_push[0] = second_valid && second_write && !second_master;
  assign descriptor_push[1] = second_valid && second_write && second_master;
  assign descriptor_drain = second_check_error;
  assign descriptor_fenced = second_fenced;

  // An isochronous read that has an entry but is still on its way to its queue holds back general
  // reads, so that the queue depth does not change the issue order of the classes. The hold is
  // registered and so starts one cycle after the read reaches the allocator, which is no later
  // than the read could reach its queue, because the grant is decided a cycle ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iso_read_coming <= 1'b0;
    end else begin
      iso_read_coming <= (second_valid && !second_write && second_iso && !second_synthetic) ||
                         (granted && !next_write && granted_iso && !granted_check_error && !next_fenced) ||
                         (init_done && ar_valid[0] && iso[0] && !synthetic[0] && entry_available[0]) ||
                         (init_done && ar_valid[1] && iso[2] && !synthetic[2] && entry_available[2]);
    end
  end

  // protocol errors are logged with the request address
  assign protocol_error = second_valid && second_check_error;
  assign log_valid = protocol_error;
  assign log_info = {3'd0, 4'd0, second_entry, request_id, second_write, second_master, tou_pkg::CAUSE_PROTOCOL};
  assign log_address = second_addr;

endmodule
