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
  input  logic [1:0][2:0] drain_free,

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
  output logic alloc_wdone,
  output logic [7:0] alloc_length,
  output logic [5:0] alloc_block,
  output logic alloc_spans,

  // second stage: link, queues, header
  output logic link_valid,
  output logic [5:0] link_entry,
  output logic [5:0] link_stream,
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
      valid[2*master+1]   = aw_valid[master];
      id[2*master+1]      = aw_id[master];
      addr[2*master+1]    = aw_addr[master];
      len[2*master+1]     = aw_len[master];
      size[2*master+1]    = aw_size[master];
      burst[2*master+1]   = aw_burst[master];
      cache[2*master+1]   = aw_cache[master];
      prot[2*master+1]    = aw_prot[master];
      qos[2*master+1]     = aw_qos[master];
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

  assign entries_in_use = 7'(DEPTH) - iso_free - general_free;

  // request checks
  logic general_read_ok;
  logic general_write_ok;
  logic [3:0] iso;
  logic [3:0] check_error;
  logic [3:0] synthetic;
  logic [3:0] request_fenced;
  logic [3:0] can_allocate;
  logic [3:0] entry_available;

  assign general_read_ok = general_pick_valid && general_free >= 7'd1;
  assign general_write_ok = general_pick_valid && general_free >= 7'd3;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic write;
      logic master;
      logic entry_ok;
      logic queue_ok;
      logic descriptor_ok;
      logic [2:0] queue_pending;
      logic [6:0] descriptor_pending;
      logic [2:0] drain_pending;
      write = r[0];
      master = r[1];
      iso[r] = qos[r] >= iso_threshold;
      check_error[r] = len[r] > 8'd15 || size[r] > 3'd2;
      request_fenced[r] = fenced[master];
      synthetic[r] = check_error[r] || request_fenced[r];
      entry_ok = write ? (general_write_ok || (iso[r] && iso_pick_valid))
                       : (general_read_ok || (iso[r] && iso_pick_valid));
      entry_available[r] = entry_ok;
      if (write) begin
        queue_pending = {2'd0, second_valid && second_write && !second_synthetic && second_master == master};
        queue_ok = synthetic[r] || write_queue_free[master] > queue_pending;
        descriptor_pending = {6'd0, second_valid && second_write && !second_fenced && second_master == master};
        // a rejected write also needs room for its entry among the drains
        drain_pending = {2'd0, second_valid && second_write && !second_fenced && second_check_error &&
                        second_master == master};
        descriptor_ok = request_fenced[r] ||
                        (descriptor_free[master] > descriptor_pending &&
                         (!check_error[r] || drain_free[master] > drain_pending));
      end else begin
        queue_pending = {2'd0, second_valid && !second_write && !second_synthetic && second_iso == iso[r]};
        queue_ok = synthetic[r] || read_queue_free[iso[r]] > queue_pending;
        descriptor_ok = 1'b1;
      end
      can_allocate[r] = init_done && entry_ok && queue_ok && descriptor_ok;
    end
  end

  // round-robin grant over the four requesters
  logic [1:0] priority_pointer;
  logic [3:0] ready;
  logic [3:0] grant;
  logic granted;
  logic [1:0] winner;

  always_comb begin
    logic [3:0] contending;
    contending = valid & can_allocate;
    ready = '0;
    for (int r = 0; r < 4; r++) begin
      logic blocked;
      blocked = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (2'(other - int'(priority_pointer)) < 2'(r - int'(priority_pointer))) begin
          blocked = blocked | contending[other];
        end
      end
      ready[r] = can_allocate[r] && !blocked;
    end
    grant = valid & ready;
    granted = |grant;
    winner = '0;
    for (int r = 0; r < 4; r++) begin
      if (grant[r]) begin
        winner = 2'(r);
      end
    end
  end

  assign ar_ready = {ready[2], ready[0]};
  assign aw_ready = {ready[3], ready[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_pointer <= '0;
    end else if (granted) begin
      priority_pointer <= winner + 2'd1;
    end
  end

  // entry and tracker fields
  logic use_iso_entry;
  logic [6:0] blocks;

  assign use_iso_entry = iso[winner] && iso_pick_valid;
  assign blocks = tou_pkg::burst_blocks(addr[winner][11:0], len[winner][3:0], size[winner][1:0], burst[winner]);

  logic [5:0] grant_entry;

  assign grant_entry = use_iso_entry ? iso_pick : general_pick;

  assign take_iso = granted && use_iso_entry;
  assign take_general = granted && !use_iso_entry;

  // second stage
  logic [6:0] write_sequence;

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
      write_sequence     <= '0;
    end else begin
      second_valid <= granted;
      if (granted) begin
        second_write       <= winner[0];
        second_master      <= winner[1];
        second_synthetic   <= synthetic[winner];
        second_fenced      <= request_fenced[winner];
        second_check_error <= check_error[winner];
        second_iso         <= iso[winner];
        second_device      <= !cache[winner][1];
        second_entry       <= grant_entry;
        second_addr        <= addr[winner];
        request_id         <= id[winner];
        request_header     <= {qos[winner], prot[winner], cache[winner], burst[winner], size[winner], len[winner],
                               addr[winner]};
        link_block         <= blocks[6:1];
        link_spans         <= blocks[0];
      end
      if (granted && winner[0] && !synthetic[winner]) begin
        write_sequence <= write_sequence + 7'd1;
      end
    end
  end

  assign write_queue_sequence = write_sequence - 7'd1;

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
  assign alloc_wdone = !(second_write && second_check_error && !second_fenced);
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
  assign descriptor_push[0] = second_valid && second_write && !second_fenced && !second_master;
  assign descriptor_push[1] = second_valid && second_write && !second_fenced && second_master;
  assign descriptor_drain = second_check_error;

  // An isochronous read that has an entry but is still on its way to its queue holds back general
  // reads, so that the queue depth does not change the issue order of the classes.
  assign iso_read_coming = (second_valid && !second_write && second_iso && !second_synthetic) ||
                           (init_done && ar_valid[0] && iso[0] && !synthetic[0] && entry_available[0]) ||
                           (init_done && ar_valid[1] && iso[2] && !synthetic[2] && entry_available[2]);

  // protocol errors are logged with the request address
  assign protocol_error = second_valid && second_check_error;
  assign log_valid = protocol_error;
  assign log_info = {3'd0, 4'd0, second_entry, request_id, second_write, second_master, tou_pkg::CAUSE_PROTOCOL};
  assign log_address = second_addr;

endmodule
