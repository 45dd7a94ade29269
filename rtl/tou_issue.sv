module tou_issue #(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] fence_event,

  // new requests from allocation, read queues by class (1 isochronous)
  input  logic [1:0] read_queue_push,
  input  logic read_queue_ordered,
  input  logic [1:0] write_queue_push,
  input  logic write_queue_iso,
  input  logic [6:0] write_queue_sequence,
  input  logic [5:0] request_entry,
  input  logic request_master,
  input  logic [3:0] request_id,
  input  logic [55:0] request_header,
  output logic [1:0][2:0] read_queue_free,
  output logic [1:0][2:0] write_queue_free,
  input  logic iso_read_coming,

  // reissues
  input  logic reissue_valid,
  input  logic [5:0] reissue_entry,
  input  logic reissue_iso,
  input  logic [55:0] reissue_header,
  output logic reissue_accept,
  output logic reissue_sent,

  // tracker
  input  logic [63:0] entry_head,
  output logic ar_issue_valid,
  output logic [5:0] ar_issue_entry,
  output logic ar_issue_sent,
  output logic aw_issue_valid,
  output logic [5:0] aw_issue_entry,
  output logic aw_issue_sent,

  // write order for the W path
  input  logic [6:0] order_free,
  input  logic [1:0] generating,
  output logic [1:0] aw_waiting,
  output logic order_push,
  output logic order_master,
  output logic [3:0] order_length,

  // downstream requests
  output logic [5:0] mem_arid,
  output logic [31:0] mem_araddr,
  output logic [7:0] mem_arlen,
  output logic [2:0] mem_arsize,
  output logic [1:0] mem_arburst,
  output logic mem_arlock,
  output logic [3:0] mem_arcache,
  output logic [2:0] mem_arprot,
  output logic [3:0] mem_arqos,
  output logic mem_arvalid,
  input  logic mem_arready,
  output logic [5:0] mem_awid,
  output logic [31:0] mem_awaddr,
  output logic [7:0] mem_awlen,
  output logic [2:0] mem_awsize,
  output logic [1:0] mem_awburst,
  output logic mem_awlock,
  output logic [3:0] mem_awcache,
  output logic [2:0] mem_awprot,
  output logic [3:0] mem_awqos,
  output logic mem_awvalid,
  input  logic mem_awready
);

  // The issue queues are short FIFOs whose slots carry their own state, so that the heads are
  // judged from flops. A slot is marked when its master is fenced, which is the only way a queued
  // entry becomes synthetic, and a read slot keeps a copy of its entry's head bit, one cycle old.
  // The copy only delays an ordered read, because a queued entry never loses the head.
  localparam int POINTER_BITS = tou_pkg::index_bits(QUEUE_DEPTH);
  localparam int FREE_BITS = tou_pkg::index_bits(QUEUE_DEPTH + 1);

  function automatic logic [POINTER_BITS-1:0] next(logic [POINTER_BITS-1:0] pointer);
    return pointer == POINTER_BITS'(QUEUE_DEPTH - 1) ? '0 : POINTER_BITS'(pointer + 1'b1);
  endfunction

  logic [1:0] read_pop;
  logic [1:0] read_valid;
  logic [1:0] read_fenced;
  logic [1:0] read_is_head;
  logic [1:0][5:0] read_entry;
  logic [1:0] read_ordered;
  logic [1:0][55:0] read_header;
  logic [1:0] write_pop;
  logic [1:0] write_valid;
  logic [1:0] write_fenced;
  logic [1:0][5:0] write_entry;
  logic [1:0][3:0] write_id;
  logic [1:0][6:0] write_sequence;
  logic [1:0][55:0] write_header;
  logic [1:0] holds_iso;

  // read queues by class
  for (genvar q = 0; q < 2; q++) begin : g_read_queue
    logic [QUEUE_DEPTH-1:0] slot_valid;
    logic [QUEUE_DEPTH-1:0] slot_fenced;
    logic [QUEUE_DEPTH-1:0] slot_is_head;
    logic [QUEUE_DEPTH-1:0] slot_master;
    logic [QUEUE_DEPTH-1:0] slot_ordered;
    logic [QUEUE_DEPTH-1:0][5:0] slot_entry;
    logic [QUEUE_DEPTH-1:0][55:0] slot_header;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [FREE_BITS-1:0] used;
    logic popped;

    assign popped = read_pop[q] && read_valid[q];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer  <= '0;
        write_pointer <= '0;
      end else begin
        if (popped) begin
          read_pointer <= next(read_pointer);
        end
        if (read_queue_push[q]) begin
          write_pointer <= next(write_pointer);
        end
      end
    end

    for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
      logic write;
      logic read;

      assign write = read_queue_push[q] && write_pointer == POINTER_BITS'(slot);
      assign read = popped && read_pointer == POINTER_BITS'(slot);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_valid[slot]   <= 1'b0;
          slot_fenced[slot]  <= 1'b0;
          slot_is_head[slot] <= 1'b0;
          slot_master[slot]  <= 1'b0;
          slot_ordered[slot] <= 1'b0;
          slot_entry[slot]   <= '0;
          slot_header[slot]  <= '0;
        end else if (write) begin
          slot_valid[slot]   <= 1'b1;
          slot_fenced[slot]  <= fence_event[request_master];
          slot_is_head[slot] <= 1'b0;
          slot_master[slot]  <= request_master;
          slot_ordered[slot] <= read_queue_ordered;
          slot_entry[slot]   <= request_entry;
          slot_header[slot]  <= request_header;
        end else begin
          if (read) begin
            slot_valid[slot] <= 1'b0;
          end
          if (fence_event[slot_master[slot]]) begin
            slot_fenced[slot] <= 1'b1;
          end
          slot_is_head[slot] <= entry_head[slot_entry[slot]];
        end
      end
    end

    // the fill level is counted from the slot flags, so that a pop moves only the pointer and a flag
    always_comb begin
      used = '0;
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        used += FREE_BITS'(slot_valid[slot]);
      end
    end

    assign read_queue_free[q] = 3'(FREE_BITS'(QUEUE_DEPTH) - used);
    assign read_valid[q] = slot_valid[read_pointer];
    assign read_fenced[q] = slot_fenced[read_pointer];
    assign read_is_head[q] = slot_is_head[read_pointer];
    assign read_entry[q] = slot_entry[read_pointer];
    assign read_ordered[q] = slot_ordered[read_pointer];
    assign read_header[q] = slot_header[read_pointer];
  end

  // write queues by master
  for (genvar q = 0; q < 2; q++) begin : g_write_queue
    logic [QUEUE_DEPTH-1:0] slot_valid;
    logic [QUEUE_DEPTH-1:0] slot_fenced;
    logic [QUEUE_DEPTH-1:0] slot_iso;
    logic [QUEUE_DEPTH-1:0][5:0] slot_entry;
    logic [QUEUE_DEPTH-1:0][3:0] slot_id;
    logic [QUEUE_DEPTH-1:0][6:0] slot_sequence;
    logic [QUEUE_DEPTH-1:0][55:0] slot_header;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [FREE_BITS-1:0] used;
    logic popped;

    assign popped = write_pop[q] && write_valid[q];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer  <= '0;
        write_pointer <= '0;
      end else begin
        if (popped) begin
          read_pointer <= next(read_pointer);
        end
        if (write_queue_push[q]) begin
          write_pointer <= next(write_pointer);
        end
      end
    end

    for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
      logic write;
      logic read;

      assign write = write_queue_push[q] && write_pointer == POINTER_BITS'(slot);
      assign read = popped && read_pointer == POINTER_BITS'(slot);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_valid[slot]    <= 1'b0;
          slot_fenced[slot]   <= 1'b0;
          slot_iso[slot]      <= 1'b0;
          slot_entry[slot]    <= '0;
          slot_id[slot]       <= '0;
          slot_sequence[slot] <= '0;
          slot_header[slot]   <= '0;
        end else if (write) begin
          slot_valid[slot]    <= 1'b1;
          slot_fenced[slot]   <= fence_event[q];
          slot_iso[slot]      <= write_queue_iso;
          slot_entry[slot]    <= request_entry;
          slot_id[slot]       <= request_id;
          slot_sequence[slot] <= write_queue_sequence;
          slot_header[slot]   <= request_header;
        end else begin
          if (read) begin
            slot_valid[slot] <= 1'b0;
          end
          if (fence_event[q]) begin
            slot_fenced[slot] <= 1'b1;
          end
        end
      end
    end

    always_comb begin
      used = '0;
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        used += FREE_BITS'(slot_valid[slot]);
      end
    end

    assign write_queue_free[q] = 3'(FREE_BITS'(QUEUE_DEPTH) - used);
    assign write_valid[q] = slot_valid[read_pointer];
    assign write_fenced[q] = slot_fenced[read_pointer];
    assign write_entry[q] = slot_entry[read_pointer];
    assign write_id[q] = slot_id[read_pointer];
    assign write_sequence[q] = slot_sequence[read_pointer];
    assign write_header[q] = slot_header[read_pointer];
    assign holds_iso[q] = |(slot_valid & slot_iso);
  end

  // read selection: isochronous before general, reissues before new reads of their class
  logic [1:0] read_skip;
  logic [1:0] read_go;

  for (genvar q = 0; q < 2; q++) begin : g_read_check
    assign read_skip[q] = read_valid[q] && read_fenced[q];
    assign read_go[q] = read_valid[q] && !read_fenced[q] && (!read_ordered[q] || read_is_head[q]);
  end

  // The choice is made without the downstream ready, which only gates the load at the end, so a
  // request reaches the register only when it can be seen on mem_ in the next cycle.
  logic ar_load_ok;
  logic [5:0] read_choice;
  logic ar_act;
  logic ar_load;

  assign ar_load_ok = !mem_arvalid || mem_arready;

  // general reads wait for an isochronous read still on its way, unless the isochronous head is held
  logic general_hold;

  assign general_hold = iso_read_coming && !(read_valid[1] && !read_go[1] && !read_skip[1]);

  always_comb begin
    read_choice = '0;
    if (reissue_valid && reissue_iso) begin
      read_choice[0] = 1'b1;
    end else if (read_skip[1]) begin
      read_choice[1] = 1'b1;
    end else if (read_go[1]) begin
      read_choice[2] = 1'b1;
    end else if (read_skip[0]) begin
      read_choice[4] = 1'b1;
    end else if (general_hold) begin
      read_choice = '0;
    end else if (reissue_valid) begin
      read_choice[3] = 1'b1;
    end else if (read_go[0]) begin
      read_choice[5] = 1'b1;
    end
  end

  assign ar_act = read_choice[1] || read_choice[4] || ar_load_ok;
  assign ar_load = ar_load_ok && (read_choice[0] || read_choice[2] || read_choice[3] || read_choice[5]);
  assign reissue_accept = ar_load_ok && (read_choice[0] || read_choice[3]);
  assign read_pop[1] = ar_act && (read_choice[1] || read_choice[2]);
  assign read_pop[0] = ar_act && (read_choice[4] || read_choice[5]);
  assign ar_issue_valid = read_pop[1] || read_pop[0];
  assign ar_issue_entry = read_choice[1] || read_choice[2] ? read_entry[1] : read_entry[0];
  assign ar_issue_sent = read_choice[2] || read_choice[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_arvalid <= 1'b0;
      mem_arid    <= '0;
      {mem_arqos, mem_arprot, mem_arcache, mem_arburst, mem_arsize, mem_arlen, mem_araddr} <= '0;
    end else if (ar_load_ok) begin
      mem_arvalid <= ar_load;
      if (read_choice[0] || read_choice[3]) begin
        mem_arid <= reissue_entry;
        {mem_arqos, mem_arprot, mem_arcache, mem_arburst, mem_arsize, mem_arlen, mem_araddr} <= reissue_header;
      end else if (read_choice[2]) begin
        mem_arid <= read_entry[1];
        {mem_arqos, mem_arprot, mem_arcache, mem_arburst, mem_arsize, mem_arlen, mem_araddr} <= read_header[1];
      end else begin
        mem_arid <= read_entry[0];
        {mem_arqos, mem_arprot, mem_arcache, mem_arburst, mem_arsize, mem_arlen, mem_araddr} <= read_header[0];
      end
    end
  end

  assign mem_arlock = 1'b0;

  // write selection: each master in its own order, an isochronous queue first, else the older head
  logic aw_load_ok;
  logic [1:0] write_skip;
  logic [1:0] write_go;
  logic dma_first;
  logic aw_master;
  logic write_choose;
  logic issued_master;

  assign aw_load_ok = !mem_awvalid || mem_awready;

  // the AW in the register still takes an order slot at its handshake
  logic order_space;

  assign order_space = order_free > 7'(mem_awvalid) + 7'(order_push);

  for (genvar q = 0; q < 2; q++) begin : g_write_check
    assign write_skip[q] = write_valid[q] && write_fenced[q];
    assign write_go[q] = write_valid[q] && !write_fenced[q];
  end

  logic [6:0] age;

  assign age = write_sequence[1] - write_sequence[0];
  assign dma_first = holds_iso[0] != holds_iso[1] ? holds_iso[1] : age[6];
  assign aw_master = write_skip[0] ? 1'b0 : (write_skip[1] ? 1'b1 : write_go[1] && (!write_go[0] || dma_first));
  assign write_choose = write_skip[0] || write_skip[1] || ((write_go[0] || write_go[1]) && order_space &&
                        !generating[aw_master]);

  assign aw_issue_sent = write_choose && !(write_skip[0] || write_skip[1]) && aw_load_ok;
  assign aw_issue_valid = write_choose && ((write_skip[0] || write_skip[1]) || aw_load_ok);
  assign aw_issue_entry = write_entry[aw_master];
  assign write_pop[0] = aw_issue_valid && !aw_master;
  assign write_pop[1] = aw_issue_valid && aw_master;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_awvalid   <= 1'b0;
      mem_awid      <= '0;
      issued_master <= 1'b0;
      {mem_awqos, mem_awprot, mem_awcache, mem_awburst, mem_awsize, mem_awlen, mem_awaddr} <= '0;
    end else if (aw_load_ok) begin
      mem_awvalid <= aw_issue_sent;
      if (aw_issue_sent) begin
        mem_awid      <= {1'b0, aw_master, write_id[aw_master]};
        issued_master <= aw_master;
        {mem_awqos, mem_awprot, mem_awcache, mem_awburst, mem_awsize, mem_awlen, mem_awaddr} <= write_header[aw_master];
      end
    end
  end

  // the AW handshake reaches the W path one cycle later, and the AW counts as waiting until then
  assign aw_waiting[0] = (mem_awvalid && !issued_master) || (order_push && !order_master);
  assign aw_waiting[1] = (mem_awvalid && issued_master) || (order_push && order_master);

  // W follows the AW downstream only after the AW handshake, which is registered here so that
  // mem_awready drives no enable in the W order queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_push   <= 1'b0;
      order_master <= 1'b0;
      order_length <= '0;
    end else begin
      order_push   <= mem_awvalid && mem_awready;
      order_master <= issued_master;
      order_length <= mem_awlen[3:0];
    end
  end

  // reissues counted for the registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reissue_sent <= 1'b0;
    end else begin
      reissue_sent <= reissue_accept;
    end
  end

  assign mem_awlock = 1'b0;

endmodule
