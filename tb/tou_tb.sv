`define TOU_UPSTREAM(prefix, m, c) \
    .prefix``_awid    (port_in[m][c].aw.id), \
    .prefix``_awaddr  (port_in[m][c].aw.addr), \
    .prefix``_awlen   (port_in[m][c].aw.len), \
    .prefix``_awsize  (port_in[m][c].aw.size), \
    .prefix``_awburst (port_in[m][c].aw.burst), \
    .prefix``_awlock  (port_in[m][c].aw.lock), \
    .prefix``_awcache (port_in[m][c].aw.cache), \
    .prefix``_awprot  (port_in[m][c].aw.prot), \
    .prefix``_awqos   (port_in[m][c].aw.qos), \
    .prefix``_awvalid (port_in[m][c].awvalid), \
    .prefix``_awready (bus.port_out[m][c].awready), \
    .prefix``_wdata   (port_in[m][c].w.data), \
    .prefix``_wstrb   (port_in[m][c].w.strb), \
    .prefix``_wlast   (port_in[m][c].w.last), \
    .prefix``_wvalid  (port_in[m][c].wvalid), \
    .prefix``_wready  (bus.port_out[m][c].wready), \
    .prefix``_bid     (bus.port_out[m][c].bid), \
    .prefix``_bresp   (bus.port_out[m][c].bresp), \
    .prefix``_bvalid  (bus.port_out[m][c].bvalid), \
    .prefix``_bready  (port_in[m][c].bready), \
    .prefix``_arid    (port_in[m][c].ar.id), \
    .prefix``_araddr  (port_in[m][c].ar.addr), \
    .prefix``_arlen   (port_in[m][c].ar.len), \
    .prefix``_arsize  (port_in[m][c].ar.size), \
    .prefix``_arburst (port_in[m][c].ar.burst), \
    .prefix``_arlock  (port_in[m][c].ar.lock), \
    .prefix``_arcache (port_in[m][c].ar.cache), \
    .prefix``_arprot  (port_in[m][c].ar.prot), \
    .prefix``_arqos   (port_in[m][c].ar.qos), \
    .prefix``_arvalid (port_in[m][c].arvalid), \
    .prefix``_arready (bus.port_out[m][c].arready), \
    .prefix``_rid     (bus.port_out[m][c].rid), \
    .prefix``_rdata   (bus.port_out[m][c].rdata), \
    .prefix``_rresp   (bus.port_out[m][c].rresp), \
    .prefix``_rlast   (bus.port_out[m][c].rlast), \
    .prefix``_rvalid  (bus.port_out[m][c].rvalid), \
    .prefix``_rready  (port_in[m][c].rready)

module tou_tb;

  import tou_master_model::*;
  import tou_memory_model::*;
  import tou_tests::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime STREAM_PERIOD = 16.0ns;
  localparam realtime REG_PERIOD = 50.0ns;

  real period_ns = 12.5;
  logic clk = 0;
  logic stream_clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  port_drive_t port_in [2][3];
  memory_drive_t mem_in;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [263:0] stream_in;
  logic [263:0] stream_out;
  logic [7:0] scan_out;
  int stream_errors;

  tou_bench_if bus (
    .clk     (clk),
    .reg_clk (reg_clk)
  );

  tou dut (
    .clk          (clk),
    .rst_n        (rst_n),
    `TOU_UPSTREAM(ctl0, 0, 0),
    `TOU_UPSTREAM(ctl1, 0, 1),
    `TOU_UPSTREAM(ctl2, 0, 2),
    `TOU_UPSTREAM(dma0, 1, 0),
    `TOU_UPSTREAM(dma1, 1, 1),
    `TOU_UPSTREAM(dma2, 1, 2),
    .mem_awid     (bus.mem_out.aw.id),
    .mem_awaddr   (bus.mem_out.aw.addr),
    .mem_awlen    (bus.mem_out.aw.len),
    .mem_awsize   (bus.mem_out.aw.size),
    .mem_awburst  (bus.mem_out.aw.burst),
    .mem_awlock   (bus.mem_out.aw.lock),
    .mem_awcache  (bus.mem_out.aw.cache),
    .mem_awprot   (bus.mem_out.aw.prot),
    .mem_awqos    (bus.mem_out.aw.qos),
    .mem_awvalid  (bus.mem_out.awvalid),
    .mem_awready  (mem_in.awready),
    .mem_wdata    (bus.mem_out.w.data),
    .mem_wstrb    (bus.mem_out.w.strb),
    .mem_wlast    (bus.mem_out.w.last),
    .mem_wvalid   (bus.mem_out.wvalid),
    .mem_wready   (mem_in.wready),
    .mem_bid      (mem_in.bid),
    .mem_bresp    (mem_in.bresp),
    .mem_bvalid   (mem_in.bvalid),
    .mem_bready   (bus.mem_out.bready),
    .mem_arid     (bus.mem_out.ar.id),
    .mem_araddr   (bus.mem_out.ar.addr),
    .mem_arlen    (bus.mem_out.ar.len),
    .mem_arsize   (bus.mem_out.ar.size),
    .mem_arburst  (bus.mem_out.ar.burst),
    .mem_arlock   (bus.mem_out.ar.lock),
    .mem_arcache  (bus.mem_out.ar.cache),
    .mem_arprot   (bus.mem_out.ar.prot),
    .mem_arqos    (bus.mem_out.ar.qos),
    .mem_arvalid  (bus.mem_out.arvalid),
    .mem_arready  (mem_in.arready),
    .mem_rid      (mem_in.rid),
    .mem_rdata    (mem_in.rdata),
    .mem_rresp    (mem_in.rresp),
    .mem_rlast    (mem_in.rlast),
    .mem_rvalid   (mem_in.rvalid),
    .mem_rready   (bus.mem_out.rready),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (bus.reg_ack),
    .reg_rdata    (bus.reg_rdata),
    .stream_clk   (stream_clk),
    .stream_in    (stream_in),
    .stream_out   (stream_out),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  tou_stream_check u_stream (
    .stream_clk (stream_clk),
    .stream_in  (stream_in),
    .stream_out (stream_out),
    .checked    (bus.stream_checked),
    .errors     (stream_errors)
  );

  // the three clocks are asynchronous, so each starts at its own phase
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns * 0.31ns);
    forever begin
      clk = 1;
      #(period_ns * 0.5ns);
      clk = 0;
      #(period_ns * 0.5ns);
    end
  end

  initial begin
    #3.7ns;
    forever begin
      stream_clk = 1;
      #(STREAM_PERIOD / 2);
      stream_clk = 0;
      #(STREAM_PERIOD / 2);
    end
  end

  initial begin
    #11.3ns;
    forever begin
      reg_clk = 1;
      #(REG_PERIOD / 2);
      reg_clk = 0;
      #(REG_PERIOD / 2);
    end
  end

  tou_tests bench;

  initial begin
    for (int m = 0; m < 2; m++)
      for (int c = 0; c < 3; c++)
        port_in[m][c] = '0;
    mem_in = '0;
    bench = new(bus);
    bench.run();
    verdict();
  end

  // inputs a fifth of a period after the edge, resets at 0.45, outputs read at 0.7
  always @(posedge clk) begin
    #(period_ns * 0.2ns);
    bench.apply();
    port_in = bench.port_drive;
    mem_in = bench.memory_pins;
    #(period_ns * 0.25ns);
    if (rst_n !== bench.rst_n_value) begin
      rst_n = bench.rst_n_value;
      bench.core_reset_applied();
    end
    #(period_ns * 0.25ns);
    bench.sample();
    if (bench.watchdog_fired)
      verdict();
  end

  // register requester: drives 10 ns after the reg_clk edge, samples at 35 ns
  always @(posedge reg_clk) begin
    #10ns;
    if (reg_rst_n !== bench.reg_rst_n_value) begin
      reg_rst_n = bench.reg_rst_n_value;
      bench.reg_reset_applied();
    end
    bench.register_drive();
    reg_req = bench.reg_req_value;
    reg_we = bench.reg_we_value;
    reg_addr = bench.reg_addr_value;
    reg_wdata = bench.reg_wdata_value;
    #25ns;
    bench.register_sample();
  end

  function automatic void verdict();
    int total = bench.board.errors + stream_errors;
    if (bus.stream_checked < 100) begin
      $display("ERROR: stream bus checked on only %0d cycles", bus.stream_checked);
      total++;
    end
    $display("%s: %0d cycles, %0d R beats and %0d B checked, %0d AR and %0d AW on mem_, %0d stream cycles, %0d errors",
             bench.test_name, bench.cycle, bench.board.read_beats[0] + bench.board.read_beats[1],
             bench.board.write_responses[0] + bench.board.write_responses[1], bench.memory.ar_count,
             bench.memory.aw_count, bus.stream_checked, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
