module tou_voter (
  input  logic clk,
  input  logic rst_n,

  input  logic [11:0] awid,
  input  logic [95:0] awaddr,
  input  logic [23:0] awlen,
  input  logic [8:0] awsize,
  input  logic [5:0] awburst,
  input  logic [2:0] awlock,
  input  logic [11:0] awcache,
  input  logic [8:0] awprot,
  input  logic [11:0] awqos,
  input  logic [2:0] awvalid,
  input  logic [95:0] wdata,
  input  logic [11:0] wstrb,
  input  logic [2:0] wlast,
  input  logic [2:0] wvalid,
  input  logic [2:0] bready,
  input  logic [11:0] arid,
  input  logic [95:0] araddr,
  input  logic [23:0] arlen,
  input  logic [8:0] arsize,
  input  logic [5:0] arburst,
  input  logic [2:0] arlock,
  input  logic [11:0] arcache,
  input  logic [8:0] arprot,
  input  logic [11:0] arqos,
  input  logic [2:0] arvalid,
  input  logic [2:0] rready,

  output logic awready,
  output logic wready,
  output logic arready,

  output logic aw_valid,
  input  logic aw_ready,
  output logic [3:0] aw_id,
  output logic [31:0] aw_addr,
  output logic [7:0] aw_len,
  output logic [2:0] aw_size,
  output logic [1:0] aw_burst,
  output logic aw_lock,
  output logic [3:0] aw_cache,
  output logic [2:0] aw_prot,
  output logic [3:0] aw_qos,
  output logic aw_fenced,
  output logic w_valid,
  input  logic w_ready,
  output logic [31:0] w_data,
  output logic [3:0] w_strb,
  output logic w_last,
  output logic ar_valid,
  input  logic ar_ready,
  output logic [3:0] ar_id,
  output logic [31:0] ar_addr,
  output logic [7:0] ar_len,
  output logic [2:0] ar_size,
  output logic [1:0] ar_burst,
  output logic ar_lock,
  output logic [3:0] ar_cache,
  output logic [2:0] ar_prot,
  output logic [3:0] ar_qos,
  output logic ar_fenced,

  input  logic b_valid,
  output logic b_ready,
  input  logic r_valid,
  output logic r_ready,

  input  logic auto_mask,
  input  logic [2:0] clear_mask,
  input  logic clear_fence,
  input  logic [2:0] clear_flagged,
  output logic [2:0] masked,
  output logic fenced,
  output logic [2:0] flagged,
  output logic disagree_event,
  output logic flag_event,
  output logic [2:0] flag_ports,
  output logic fence_event
);

  localparam int AW_WIDTH = 61;
  localparam int W_WIDTH = 37;
  localparam int AR_WIDTH = 61;
  localparam int PAYLOAD_WIDTH = AW_WIDTH + W_WIDTH + AR_WIDTH;
  localparam int GROUP_WIDTH = 8;
  localparam int AW_GROUPS = (AW_WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;
  localparam int W_GROUPS = (W_WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;
  localparam int AR_GROUPS = (AR_WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;
  localparam int GROUPS = AW_GROUPS + W_GROUPS + AR_GROUPS;
  localparam int AR_BASE = 0;
  localparam int W_BASE = AR_WIDTH;
  localparam int AW_BASE = AR_WIDTH + W_WIDTH;

  // copies of the master
  logic [2:0][AW_WIDTH-1:0] aw_copy;
  logic [2:0][W_WIDTH-1:0] w_copy;
  logic [2:0][AR_WIDTH-1:0] ar_copy;
  logic [2:0][PAYLOAD_WIDTH-1:0] payload_copy;
  logic [2:0][4:0] handshake_copy;

  for (genvar c = 0; c < 3; c++) begin : g_copy
    assign aw_copy[c] = {awid[c*4 +: 4], awaddr[c*32 +: 32], awlen[c*8 +: 8], awsize[c*3 +: 3],
                         awburst[c*2 +: 2], awlock[c], awcache[c*4 +: 4], awprot[c*3 +: 3], awqos[c*4 +: 4]};
    assign w_copy[c] = {wdata[c*32 +: 32], wstrb[c*4 +: 4], wlast[c]};
    assign ar_copy[c] = {arid[c*4 +: 4], araddr[c*32 +: 32], arlen[c*8 +: 8], arsize[c*3 +: 3],
                         arburst[c*2 +: 2], arlock[c], arcache[c*4 +: 4], arprot[c*3 +: 3], arqos[c*4 +: 4]};
    assign payload_copy[c] = {aw_copy[c], w_copy[c], ar_copy[c]};
    assign handshake_copy[c] = {awvalid[c], wvalid[c], arvalid[c], bready[c], rready[c]};
  end

  // vote
  logic majority_mode;
  logic [PAYLOAD_WIDTH-1:0] payload_majority;
  logic [PAYLOAD_WIDTH-1:0] payload_single;
  logic [PAYLOAD_WIDTH-1:0] payload_voted;
  logic [4:0] handshake_majority;
  logic [4:0] handshake_unmasked;
  logic [4:0] handshake_voted;

  assign majority_mode = ~|masked;

  assign payload_majority = (payload_copy[0] & payload_copy[1]) | (payload_copy[0] & payload_copy[2]) |
                            (payload_copy[1] & payload_copy[2]);
  assign payload_single = !masked[0] ? payload_copy[0] : (!masked[1] ? payload_copy[1] : payload_copy[2]);
  assign payload_voted = majority_mode ? payload_majority : payload_single;

  assign handshake_majority = (handshake_copy[0] & handshake_copy[1]) | (handshake_copy[0] & handshake_copy[2]) |
                              (handshake_copy[1] & handshake_copy[2]);
  assign handshake_unmasked = (handshake_copy[0] | {5{masked[0]}}) & (handshake_copy[1] | {5{masked[1]}}) &
                              (handshake_copy[2] | {5{masked[2]}});
  assign handshake_voted = majority_mode ? handshake_majority : handshake_unmasked;

  logic aw_voted_valid;
  logic w_voted_valid;
  logic ar_voted_valid;

  assign aw_voted_valid = handshake_voted[4];
  assign w_voted_valid = handshake_voted[3];
  assign ar_voted_valid = handshake_voted[2];
  assign b_ready = handshake_voted[1];
  assign r_ready = handshake_voted[0];

  // compare against the vote
  // each channel is padded to whole groups, so that a group's enable is the
  // voted valid of one channel, applied after the group's OR.
  logic [2:0][AW_GROUPS*GROUP_WIDTH-1:0] aw_difference;
  logic [2:0][W_GROUPS*GROUP_WIDTH-1:0] w_difference;
  logic [2:0][AR_GROUPS*GROUP_WIDTH-1:0] ar_difference;
  logic [2:0][GROUPS*GROUP_WIDTH-1:0] payload_difference;
  logic [GROUPS-1:0] group_compare;
  logic [4:0] handshake_compare;
  logic [2:0][4:0] handshake_mismatch;
  logic [2:0][GROUPS:0] mismatch_group;
  logic [2:0][GROUPS:0] mismatch_q;

  assign group_compare = {{AW_GROUPS{aw_voted_valid}}, {W_GROUPS{w_voted_valid}}, {AR_GROUPS{ar_voted_valid}}};
  assign handshake_compare = {3'b111, b_valid, r_valid};

  for (genvar c = 0; c < 3; c++) begin : g_compare
    assign aw_difference[c] = (AW_GROUPS*GROUP_WIDTH)'(aw_copy[c] ^ payload_voted[AW_BASE +: AW_WIDTH]);
    assign w_difference[c] = (W_GROUPS*GROUP_WIDTH)'(w_copy[c] ^ payload_voted[W_BASE +: W_WIDTH]);
    assign ar_difference[c] = (AR_GROUPS*GROUP_WIDTH)'(ar_copy[c] ^ payload_voted[AR_BASE +: AR_WIDTH]);
    assign payload_difference[c] = {aw_difference[c], w_difference[c], ar_difference[c]};
    assign handshake_mismatch[c] = (handshake_copy[c] ^ handshake_voted) & handshake_compare;
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign mismatch_group[c][g] = group_compare[g] & |payload_difference[c][g*GROUP_WIDTH +: GROUP_WIDTH];
    end
    assign mismatch_group[c][GROUPS] = |handshake_mismatch[c];
  end

  // the compare result is registered in groups before the wide OR, because
  // the inputs arrive late in the cycle. masking therefore acts from the
  // second cycle after the disagreement.
  logic [2:0] mask_at_compare;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q      <= '0;
      mask_at_compare <= '0;
    end else begin
      mismatch_q      <= mismatch_group;
      mask_at_compare <= masked;
    end
  end

  // decide
  logic [2:0] port_disagrees;
  logic any_disagrees;
  logic compared_unmasked;
  logic single_port;
  logic flag_now;
  logic mask_now;
  logic fence_now;

  for (genvar c = 0; c < 3; c++) begin : g_port
    assign port_disagrees[c] = |mismatch_q[c] & ~mask_at_compare[c];
  end

  assign any_disagrees = |port_disagrees;
  assign compared_unmasked = ~|mask_at_compare;
  assign single_port = (port_disagrees == 3'b001) | (port_disagrees == 3'b010) | (port_disagrees == 3'b100);
  assign flag_now = any_disagrees & compared_unmasked;
  assign fence_now = any_disagrees & ~compared_unmasked;

  // only a port that disagrees alone is masked, and only while no other port
  // is masked, so that two ports are always left to vote. ports that
  // disagree together are flagged and stay in the vote.
  assign mask_now = flag_now & single_port & auto_mask & ~|masked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      masked  <= '0;
      fenced  <= 1'b0;
      flagged <= '0;
    end else begin
      masked  <= (masked & ~clear_mask) | (port_disagrees & {3{mask_now}});
      fenced  <= (fenced & ~clear_fence) | fence_now;
      flagged <= (flagged & ~clear_flagged) | (port_disagrees & {3{flag_now}});
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disagree_event <= 1'b0;
      flag_event     <= 1'b0;
      flag_ports     <= '0;
      fence_event    <= 1'b0;
    end else begin
      disagree_event <= any_disagrees;
      flag_event     <= flag_now;
      flag_ports     <= port_disagrees & {3{flag_now}};
      fence_event    <= fence_now & (~fenced | clear_fence);
    end
  end

  // register slices
  // a request taken or held while the master is fenced is marked, and stays fenced when the fence
  // is lifted before it is allocated. W beats need no mark, because their bursts are counted.
  tou_register_slice #(
    .WIDTH (AW_WIDTH)
  ) u_aw_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (aw_voted_valid),
    .in_ready  (awready),
    .in_data   (payload_voted[AW_BASE +: AW_WIDTH]),
    .mark      (fenced),
    .out_valid (aw_valid),
    .out_ready (aw_ready),
    .out_data  ({aw_id, aw_addr, aw_len, aw_size, aw_burst, aw_lock, aw_cache, aw_prot, aw_qos}),
    .out_mark  (aw_fenced)
  );

  tou_register_slice #(
    .WIDTH (W_WIDTH)
  ) u_w_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (w_voted_valid),
    .in_ready  (wready),
    .in_data   (payload_voted[W_BASE +: W_WIDTH]),
    .mark      (1'b0),
    .out_valid (w_valid),
    .out_ready (w_ready),
    .out_data  ({w_data, w_strb, w_last}),
    .out_mark  ()
  );

  tou_register_slice #(
    .WIDTH (AR_WIDTH)
  ) u_ar_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ar_voted_valid),
    .in_ready  (arready),
    .in_data   (payload_voted[AR_BASE +: AR_WIDTH]),
    .mark      (fenced),
    .out_valid (ar_valid),
    .out_ready (ar_ready),
    .out_data  ({ar_id, ar_addr, ar_len, ar_size, ar_burst, ar_lock, ar_cache, ar_prot, ar_qos}),
    .out_mark  (ar_fenced)
  );

endmodule
