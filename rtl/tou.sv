module tou #(
  parameter int TRACKER_DEPTH = 32
) (
  // core clock and reset
  input  logic clk,
  input  logic rst_n,

  // control master, copy 0
  input  logic [3:0] ctl0_awid,
  input  logic [31:0] ctl0_awaddr,
  input  logic [7:0] ctl0_awlen,
  input  logic [2:0] ctl0_awsize,
  input  logic [1:0] ctl0_awburst,
  input  logic ctl0_awlock,
  input  logic [3:0] ctl0_awcache,
  input  logic [2:0] ctl0_awprot,
  input  logic [3:0] ctl0_awqos,
  input  logic ctl0_awvalid,
  output logic ctl0_awready,
  input  logic [31:0] ctl0_wdata,
  input  logic [3:0] ctl0_wstrb,
  input  logic ctl0_wlast,
  input  logic ctl0_wvalid,
  output logic ctl0_wready,
  output logic [3:0] ctl0_bid,
  output logic [1:0] ctl0_bresp,
  output logic ctl0_bvalid,
  input  logic ctl0_bready,
  input  logic [3:0] ctl0_arid,
  input  logic [31:0] ctl0_araddr,
  input  logic [7:0] ctl0_arlen,
  input  logic [2:0] ctl0_arsize,
  input  logic [1:0] ctl0_arburst,
  input  logic ctl0_arlock,
  input  logic [3:0] ctl0_arcache,
  input  logic [2:0] ctl0_arprot,
  input  logic [3:0] ctl0_arqos,
  input  logic ctl0_arvalid,
  output logic ctl0_arready,
  output logic [3:0] ctl0_rid,
  output logic [31:0] ctl0_rdata,
  output logic [1:0] ctl0_rresp,
  output logic ctl0_rlast,
  output logic ctl0_rvalid,
  input  logic ctl0_rready,

  // control master, copy 1
  input  logic [3:0] ctl1_awid,
  input  logic [31:0] ctl1_awaddr,
  input  logic [7:0] ctl1_awlen,
  input  logic [2:0] ctl1_awsize,
  input  logic [1:0] ctl1_awburst,
  input  logic ctl1_awlock,
  input  logic [3:0] ctl1_awcache,
  input  logic [2:0] ctl1_awprot,
  input  logic [3:0] ctl1_awqos,
  input  logic ctl1_awvalid,
  output logic ctl1_awready,
  input  logic [31:0] ctl1_wdata,
  input  logic [3:0] ctl1_wstrb,
  input  logic ctl1_wlast,
  input  logic ctl1_wvalid,
  output logic ctl1_wready,
  output logic [3:0] ctl1_bid,
  output logic [1:0] ctl1_bresp,
  output logic ctl1_bvalid,
  input  logic ctl1_bready,
  input  logic [3:0] ctl1_arid,
  input  logic [31:0] ctl1_araddr,
  input  logic [7:0] ctl1_arlen,
  input  logic [2:0] ctl1_arsize,
  input  logic [1:0] ctl1_arburst,
  input  logic ctl1_arlock,
  input  logic [3:0] ctl1_arcache,
  input  logic [2:0] ctl1_arprot,
  input  logic [3:0] ctl1_arqos,
  input  logic ctl1_arvalid,
  output logic ctl1_arready,
  output logic [3:0] ctl1_rid,
  output logic [31:0] ctl1_rdata,
  output logic [1:0] ctl1_rresp,
  output logic ctl1_rlast,
  output logic ctl1_rvalid,
  input  logic ctl1_rready,

  // control master, copy 2
  input  logic [3:0] ctl2_awid,
  input  logic [31:0] ctl2_awaddr,
  input  logic [7:0] ctl2_awlen,
  input  logic [2:0] ctl2_awsize,
  input  logic [1:0] ctl2_awburst,
  input  logic ctl2_awlock,
  input  logic [3:0] ctl2_awcache,
  input  logic [2:0] ctl2_awprot,
  input  logic [3:0] ctl2_awqos,
  input  logic ctl2_awvalid,
  output logic ctl2_awready,
  input  logic [31:0] ctl2_wdata,
  input  logic [3:0] ctl2_wstrb,
  input  logic ctl2_wlast,
  input  logic ctl2_wvalid,
  output logic ctl2_wready,
  output logic [3:0] ctl2_bid,
  output logic [1:0] ctl2_bresp,
  output logic ctl2_bvalid,
  input  logic ctl2_bready,
  input  logic [3:0] ctl2_arid,
  input  logic [31:0] ctl2_araddr,
  input  logic [7:0] ctl2_arlen,
  input  logic [2:0] ctl2_arsize,
  input  logic [1:0] ctl2_arburst,
  input  logic ctl2_arlock,
  input  logic [3:0] ctl2_arcache,
  input  logic [2:0] ctl2_arprot,
  input  logic [3:0] ctl2_arqos,
  input  logic ctl2_arvalid,
  output logic ctl2_arready,
  output logic [3:0] ctl2_rid,
  output logic [31:0] ctl2_rdata,
  output logic [1:0] ctl2_rresp,
  output logic ctl2_rlast,
  output logic ctl2_rvalid,
  input  logic ctl2_rready,

  // DMA master, copy 0
  input  logic [3:0] dma0_awid,
  input  logic [31:0] dma0_awaddr,
  input  logic [7:0] dma0_awlen,
  input  logic [2:0] dma0_awsize,
  input  logic [1:0] dma0_awburst,
  input  logic dma0_awlock,
  input  logic [3:0] dma0_awcache,
  input  logic [2:0] dma0_awprot,
  input  logic [3:0] dma0_awqos,
  input  logic dma0_awvalid,
  output logic dma0_awready,
  input  logic [31:0] dma0_wdata,
  input  logic [3:0] dma0_wstrb,
  input  logic dma0_wlast,
  input  logic dma0_wvalid,
  output logic dma0_wready,
  output logic [3:0] dma0_bid,
  output logic [1:0] dma0_bresp,
  output logic dma0_bvalid,
  input  logic dma0_bready,
  input  logic [3:0] dma0_arid,
  input  logic [31:0] dma0_araddr,
  input  logic [7:0] dma0_arlen,
  input  logic [2:0] dma0_arsize,
  input  logic [1:0] dma0_arburst,
  input  logic dma0_arlock,
  input  logic [3:0] dma0_arcache,
  input  logic [2:0] dma0_arprot,
  input  logic [3:0] dma0_arqos,
  input  logic dma0_arvalid,
  output logic dma0_arready,
  output logic [3:0] dma0_rid,
  output logic [31:0] dma0_rdata,
  output logic [1:0] dma0_rresp,
  output logic dma0_rlast,
  output logic dma0_rvalid,
  input  logic dma0_rready,

  // DMA master, copy 1
  input  logic [3:0] dma1_awid,
  input  logic [31:0] dma1_awaddr,
  input  logic [7:0] dma1_awlen,
  input  logic [2:0] dma1_awsize,
  input  logic [1:0] dma1_awburst,
  input  logic dma1_awlock,
  input  logic [3:0] dma1_awcache,
  input  logic [2:0] dma1_awprot,
  input  logic [3:0] dma1_awqos,
  input  logic dma1_awvalid,
  output logic dma1_awready,
  input  logic [31:0] dma1_wdata,
  input  logic [3:0] dma1_wstrb,
  input  logic dma1_wlast,
  input  logic dma1_wvalid,
  output logic dma1_wready,
  output logic [3:0] dma1_bid,
  output logic [1:0] dma1_bresp,
  output logic dma1_bvalid,
  input  logic dma1_bready,
  input  logic [3:0] dma1_arid,
  input  logic [31:0] dma1_araddr,
  input  logic [7:0] dma1_arlen,
  input  logic [2:0] dma1_arsize,
  input  logic [1:0] dma1_arburst,
  input  logic dma1_arlock,
  input  logic [3:0] dma1_arcache,
  input  logic [2:0] dma1_arprot,
  input  logic [3:0] dma1_arqos,
  input  logic dma1_arvalid,
  output logic dma1_arready,
  output logic [3:0] dma1_rid,
  output logic [31:0] dma1_rdata,
  output logic [1:0] dma1_rresp,
  output logic dma1_rlast,
  output logic dma1_rvalid,
  input  logic dma1_rready,

  // DMA master, copy 2
  input  logic [3:0] dma2_awid,
  input  logic [31:0] dma2_awaddr,
  input  logic [7:0] dma2_awlen,
  input  logic [2:0] dma2_awsize,
  input  logic [1:0] dma2_awburst,
  input  logic dma2_awlock,
  input  logic [3:0] dma2_awcache,
  input  logic [2:0] dma2_awprot,
  input  logic [3:0] dma2_awqos,
  input  logic dma2_awvalid,
  output logic dma2_awready,
  input  logic [31:0] dma2_wdata,
  input  logic [3:0] dma2_wstrb,
  input  logic dma2_wlast,
  input  logic dma2_wvalid,
  output logic dma2_wready,
  output logic [3:0] dma2_bid,
  output logic [1:0] dma2_bresp,
  output logic dma2_bvalid,
  input  logic dma2_bready,
  input  logic [3:0] dma2_arid,
  input  logic [31:0] dma2_araddr,
  input  logic [7:0] dma2_arlen,
  input  logic [2:0] dma2_arsize,
  input  logic [1:0] dma2_arburst,
  input  logic dma2_arlock,
  input  logic [3:0] dma2_arcache,
  input  logic [2:0] dma2_arprot,
  input  logic [3:0] dma2_arqos,
  input  logic dma2_arvalid,
  output logic dma2_arready,
  output logic [3:0] dma2_rid,
  output logic [31:0] dma2_rdata,
  output logic [1:0] dma2_rresp,
  output logic dma2_rlast,
  output logic dma2_rvalid,
  input  logic dma2_rready,

  // downstream memory port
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
  input  logic mem_awready,
  output logic [31:0] mem_wdata,
  output logic [3:0] mem_wstrb,
  output logic mem_wlast,
  output logic mem_wvalid,
  input  logic mem_wready,
  input  logic [5:0] mem_bid,
  input  logic [1:0] mem_bresp,
  input  logic mem_bvalid,
  output logic mem_bready,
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
  input  logic [5:0] mem_rid,
  input  logic [31:0] mem_rdata,
  input  logic [1:0] mem_rresp,
  input  logic mem_rlast,
  input  logic mem_rvalid,
  output logic mem_rready,

  // register port
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // stream bus
  input  logic stream_clk,
  input  logic [263:0] stream_in,
  output logic [263:0] stream_out,

  // scan
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // core reset
  logic core_rst_n;

  tou_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // voted masters
  logic [1:0] aw_valid;
  logic [1:0] aw_ready;
  logic [1:0][3:0] aw_id;
  logic [1:0][31:0] aw_addr;
  logic [1:0][7:0] aw_len;
  logic [1:0][2:0] aw_size;
  logic [1:0][1:0] aw_burst;
  logic [1:0] aw_lock;
  logic [1:0][3:0] aw_cache;
  logic [1:0][2:0] aw_prot;
  logic [1:0][3:0] aw_qos;
  logic [1:0] aw_fenced;
  logic [1:0] w_valid;
  logic [1:0] w_ready;
  logic [1:0][31:0] w_data;
  logic [1:0][3:0] w_strb;
  logic [1:0] w_last;
  logic [1:0] ar_valid;
  logic [1:0] ar_ready;
  logic [1:0][3:0] ar_id;
  logic [1:0][31:0] ar_addr;
  logic [1:0][7:0] ar_len;
  logic [1:0][2:0] ar_size;
  logic [1:0][1:0] ar_burst;
  logic [1:0] ar_lock;
  logic [1:0][3:0] ar_cache;
  logic [1:0][2:0] ar_prot;
  logic [1:0][3:0] ar_qos;
  logic [1:0] ar_fenced;
  logic [1:0] b_valid;
  logic [1:0] b_ready;
  logic [1:0][3:0] b_id;
  logic [1:0][1:0] b_resp;
  logic [1:0] r_valid;
  logic [1:0] r_ready;
  logic [1:0][3:0] r_id;
  logic [1:0][31:0] r_data;
  logic [1:0][1:0] r_resp;
  logic [1:0] r_last;
  logic [1:0] awready;
  logic [1:0] wready;
  logic [1:0] arready;

  // voter status
  logic auto_mask;
  logic [1:0][2:0] clear_mask;
  logic [1:0] clear_fence;
  logic [1:0][2:0] clear_flagged;
  logic [1:0][2:0] masked;
  logic [1:0] fenced;
  logic [1:0][2:0] flagged;
  logic [1:0] disagree_event;
  logic [1:0] flag_event;
  logic [1:0][2:0] flag_ports;
  logic [1:0] fence_event;

  tou_voter u_ctl_voter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .awid           ({ctl2_awid, ctl1_awid, ctl0_awid}),
    .awaddr         ({ctl2_awaddr, ctl1_awaddr, ctl0_awaddr}),
    .awlen          ({ctl2_awlen, ctl1_awlen, ctl0_awlen}),
    .awsize         ({ctl2_awsize, ctl1_awsize, ctl0_awsize}),
    .awburst        ({ctl2_awburst, ctl1_awburst, ctl0_awburst}),
    .awlock         ({ctl2_awlock, ctl1_awlock, ctl0_awlock}),
    .awcache        ({ctl2_awcache, ctl1_awcache, ctl0_awcache}),
    .awprot         ({ctl2_awprot, ctl1_awprot, ctl0_awprot}),
    .awqos          ({ctl2_awqos, ctl1_awqos, ctl0_awqos}),
    .awvalid        ({ctl2_awvalid, ctl1_awvalid, ctl0_awvalid}),
    .wdata          ({ctl2_wdata, ctl1_wdata, ctl0_wdata}),
    .wstrb          ({ctl2_wstrb, ctl1_wstrb, ctl0_wstrb}),
    .wlast          ({ctl2_wlast, ctl1_wlast, ctl0_wlast}),
    .wvalid         ({ctl2_wvalid, ctl1_wvalid, ctl0_wvalid}),
    .bready         ({ctl2_bready, ctl1_bready, ctl0_bready}),
    .arid           ({ctl2_arid, ctl1_arid, ctl0_arid}),
    .araddr         ({ctl2_araddr, ctl1_araddr, ctl0_araddr}),
    .arlen          ({ctl2_arlen, ctl1_arlen, ctl0_arlen}),
    .arsize         ({ctl2_arsize, ctl1_arsize, ctl0_arsize}),
    .arburst        ({ctl2_arburst, ctl1_arburst, ctl0_arburst}),
    .arlock         ({ctl2_arlock, ctl1_arlock, ctl0_arlock}),
    .arcache        ({ctl2_arcache, ctl1_arcache, ctl0_arcache}),
    .arprot         ({ctl2_arprot, ctl1_arprot, ctl0_arprot}),
    .arqos          ({ctl2_arqos, ctl1_arqos, ctl0_arqos}),
    .arvalid        ({ctl2_arvalid, ctl1_arvalid, ctl0_arvalid}),
    .rready         ({ctl2_rready, ctl1_rready, ctl0_rready}),
    .awready        (awready[0]),
    .wready         (wready[0]),
    .arready        (arready[0]),
    .aw_valid       (aw_valid[0]),
    .aw_ready       (aw_ready[0]),
    .aw_id          (aw_id[0]),
    .aw_addr        (aw_addr[0]),
    .aw_len         (aw_len[0]),
    .aw_size        (aw_size[0]),
    .aw_burst       (aw_burst[0]),
    .aw_lock        (aw_lock[0]),
    .aw_cache       (aw_cache[0]),
    .aw_prot        (aw_prot[0]),
    .aw_qos         (aw_qos[0]),
    .aw_fenced      (aw_fenced[0]),
    .w_valid        (w_valid[0]),
    .w_ready        (w_ready[0]),
    .w_data         (w_data[0]),
    .w_strb         (w_strb[0]),
    .w_last         (w_last[0]),
    .ar_valid       (ar_valid[0]),
    .ar_ready       (ar_ready[0]),
    .ar_id          (ar_id[0]),
    .ar_addr        (ar_addr[0]),
    .ar_len         (ar_len[0]),
    .ar_size        (ar_size[0]),
    .ar_burst       (ar_burst[0]),
    .ar_lock        (ar_lock[0]),
    .ar_cache       (ar_cache[0]),
    .ar_prot        (ar_prot[0]),
    .ar_qos         (ar_qos[0]),
    .ar_fenced      (ar_fenced[0]),
    .b_valid        (b_valid[0]),
    .b_ready        (b_ready[0]),
    .r_valid        (r_valid[0]),
    .r_ready        (r_ready[0]),
    .auto_mask      (auto_mask),
    .clear_mask     (clear_mask[0]),
    .clear_fence    (clear_fence[0]),
    .clear_flagged  (clear_flagged[0]),
    .masked         (masked[0]),
    .fenced         (fenced[0]),
    .flagged        (flagged[0]),
    .disagree_event (disagree_event[0]),
    .flag_event     (flag_event[0]),
    .flag_ports     (flag_ports[0]),
    .fence_event    (fence_event[0])
  );

  tou_voter u_dma_voter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .awid           ({dma2_awid, dma1_awid, dma0_awid}),
    .awaddr         ({dma2_awaddr, dma1_awaddr, dma0_awaddr}),
    .awlen          ({dma2_awlen, dma1_awlen, dma0_awlen}),
    .awsize         ({dma2_awsize, dma1_awsize, dma0_awsize}),
    .awburst        ({dma2_awburst, dma1_awburst, dma0_awburst}),
    .awlock         ({dma2_awlock, dma1_awlock, dma0_awlock}),
    .awcache        ({dma2_awcache, dma1_awcache, dma0_awcache}),
    .awprot         ({dma2_awprot, dma1_awprot, dma0_awprot}),
    .awqos          ({dma2_awqos, dma1_awqos, dma0_awqos}),
    .awvalid        ({dma2_awvalid, dma1_awvalid, dma0_awvalid}),
    .wdata          ({dma2_wdata, dma1_wdata, dma0_wdata}),
    .wstrb          ({dma2_wstrb, dma1_wstrb, dma0_wstrb}),
    .wlast          ({dma2_wlast, dma1_wlast, dma0_wlast}),
    .wvalid         ({dma2_wvalid, dma1_wvalid, dma0_wvalid}),
    .bready         ({dma2_bready, dma1_bready, dma0_bready}),
    .arid           ({dma2_arid, dma1_arid, dma0_arid}),
    .araddr         ({dma2_araddr, dma1_araddr, dma0_araddr}),
    .arlen          ({dma2_arlen, dma1_arlen, dma0_arlen}),
    .arsize         ({dma2_arsize, dma1_arsize, dma0_arsize}),
    .arburst        ({dma2_arburst, dma1_arburst, dma0_arburst}),
    .arlock         ({dma2_arlock, dma1_arlock, dma0_arlock}),
    .arcache        ({dma2_arcache, dma1_arcache, dma0_arcache}),
    .arprot         ({dma2_arprot, dma1_arprot, dma0_arprot}),
    .arqos          ({dma2_arqos, dma1_arqos, dma0_arqos}),
    .arvalid        ({dma2_arvalid, dma1_arvalid, dma0_arvalid}),
    .rready         ({dma2_rready, dma1_rready, dma0_rready}),
    .awready        (awready[1]),
    .wready         (wready[1]),
    .arready        (arready[1]),
    .aw_valid       (aw_valid[1]),
    .aw_ready       (aw_ready[1]),
    .aw_id          (aw_id[1]),
    .aw_addr        (aw_addr[1]),
    .aw_len         (aw_len[1]),
    .aw_size        (aw_size[1]),
    .aw_burst       (aw_burst[1]),
    .aw_lock        (aw_lock[1]),
    .aw_cache       (aw_cache[1]),
    .aw_prot        (aw_prot[1]),
    .aw_qos         (aw_qos[1]),
    .aw_fenced      (aw_fenced[1]),
    .w_valid        (w_valid[1]),
    .w_ready        (w_ready[1]),
    .w_data         (w_data[1]),
    .w_strb         (w_strb[1]),
    .w_last         (w_last[1]),
    .ar_valid       (ar_valid[1]),
    .ar_ready       (ar_ready[1]),
    .ar_id          (ar_id[1]),
    .ar_addr        (ar_addr[1]),
    .ar_len         (ar_len[1]),
    .ar_size        (ar_size[1]),
    .ar_burst       (ar_burst[1]),
    .ar_lock        (ar_lock[1]),
    .ar_cache       (ar_cache[1]),
    .ar_prot        (ar_prot[1]),
    .ar_qos         (ar_qos[1]),
    .ar_fenced      (ar_fenced[1]),
    .b_valid        (b_valid[1]),
    .b_ready        (b_ready[1]),
    .r_valid        (r_valid[1]),
    .r_ready        (r_ready[1]),
    .auto_mask      (auto_mask),
    .clear_mask     (clear_mask[1]),
    .clear_fence    (clear_fence[1]),
    .clear_flagged  (clear_flagged[1]),
    .masked         (masked[1]),
    .fenced         (fenced[1]),
    .flagged        (flagged[1]),
    .disagree_event (disagree_event[1]),
    .flag_event     (flag_event[1]),
    .flag_ports     (flag_ports[1]),
    .fence_event    (fence_event[1])
  );

  // outputs to the three copies
  assign {ctl2_awready, ctl1_awready, ctl0_awready} = {3{awready[0]}};
  assign {ctl2_wready, ctl1_wready, ctl0_wready} = {3{wready[0]}};
  assign {ctl2_arready, ctl1_arready, ctl0_arready} = {3{arready[0]}};
  assign {ctl2_bvalid, ctl1_bvalid, ctl0_bvalid} = {3{b_valid[0]}};
  assign {ctl2_bid, ctl1_bid, ctl0_bid} = {3{b_id[0]}};
  assign {ctl2_bresp, ctl1_bresp, ctl0_bresp} = {3{b_resp[0]}};
  assign {ctl2_rvalid, ctl1_rvalid, ctl0_rvalid} = {3{r_valid[0]}};
  assign {ctl2_rid, ctl1_rid, ctl0_rid} = {3{r_id[0]}};
  assign {ctl2_rdata, ctl1_rdata, ctl0_rdata} = {3{r_data[0]}};
  assign {ctl2_rresp, ctl1_rresp, ctl0_rresp} = {3{r_resp[0]}};
  assign {ctl2_rlast, ctl1_rlast, ctl0_rlast} = {3{r_last[0]}};

  assign {dma2_awready, dma1_awready, dma0_awready} = {3{awready[1]}};
  assign {dma2_wready, dma1_wready, dma0_wready} = {3{wready[1]}};
  assign {dma2_arready, dma1_arready, dma0_arready} = {3{arready[1]}};
  assign {dma2_bvalid, dma1_bvalid, dma0_bvalid} = {3{b_valid[1]}};
  assign {dma2_bid, dma1_bid, dma0_bid} = {3{b_id[1]}};
  assign {dma2_bresp, dma1_bresp, dma0_bresp} = {3{b_resp[1]}};
  assign {dma2_rvalid, dma1_rvalid, dma0_rvalid} = {3{r_valid[1]}};
  assign {dma2_rid, dma1_rid, dma0_rid} = {3{r_id[1]}};
  assign {dma2_rdata, dma1_rdata, dma0_rdata} = {3{r_data[1]}};
  assign {dma2_rresp, dma1_rresp, dma0_rresp} = {3{r_resp[1]}};
  assign {dma2_rlast, dma1_rlast, dma0_rlast} = {3{r_last[1]}};

  // register port
  logic access_valid;
  logic access_write;
  logic [7:0] access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  tou_reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  // registers
  logic scrub_enable;
  logic [3:0] iso_threshold;
  logic [7:0] scrub_interval;
  logic init_done;
  logic [6:0] entries_in_use;
  logic rob_corrected;
  logic rob_uncorrectable;
  logic reissue_event;
  logic replay_corrected;
  logic replay_uncorrectable;
  logic scrub_corrected;
  logic scrub_uncorrectable;
  logic protocol_error;
  logic scrub_pass;
  logic inject_armed;
  logic inject_store;
  logic [63:0] inject_flip;
  logic inject_done;
  logic [7:0] log_valid;
  logic [7:0][22:0] log_info;
  logic [7:0][31:0] log_address;

  tou_regs #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_wdata         (access_wdata),
    .access_rdata         (access_rdata),
    .auto_mask            (auto_mask),
    .scrub_enable         (scrub_enable),
    .iso_threshold        (iso_threshold),
    .scrub_interval       (scrub_interval),
    .ctl_masked           (masked[0]),
    .ctl_fenced           (fenced[0]),
    .ctl_flagged          (flagged[0]),
    .dma_masked           (masked[1]),
    .dma_fenced           (fenced[1]),
    .dma_flagged          (flagged[1]),
    .ctl_clear_mask       (clear_mask[0]),
    .ctl_clear_fence      (clear_fence[0]),
    .ctl_clear_flagged    (clear_flagged[0]),
    .dma_clear_mask       (clear_mask[1]),
    .dma_clear_fence      (clear_fence[1]),
    .dma_clear_flagged    (clear_flagged[1]),
    .init_done            (init_done),
    .entries_in_use       (entries_in_use),
    .rob_corrected        (rob_corrected),
    .rob_uncorrectable    (rob_uncorrectable),
    .reissue              (reissue_event),
    .replay_corrected     (replay_corrected),
    .replay_uncorrectable (replay_uncorrectable),
    .scrub_corrected      (scrub_corrected),
    .scrub_uncorrectable  (scrub_uncorrectable),
    .vote_disagreement    (|disagree_event),
    .protocol_error       (protocol_error),
    .scrub_pass           (scrub_pass),
    .inject_armed         (inject_armed),
    .inject_store         (inject_store),
    .inject_flip          (inject_flip),
    .inject_done          (inject_done),
    .log_valid            (log_valid),
    .log_info             (log_info),
    .log_address          (log_address)
  );

  // voter log sources
  assign log_valid[2] = flag_event[0];
  assign log_info[2] = {flag_ports[0], 15'd0, 1'b0, 4'd4};
  assign log_address[2] = '0;
  assign log_valid[3] = flag_event[1];
  assign log_info[3] = {flag_ports[1], 15'd0, 1'b1, 4'd4};
  assign log_address[3] = '0;
  assign log_valid[4] = fence_event[0];
  assign log_info[4] = {3'd0, 15'd0, 1'b0, 4'd5};
  assign log_address[4] = '0;
  assign log_valid[5] = fence_event[1];
  assign log_info[5] = {3'd0, 15'd0, 1'b1, 4'd5};
  assign log_address[5] = '0;

  // tracker state
  logic [63:0] entry_valid;
  logic [63:0] entry_write;
  logic [63:0] entry_master;
  logic [63:0] entry_iso;
  logic [63:0][3:0] entry_id;
  logic [63:0] entry_device;
  logic [63:0] entry_synthetic;
  logic [63:0][7:0] entry_length;
  logic [63:0] entry_head;
  logic [63:0][5:0] entry_successor;
  logic [63:0] entry_successor_valid;
  logic [63:0] entry_queued;
  logic [63:0] entry_issued;
  logic [63:0][4:0] entry_received;
  logic [63:0][7:0] entry_sent;
  logic [63:0] entry_all_sent;
  logic [63:0][1:0] entry_reissues;
  logic [63:0] entry_reissue_pending;
  logic [63:0][1:0] entry_resp;
  logic [63:0] entry_wdone;
  logic [63:0][5:0] stream_head;

  // allocation
  logic alloc_valid;
  logic [5:0] alloc_entry;
  logic alloc_write;
  logic alloc_master;
  logic alloc_iso;
  logic [3:0] alloc_id;
  logic alloc_device;
  logic alloc_synthetic;
  logic alloc_queued;
  logic [7:0] alloc_length;
  logic [5:0] alloc_block;
  logic alloc_spans;
  logic [3:0][3:0] lookup_id;
  logic [3:0][5:0] lookup_tail;
  logic [3:0] lookup_busy;
  logic link_valid;
  logic [5:0] link_entry;
  logic [5:0] link_stream;
  logic [5:0] link_tail;
  logic link_busy;
  logic [5:0] link_block;
  logic link_spans;
  logic link_overlap;
  logic iso_read_coming;
  logic [1:0] read_queue_push;
  logic read_queue_ordered;
  logic [1:0] write_queue_push;
  logic write_queue_iso;
  logic [6:0] write_queue_sequence;
  logic [1:0] descriptor_push;
  logic descriptor_drain;
  logic descriptor_fenced;
  logic [3:0] request_id;
  logic [55:0] request_header;
  logic [1:0][2:0] read_queue_free;
  logic [1:0][2:0] write_queue_free;
  logic [1:0][6:0] descriptor_free;

  // retires and progress
  logic read_retire_valid;
  logic [5:0] read_retire_entry;
  logic [4:0] read_retire_stream;
  logic write_retire_valid;
  logic [5:0] write_retire_entry;
  logic [4:0] write_retire_stream;
  logic ar_issue_valid;
  logic [5:0] ar_issue_entry;
  logic ar_issue_sent;
  logic aw_issue_valid;
  logic [5:0] aw_issue_entry;
  logic aw_issue_sent;
  logic beat_valid;
  logic [5:0] beat_entry;
  logic [63:0] beat_select;
  logic [63:0] beat_release_select;
  logic beat_last;
  logic [1:0] beat_resp;
  logic launch_valid;
  logic [5:0] launch_entry;
  logic [7:0] launch_sent;
  logic launch_last;
  logic rewind_valid;
  logic [5:0] rewind_entry;
  logic [3:0] rewind_beat;
  logic [63:0] restart_mask;
  logic reissue_request_valid;
  logic [5:0] reissue_request_entry;
  logic [63:0] reissue_start_select;
  logic header_fail_valid;
  logic [5:0] header_fail_entry;
  logic [1:0] wdone_valid;
  logic [1:0][5:0] wdone_entry;
  logic fenced_b_valid;
  logic [5:0] fenced_b_entry;

  tou_alloc #(
    .DEPTH (TRACKER_DEPTH)
  ) u_alloc (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .init_done            (init_done),
    .iso_threshold        (iso_threshold),
    .fenced               (fenced),
    .ar_valid             (ar_valid),
    .ar_ready             (ar_ready),
    .ar_id                (ar_id),
    .ar_addr              (ar_addr),
    .ar_len               (ar_len),
    .ar_size              (ar_size),
    .ar_burst             (ar_burst),
    .ar_cache             (ar_cache),
    .ar_prot              (ar_prot),
    .ar_qos               (ar_qos),
    .ar_fenced            (ar_fenced),
    .aw_valid             (aw_valid),
    .aw_ready             (aw_ready),
    .aw_id                (aw_id),
    .aw_addr              (aw_addr),
    .aw_len               (aw_len),
    .aw_size              (aw_size),
    .aw_burst             (aw_burst),
    .aw_cache             (aw_cache),
    .aw_prot              (aw_prot),
    .aw_qos               (aw_qos),
    .aw_fenced            (aw_fenced),
    .read_retire_valid    (read_retire_valid),
    .read_retire_entry    (read_retire_entry),
    .write_retire_valid   (write_retire_valid),
    .write_retire_entry   (write_retire_entry),
    .entries_in_use       (entries_in_use),
    .read_queue_free      (read_queue_free),
    .write_queue_free     (write_queue_free),
    .descriptor_free      (descriptor_free),
    .alloc_valid          (alloc_valid),
    .alloc_entry          (alloc_entry),
    .alloc_write          (alloc_write),
    .alloc_master         (alloc_master),
    .alloc_iso            (alloc_iso),
    .alloc_id             (alloc_id),
    .alloc_device         (alloc_device),
    .alloc_synthetic      (alloc_synthetic),
    .alloc_queued         (alloc_queued),
    .alloc_length         (alloc_length),
    .alloc_block          (alloc_block),
    .alloc_spans          (alloc_spans),
    .lookup_id            (lookup_id),
    .lookup_tail          (lookup_tail),
    .lookup_busy          (lookup_busy),
    .link_valid           (link_valid),
    .link_entry           (link_entry),
    .link_stream          (link_stream),
    .link_tail            (link_tail),
    .link_busy            (link_busy),
    .link_block           (link_block),
    .link_spans           (link_spans),
    .link_overlap         (link_overlap),
    .iso_read_coming      (iso_read_coming),
    .read_queue_push      (read_queue_push),
    .read_queue_ordered   (read_queue_ordered),
    .write_queue_push     (write_queue_push),
    .write_queue_iso      (write_queue_iso),
    .write_queue_sequence (write_queue_sequence),
    .descriptor_push      (descriptor_push),
    .descriptor_drain     (descriptor_drain),
    .descriptor_fenced    (descriptor_fenced),
    .request_id           (request_id),
    .request_header       (request_header),
    .protocol_error       (protocol_error),
    .log_valid            (log_valid[6]),
    .log_info             (log_info[6]),
    .log_address          (log_address[6])
  );

  tou_tracker #(
    .DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .alloc_valid           (alloc_valid),
    .alloc_entry           (alloc_entry),
    .alloc_write           (alloc_write),
    .alloc_master          (alloc_master),
    .alloc_iso             (alloc_iso),
    .alloc_id              (alloc_id),
    .alloc_device          (alloc_device),
    .alloc_synthetic       (alloc_synthetic),
    .alloc_queued          (alloc_queued),
    .alloc_length          (alloc_length),
    .alloc_block           (alloc_block),
    .alloc_spans           (alloc_spans),
    .lookup_id             (lookup_id),
    .lookup_tail           (lookup_tail),
    .lookup_busy           (lookup_busy),
    .link_valid            (link_valid),
    .link_entry            (link_entry),
    .link_stream           (link_stream),
    .link_tail             (link_tail),
    .link_busy             (link_busy),
    .link_block            (link_block),
    .link_spans            (link_spans),
    .link_overlap          (link_overlap),
    .ar_issue_valid        (ar_issue_valid),
    .ar_issue_entry        (ar_issue_entry),
    .ar_issue_sent         (ar_issue_sent),
    .aw_issue_valid        (aw_issue_valid),
    .aw_issue_entry        (aw_issue_entry),
    .aw_issue_sent         (aw_issue_sent),
    .beat_select           (beat_select),
    .beat_last             (beat_last),
    .beat_resp             (beat_resp),
    .launch_valid          (launch_valid),
    .launch_entry          (launch_entry),
    .launch_sent           (launch_sent),
    .launch_last           (launch_last),
    .rewind_valid          (rewind_valid),
    .rewind_entry          (rewind_entry),
    .rewind_beat           (rewind_beat),
    .restart_mask          (restart_mask),
    .reissue_request_valid (reissue_request_valid),
    .reissue_request_entry (reissue_request_entry),
    .read_retire_valid     (read_retire_valid),
    .read_retire_entry     (read_retire_entry),
    .read_retire_stream    (read_retire_stream),
    .reissue_start_select  (reissue_start_select),
    .header_fail_valid     (header_fail_valid),
    .header_fail_entry     (header_fail_entry),
    .wdone_valid           (wdone_valid),
    .wdone_entry           (wdone_entry),
    .fenced_b_valid        (fenced_b_valid),
    .fenced_b_entry        (fenced_b_entry),
    .write_retire_valid    (write_retire_valid),
    .write_retire_entry    (write_retire_entry),
    .write_retire_stream   (write_retire_stream),
    .fence_event           (fence_event),
    .entry_valid           (entry_valid),
    .entry_write           (entry_write),
    .entry_master          (entry_master),
    .entry_iso             (entry_iso),
    .entry_id              (entry_id),
    .entry_device          (entry_device),
    .entry_synthetic       (entry_synthetic),
    .entry_length          (entry_length),
    .entry_head            (entry_head),
    .entry_successor       (entry_successor),
    .entry_successor_valid (entry_successor_valid),
    .entry_queued          (entry_queued),
    .entry_issued          (entry_issued),
    .entry_received        (entry_received),
    .entry_sent            (entry_sent),
    .entry_all_sent        (entry_all_sent),
    .entry_reissues        (entry_reissues),
    .entry_reissue_pending (entry_reissue_pending),
    .entry_resp            (entry_resp),
    .entry_wdone           (entry_wdone),
    .stream_head           (stream_head)
  );

  // downstream requests
  logic reissue_valid;
  logic [5:0] reissue_entry;
  logic reissue_iso;
  logic [55:0] reissue_header;
  logic reissue_accept;
  logic reissue_sent;
  logic [6:0] order_free;
  logic [1:0] generating;
  logic [1:0] aw_waiting;
  logic order_push;
  logic order_master;
  logic [3:0] order_length;

  tou_issue u_issue (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .fence_event          (fence_event),
    .read_queue_push      (read_queue_push),
    .read_queue_ordered   (read_queue_ordered),
    .write_queue_push     (write_queue_push),
    .write_queue_iso      (write_queue_iso),
    .write_queue_sequence (write_queue_sequence),
    .request_entry        (link_entry),
    .request_master       (alloc_master),
    .request_id           (request_id),
    .request_header       (request_header),
    .read_queue_free      (read_queue_free),
    .write_queue_free     (write_queue_free),
    .iso_read_coming      (iso_read_coming),
    .reissue_valid        (reissue_valid),
    .reissue_entry        (reissue_entry),
    .reissue_iso          (reissue_iso),
    .reissue_header       (reissue_header),
    .reissue_accept       (reissue_accept),
    .reissue_sent         (reissue_sent),
    .entry_head           (entry_head),
    .ar_issue_valid       (ar_issue_valid),
    .ar_issue_entry       (ar_issue_entry),
    .ar_issue_sent        (ar_issue_sent),
    .aw_issue_valid       (aw_issue_valid),
    .aw_issue_entry       (aw_issue_entry),
    .aw_issue_sent        (aw_issue_sent),
    .order_free           (order_free),
    .generating           (generating),
    .aw_waiting           (aw_waiting),
    .order_push           (order_push),
    .order_master         (order_master),
    .order_length         (order_length),
    .mem_arid             (mem_arid),
    .mem_araddr           (mem_araddr),
    .mem_arlen            (mem_arlen),
    .mem_arsize           (mem_arsize),
    .mem_arburst          (mem_arburst),
    .mem_arlock           (mem_arlock),
    .mem_arcache          (mem_arcache),
    .mem_arprot           (mem_arprot),
    .mem_arqos            (mem_arqos),
    .mem_arvalid          (mem_arvalid),
    .mem_arready          (mem_arready),
    .mem_awid             (mem_awid),
    .mem_awaddr           (mem_awaddr),
    .mem_awlen            (mem_awlen),
    .mem_awsize           (mem_awsize),
    .mem_awburst          (mem_awburst),
    .mem_awlock           (mem_awlock),
    .mem_awcache          (mem_awcache),
    .mem_awprot           (mem_awprot),
    .mem_awqos            (mem_awqos),
    .mem_awvalid          (mem_awvalid),
    .mem_awready          (mem_awready)
  );

  // write data and responses
  tou_wdata #(
    .DEPTH (TRACKER_DEPTH)
  ) u_wdata (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .init_done         (init_done),
    .fenced            (fenced),
    .fence_event       (fence_event),
    .vote_ready        (wready),
    .w_valid           (w_valid),
    .w_ready           (w_ready),
    .w_data            (w_data),
    .w_strb            (w_strb),
    .w_last            (w_last),
    .descriptor_push   (descriptor_push),
    .descriptor_drain  (descriptor_drain),
    .descriptor_fenced (descriptor_fenced),
    .descriptor_entry  (link_entry),
    .descriptor_free   (descriptor_free),
    .entry_length      (entry_length),
    .order_push        (order_push),
    .order_master      (order_master),
    .order_length      (order_length),
    .order_free        (order_free),
    .aw_waiting        (aw_waiting),
    .generating        (generating),
    .wdone_valid       (wdone_valid),
    .wdone_entry       (wdone_entry),
    .mem_wdata         (mem_wdata),
    .mem_wstrb         (mem_wstrb),
    .mem_wlast         (mem_wlast),
    .mem_wvalid        (mem_wvalid),
    .mem_wready        (mem_wready)
  );

  tou_bresp u_bresp (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .init_done           (init_done),
    .fence_event         (fence_event),
    .mem_bid             (mem_bid),
    .mem_bresp           (mem_bresp),
    .mem_bvalid          (mem_bvalid),
    .mem_bready          (mem_bready),
    .entry_valid         (entry_valid),
    .entry_write         (entry_write),
    .entry_master        (entry_master),
    .entry_id            (entry_id),
    .entry_head          (entry_head),
    .entry_synthetic     (entry_synthetic),
    .entry_wdone         (entry_wdone),
    .entry_queued        (entry_queued),
    .entry_issued        (entry_issued),
    .stream_head         (stream_head),
    .write_retire_valid  (write_retire_valid),
    .write_retire_entry  (write_retire_entry),
    .write_retire_stream (write_retire_stream),
    .fenced_b_valid      (fenced_b_valid),
    .fenced_b_entry      (fenced_b_entry),
    .b_valid             (b_valid),
    .b_id                (b_id),
    .b_resp              (b_resp),
    .b_ready             (b_ready)
  );

  // reorder buffer
  logic init_active;
  logic [9:0] init_row;
  logic beat_write_valid;
  logic [9:0] beat_write_row;
  logic release_read;
  logic [9:0] release_row;
  logic rob_inject_done;
  logic rob_scrub_read_request;
  logic [9:0] rob_scrub_read_row;
  logic rob_scrub_read_taken;
  logic rob_scrub_write_request;
  logic [9:0] rob_scrub_write_row;
  logic [39:0] rob_scrub_write_word;
  logic rob_scrub_write_done;
  logic rob_result_release;
  logic rob_result_scrub;
  logic rob_result_dropped;
  logic [31:0] rob_result_data;
  logic rob_result_poison;
  logic [39:0] rob_result_word;
  logic rob_result_single;
  logic rob_result_double;

  tou_rob u_rob (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_mode           (scan_mode),
    .init_done           (init_done),
    .init_active         (init_active),
    .init_row            (init_row),
    .mem_rid             (mem_rid),
    .mem_rdata           (mem_rdata),
    .mem_rresp           (mem_rresp),
    .mem_rlast           (mem_rlast),
    .mem_rvalid          (mem_rvalid),
    .mem_rready          (mem_rready),
    .beat_valid          (beat_valid),
    .beat_entry          (beat_entry),
    .beat_select         (beat_select),
    .beat_release_select (beat_release_select),
    .beat_last           (beat_last),
    .beat_resp           (beat_resp),
    .entry_received      (entry_received),
    .beat_write_valid    (beat_write_valid),
    .beat_write_row      (beat_write_row),
    .inject_armed        (inject_armed),
    .inject_store        (inject_store),
    .inject_flip         (inject_flip),
    .inject_done         (rob_inject_done),
    .release_read        (release_read),
    .release_row         (release_row),
    .scrub_read_request  (rob_scrub_read_request),
    .scrub_read_row      (rob_scrub_read_row),
    .scrub_read_taken    (rob_scrub_read_taken),
    .scrub_write_request (rob_scrub_write_request),
    .scrub_write_row     (rob_scrub_write_row),
    .scrub_write_word    (rob_scrub_write_word),
    .scrub_write_done    (rob_scrub_write_done),
    .result_release      (rob_result_release),
    .result_scrub        (rob_result_scrub),
    .result_dropped      (rob_result_dropped),
    .result_data         (rob_result_data),
    .result_poison       (rob_result_poison),
    .result_word         (rob_result_word),
    .result_single       (rob_result_single),
    .result_double       (rob_result_double)
  );

  // release
  logic rob_result_single_release;
  logic rob_result_double_release;
  logic error_valid;
  logic [3:0] error_cause;
  logic [5:0] error_entry;
  logic [3:0] error_beat;
  logic error_master;
  logic [3:0] error_id;

  assign rob_result_single_release = rob_result_release && rob_result_single;
  assign rob_result_double_release = rob_result_release && rob_result_double;

  tou_release u_release (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .fence_event           (fence_event),
    .beat_valid            (beat_valid),
    .beat_entry            (beat_entry),
    .beat_select           (beat_release_select),
    .beat_last             (beat_last),
    .entry_valid           (entry_valid),
    .entry_write           (entry_write),
    .entry_master          (entry_master),
    .entry_id              (entry_id),
    .entry_device          (entry_device),
    .entry_synthetic       (entry_synthetic),
    .entry_length          (entry_length),
    .entry_head            (entry_head),
    .entry_successor       (entry_successor),
    .entry_successor_valid (entry_successor_valid),
    .entry_queued          (entry_queued),
    .entry_issued          (entry_issued),
    .entry_received        (entry_received),
    .entry_sent            (entry_sent),
    .entry_all_sent        (entry_all_sent),
    .entry_reissues        (entry_reissues),
    .entry_reissue_pending (entry_reissue_pending),
    .entry_resp            (entry_resp),
    .launch_valid          (launch_valid),
    .launch_entry          (launch_entry),
    .launch_sent           (launch_sent),
    .launch_last           (launch_last),
    .rewind_valid          (rewind_valid),
    .rewind_entry          (rewind_entry),
    .rewind_beat           (rewind_beat),
    .restart_mask          (restart_mask),
    .reissue_request_valid (reissue_request_valid),
    .reissue_request_entry (reissue_request_entry),
    .read_retire_valid     (read_retire_valid),
    .read_retire_entry     (read_retire_entry),
    .read_retire_stream    (read_retire_stream),
    .release_read          (release_read),
    .release_row           (release_row),
    .result_data           (rob_result_data),
    .result_poison         (rob_result_poison),
    .result_single         (rob_result_single_release),
    .result_double         (rob_result_double_release),
    .rob_corrected         (rob_corrected),
    .rob_uncorrectable     (rob_uncorrectable),
    .error_valid           (error_valid),
    .error_cause           (error_cause),
    .error_entry           (error_entry),
    .error_beat            (error_beat),
    .error_master          (error_master),
    .error_id              (error_id),
    .r_valid               (r_valid),
    .r_id                  (r_id),
    .r_data                (r_data),
    .r_resp                (r_resp),
    .r_last                (r_last),
    .r_ready               (r_ready)
  );

  // replay store
  logic header_written;
  logic [7:0] header_written_row;
  logic replay_inject_done;
  logic replay_scrub_read_request;
  logic [7:0] replay_scrub_read_row;
  logic replay_scrub_read_taken;
  logic replay_scrub_write_request;
  logic [7:0] replay_scrub_write_row;
  logic [63:0] replay_scrub_write_word;
  logic replay_scrub_write_done;
  logic replay_result_scrub;
  logic replay_result_dropped;
  logic [63:0] replay_result_word;
  logic replay_result_single;
  logic replay_result_double;

  tou_replay u_replay (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_mode             (scan_mode),
    .init_active           (init_active),
    .init_row              (init_row),
    .header_write_valid    (link_valid),
    .header_write_entry    (link_entry),
    .header_write_data     (request_header),
    .header_written        (header_written),
    .header_written_row    (header_written_row),
    .inject_armed          (inject_armed),
    .inject_store          (inject_store),
    .inject_flip           (inject_flip),
    .inject_done           (replay_inject_done),
    .entry_valid           (entry_valid),
    .entry_master          (entry_master),
    .entry_iso             (entry_iso),
    .entry_id              (entry_id),
    .entry_synthetic       (entry_synthetic),
    .entry_issued          (entry_issued),
    .entry_sent            (entry_sent),
    .entry_reissue_pending (entry_reissue_pending),
    .reissue_start_select  (reissue_start_select),
    .header_fail_valid     (header_fail_valid),
    .header_fail_entry     (header_fail_entry),
    .reissue_valid         (reissue_valid),
    .reissue_entry         (reissue_entry),
    .reissue_iso           (reissue_iso),
    .reissue_header        (reissue_header),
    .reissue_accept        (reissue_accept),
    .replay_corrected      (replay_corrected),
    .replay_uncorrectable  (replay_uncorrectable),
    .error_valid           (error_valid),
    .error_cause           (error_cause),
    .error_entry           (error_entry),
    .error_beat            (error_beat),
    .error_master          (error_master),
    .error_id              (error_id),
    .log_valid             (log_valid[1:0]),
    .log_info              (log_info[1:0]),
    .log_address           (log_address[1:0]),
    .scrub_read_request    (replay_scrub_read_request),
    .scrub_read_row        (replay_scrub_read_row),
    .scrub_read_taken      (replay_scrub_read_taken),
    .scrub_write_request   (replay_scrub_write_request),
    .scrub_write_row       (replay_scrub_write_row),
    .scrub_write_word      (replay_scrub_write_word),
    .scrub_write_done      (replay_scrub_write_done),
    .result_scrub          (replay_result_scrub),
    .result_dropped        (replay_result_dropped),
    .result_word           (replay_result_word),
    .result_single         (replay_result_single),
    .result_double         (replay_result_double)
  );

  assign inject_done = rob_inject_done || replay_inject_done;
  assign reissue_event = reissue_sent;

  // scrubber
  tou_scrub #(
    .DEPTH (TRACKER_DEPTH)
  ) u_scrub (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .init_done             (init_done),
    .scrub_enable          (scrub_enable),
    .scrub_interval        (scrub_interval),
    .rob_read_request      (rob_scrub_read_request),
    .rob_read_row          (rob_scrub_read_row),
    .rob_read_taken        (rob_scrub_read_taken),
    .rob_write_request     (rob_scrub_write_request),
    .rob_write_row         (rob_scrub_write_row),
    .rob_write_word        (rob_scrub_write_word),
    .rob_write_done        (rob_scrub_write_done),
    .rob_result_valid      (rob_result_scrub),
    .rob_result_dropped    (rob_result_dropped),
    .rob_result_word       (rob_result_word),
    .rob_result_single     (rob_result_single),
    .rob_result_double     (rob_result_double),
    .rob_port0_write       (beat_write_valid),
    .rob_port0_row         (beat_write_row),
    .replay_read_request   (replay_scrub_read_request),
    .replay_read_row       (replay_scrub_read_row),
    .replay_read_taken     (replay_scrub_read_taken),
    .replay_write_request  (replay_scrub_write_request),
    .replay_write_row      (replay_scrub_write_row),
    .replay_write_word     (replay_scrub_write_word),
    .replay_write_done     (replay_scrub_write_done),
    .replay_result_valid   (replay_result_scrub),
    .replay_result_dropped (replay_result_dropped),
    .replay_result_word    (replay_result_word),
    .replay_result_single  (replay_result_single),
    .replay_result_double  (replay_result_double),
    .replay_port0_write    (header_written),
    .replay_port0_row      (header_written_row),
    .scrub_corrected       (scrub_corrected),
    .scrub_uncorrectable   (scrub_uncorrectable),
    .scrub_pass            (scrub_pass),
    .log_valid             (log_valid[7]),
    .log_info              (log_info[7])
  );

  assign log_address[7] = '0;

  // the flow stitches the scan chains
  assign scan_out = '0;

  // stream pass-through
  tou_stream u_stream (
    .clk      (stream_clk),
    .data_in  (stream_in),
    .data_out (stream_out)
  );

endmodule
