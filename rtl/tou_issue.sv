module tou_issue #(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,

  // new requests from allocation, read queues by class (1 isochronous)
  input  logic [1:0] read_queue_push,
  input  logic read_queue_ordered,
  input  logic [1:0] write_queue_push,
  input  logic write_queue_iso,
  input  logic [6:0] write_queue_sequence,
  input  logic [5:0] request_entry,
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

  // tracker
  input  logic [63:0] entry_synthetic,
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

  // read queues: entry, ordered, header
  localparam int READ_WIDTH = 6 + 1 + 56;
  // write queues: entry, id, isochronous, sequence, header
  localparam int WRITE_WIDTH = 6 + 4 + 1 + 7 + 56;

  logic [1:0] read_pop;
  logic [1:0] read_valid;
  logic [1:0][READ_WIDTH-1:0] read_head;
  logic [1:0][5:0] read_entry;
  logic [1:0] read_ordered;
  logic [1:0][55:0] read_header;
  logic [1:0] write_pop;
  logic [1:0] write_valid;
  logic [1:0][WRITE_WIDTH-1:0] write_head;
  logic [1:0][2:0] iso_count;
  logic [1:0][5:0] write_entry;
  logic [1:0][3:0] write_id;
  logic [1:0][6:0] write_sequence;
  logic [1:0][55:0] write_header;
  logic [1:0] holds_iso;

  localparam int FREE_BITS = tou_pkg::index_bits(QUEUE_DEPTH + 1);

  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic [FREE_BITS-1:0] read_free;
    logic [FREE_BITS-1:0] write_free;

    tou_queue #(
      .WIDTH (READ_WIDTH),
      .DEPTH (QUEUE_DEPTH)
    ) u_read_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (read_queue_push[q]),
      .push_data  ({request_entry, read_queue_ordered, request_header}),
      .pop        (read_pop[q]),
      .flush      (1'b0),
      .head_valid (read_valid[q]),
      .head_data  (read_head[q]),
      .free       (read_free)
    );

    tou_queue #(
      .WIDTH (WRITE_WIDTH),
      .DEPTH (QUEUE_DEPTH)
    ) u_write_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (write_queue_push[q]),
      .push_data  ({request_entry, request_id, write_queue_iso, write_queue_sequence, request_header}),
      .pop        (write_pop[q]),
      .flush      (1'b0),
      .head_valid (write_valid[q]),
      .head_data  (write_head[q]),
      .free       (write_free)
    );

    assign read_queue_free[q] = 3'(read_free);
    assign write_queue_free[q] = 3'(write_free);
    assign {read_entry[q], read_ordered[q], read_header[q]} = read_head[q];
    assign write_entry[q] = write_head[q][WRITE_WIDTH-1 -: 6];
    assign write_id[q] = write_head[q][WRITE_WIDTH-7 -: 4];
    assign write_sequence[q] = write_head[q][62:56];
    assign write_header[q] = write_head[q][55:0];

    // isochronous writes waiting in the queue
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        iso_count[q] <= '0;
      end else begin
        iso_count[q] <= iso_count[q] + 3'(write_queue_push[q] && write_queue_iso) -
                        3'(write_pop[q] && write_valid[q] && write_head[q][63]);
      end
    end

    assign holds_iso[q] = iso_count[q] != '0;
  end

  // read selection: isochronous before general, reissues before new reads of their class
  logic [1:0] read_skip;
  logic [1:0] read_go;

  for (genvar q = 0; q < 2; q++) begin : g_read_check
    assign read_skip[q] = read_valid[q] && entry_synthetic[read_entry[q]];
    assign read_go[q] = read_valid[q] && !entry_synthetic[read_entry[q]] &&
                        (!read_ordered[q] || entry_head[read_entry[q]]);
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

  assign order_space = order_free > {6'd0, mem_awvalid};

  for (genvar q = 0; q < 2; q++) begin : g_write_check
    assign write_skip[q] = write_valid[q] && entry_synthetic[write_entry[q]];
    assign write_go[q] = write_valid[q] && !entry_synthetic[write_entry[q]];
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

  assign aw_waiting[0] = mem_awvalid && !issued_master;
  assign aw_waiting[1] = mem_awvalid && issued_master;

  // W follows the AW downstream only after the AW handshake
  assign order_push = mem_awvalid && mem_awready;
  assign order_master = issued_master;
  assign order_length = mem_awlen[3:0];

  assign mem_awlock = 1'b0;

endmodule
