`timescale 1ns/1ps

module tou_voter_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.25 clk = ~clk;

  // ports of the block
  logic [11:0] awid;
  logic [95:0] awaddr;
  logic [23:0] awlen;
  logic [8:0] awsize;
  logic [5:0] awburst;
  logic [2:0] awlock;
  logic [11:0] awcache;
  logic [8:0] awprot;
  logic [11:0] awqos;
  logic [2:0] awvalid;
  logic [95:0] wdata;
  logic [11:0] wstrb;
  logic [2:0] wlast;
  logic [2:0] wvalid;
  logic [2:0] bready;
  logic [11:0] arid;
  logic [95:0] araddr;
  logic [23:0] arlen;
  logic [8:0] arsize;
  logic [5:0] arburst;
  logic [2:0] arlock;
  logic [11:0] arcache;
  logic [8:0] arprot;
  logic [11:0] arqos;
  logic [2:0] arvalid;
  logic [2:0] rready;
  logic awready;
  logic wready;
  logic arready;
  logic aw_valid;
  logic aw_ready;
  logic [3:0] aw_id;
  logic [31:0] aw_addr;
  logic [7:0] aw_len;
  logic [2:0] aw_size;
  logic [1:0] aw_burst;
  logic aw_lock;
  logic [3:0] aw_cache;
  logic [2:0] aw_prot;
  logic [3:0] aw_qos;
  logic aw_fenced;
  logic w_valid;
  logic w_ready;
  logic [31:0] w_data;
  logic [3:0] w_strb;
  logic w_last;
  logic ar_valid;
  logic ar_ready;
  logic [3:0] ar_id;
  logic [31:0] ar_addr;
  logic [7:0] ar_len;
  logic [2:0] ar_size;
  logic [1:0] ar_burst;
  logic ar_lock;
  logic [3:0] ar_cache;
  logic [2:0] ar_prot;
  logic [3:0] ar_qos;
  logic ar_fenced;
  logic b_valid;
  logic b_ready;
  logic r_valid;
  logic r_ready;
  logic auto_mask;
  logic [2:0] clear_mask;
  logic clear_fence;
  logic [2:0] clear_flagged;
  logic [2:0] masked;
  logic fenced;
  logic [2:0] flagged;
  logic disagree_event;
  logic flag_event;
  logic [2:0] flag_ports;
  logic fence_event;

  tou_voter dut (.*);

  // master as seen by each copy: the agreed value with a per-copy flip
  logic [60:0] aw_good;
  logic [36:0] w_good;
  logic [60:0] ar_good;
  logic aw_good_valid;
  logic w_good_valid;
  logic ar_good_valid;
  logic bready_good;
  logic rready_good;
  logic [2:0][60:0] aw_flip;
  logic [2:0][36:0] w_flip;
  logic [2:0][60:0] ar_flip;
  logic [2:0][4:0] handshake_flip;
  logic [2:0][60:0] aw_port;
  logic [2:0][36:0] w_port;
  logic [2:0][60:0] ar_port;
  logic [2:0][4:0] handshake_port;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      aw_port[c] = aw_good ^ aw_flip[c];
      w_port[c] = w_good ^ w_flip[c];
      ar_port[c] = ar_good ^ ar_flip[c];
      handshake_port[c] = {aw_good_valid, w_good_valid, ar_good_valid, bready_good, rready_good} ^ handshake_flip[c];
      {awid[c*4 +: 4], awaddr[c*32 +: 32], awlen[c*8 +: 8], awsize[c*3 +: 3], awburst[c*2 +: 2], awlock[c],
       awcache[c*4 +: 4], awprot[c*3 +: 3], awqos[c*4 +: 4]} = aw_port[c];
      {wdata[c*32 +: 32], wstrb[c*4 +: 4], wlast[c]} = w_port[c];
      {arid[c*4 +: 4], araddr[c*32 +: 32], arlen[c*8 +: 8], arsize[c*3 +: 3], arburst[c*2 +: 2], arlock[c],
       arcache[c*4 +: 4], arprot[c*3 +: 3], arqos[c*4 +: 4]} = ar_port[c];
      {awvalid[c], wvalid[c], arvalid[c], bready[c], rready[c]} = handshake_port[c];
    end
  end

  // reference vote
  function automatic logic [60:0] vote_word(input logic [2:0][60:0] x, input logic [2:0] mask);
    if (mask == 3'b000) begin
      return (x[0] & x[1]) | (x[0] & x[2]) | (x[1] & x[2]);
    end
    for (int c = 0; c < 3; c++) begin
      if (!mask[c]) begin
        return x[c];
      end
    end
    return '0;
  endfunction

  function automatic logic [4:0] vote_handshake(input logic [2:0][4:0] x, input logic [2:0] mask);
    if (mask == 3'b000) begin
      return (x[0] & x[1]) | (x[0] & x[2]) | (x[1] & x[2]);
    end
    return (x[0] | {5{mask[0]}}) & (x[1] | {5{mask[1]}}) & (x[2] | {5{mask[2]}});
  endfunction

  logic [60:0] aw_expected_word;
  logic [60:0] w_expected_word;
  logic [60:0] ar_expected_word;
  logic [4:0] handshake_expected;
  logic [2:0][60:0] w_port_wide;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      w_port_wide[c] = 61'(w_port[c]);
    end
    aw_expected_word = vote_word(aw_port, masked);
    w_expected_word = vote_word(w_port_wide, masked);
    ar_expected_word = vote_word(ar_port, masked);
    handshake_expected = vote_handshake(handshake_port, masked);
  end

  // scoreboard
  int errors = 0;
  int cycle = 0;
  logic [60:0] aw_queue[$];
  logic [36:0] w_queue[$];
  logic [60:0] ar_queue[$];
  int aw_sent = 0;
  int aw_received = 0;
  int w_received = 0;
  int ar_received = 0;
  logic [60:0] aw_last_out;
  logic aw_last_stalled = 1'b0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      aw_last_stalled <= 1'b0;
    end else begin
      if (b_ready !== handshake_expected[1] || r_ready !== handshake_expected[0]) begin
        fail($sformatf("b_ready %b r_ready %b, expected %b %b", b_ready, r_ready, handshake_expected[1],
                       handshake_expected[0]));
      end
      if (handshake_expected[4] && awready) begin
        aw_queue.push_back(aw_expected_word);
        aw_sent++;
      end
      if (handshake_expected[3] && wready) begin
        w_queue.push_back(w_expected_word[36:0]);
      end
      if (handshake_expected[2] && arready) begin
        ar_queue.push_back(ar_expected_word);
      end
      if (aw_last_stalled && (!aw_valid || {aw_id, aw_addr, aw_len, aw_size, aw_burst, aw_lock, aw_cache, aw_prot,
                                            aw_qos} !== aw_last_out)) begin
        fail("aw_valid or its payload changed before aw_ready");
      end
      aw_last_stalled <= aw_valid & ~aw_ready;
      aw_last_out <= {aw_id, aw_addr, aw_len, aw_size, aw_burst, aw_lock, aw_cache, aw_prot, aw_qos};
      if (aw_valid && aw_ready) begin
        if (aw_queue.size() == 0) begin
          fail("AW left the slice without entering it");
        end else if ({aw_id, aw_addr, aw_len, aw_size, aw_burst, aw_lock, aw_cache, aw_prot, aw_qos} !==
                     aw_queue.pop_front()) begin
          fail("AW payload differs from the vote");
        end
        aw_received++;
      end
      if (w_valid && w_ready) begin
        if (w_queue.size() == 0) begin
          fail("W left the slice without entering it");
        end else if ({w_data, w_strb, w_last} !== w_queue.pop_front()) begin
          fail("W payload differs from the vote");
        end
        w_received++;
      end
      if (ar_valid && ar_ready) begin
        if (ar_queue.size() == 0) begin
          fail("AR left the slice without entering it");
        end else if ({ar_id, ar_addr, ar_len, ar_size, ar_burst, ar_lock, ar_cache, ar_prot, ar_qos} !==
                     ar_queue.pop_front()) begin
          fail("AR payload differs from the vote");
        end
        ar_received++;
      end
    end
  end

  // traffic
  logic traffic_on = 1'b0;
  int valid_percent = 70;
  int ready_percent = 70;

  function automatic logic [60:0] random_word();
    return 61'({$urandom, $urandom});
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_good_valid <= 1'b0;
      w_good_valid  <= 1'b0;
      ar_good_valid <= 1'b0;
    end else if (traffic_on) begin
      if (!aw_good_valid || (handshake_expected[4] && awready)) begin
        aw_good_valid <= ($urandom % 100) < valid_percent;
        aw_good <= random_word();
      end
      if (!w_good_valid || (handshake_expected[3] && wready)) begin
        w_good_valid <= ($urandom % 100) < valid_percent;
        w_good <= 37'(random_word());
      end
      if (!ar_good_valid || (handshake_expected[2] && arready)) begin
        ar_good_valid <= ($urandom % 100) < valid_percent;
        ar_good <= random_word();
      end
      aw_ready <= ($urandom % 100) < ready_percent;
      w_ready <= ($urandom % 100) < ready_percent;
      ar_ready <= ($urandom % 100) < ready_percent;
      b_valid <= $urandom % 2 == 1;
      r_valid <= $urandom % 2 == 1;
      bready_good <= $urandom % 2 == 1;
      rready_good <= $urandom % 2 == 1;
    end
  end

  // helpers
  task automatic tick(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic expect_state(input logic [2:0] want_masked, input logic want_fenced, input logic [2:0] want_flagged,
                              input string where);
    if (masked !== want_masked || fenced !== want_fenced || flagged !== want_flagged) begin
      fail($sformatf("%s: masked %b fenced %b flagged %b, expected %b %b %b", where, masked, fenced, flagged,
                     want_masked, want_fenced, want_flagged));
    end
  endtask

  task automatic expect_events(input logic want_disagree, input logic want_flag, input logic [2:0] want_ports,
                               input logic want_fence, input string where);
    if (disagree_event !== want_disagree || flag_event !== want_flag || flag_ports !== want_ports ||
        fence_event !== want_fence) begin
      fail($sformatf("%s: events disagree %b flag %b ports %b fence %b, expected %b %b %b %b", where, disagree_event,
                     flag_event, flag_ports, fence_event, want_disagree, want_flag, want_ports, want_fence));
    end
  endtask

  task automatic expect_quiet(input int count, input string where);
    repeat (count) begin
      tick();
      expect_events(1'b0, 1'b0, 3'b000, 1'b0, where);
    end
  endtask

  task automatic clear_flips();
    aw_flip = '0;
    w_flip = '0;
    ar_flip = '0;
    handshake_flip = '0;
  endtask

  task automatic clear_all();
    clear_mask = 3'b111;
    clear_fence = 1'b1;
    clear_flagged = 3'b111;
    tick();
    clear_mask = '0;
    clear_fence = 1'b0;
    clear_flagged = '0;
    tick();
    expect_state(3'b000, 1'b0, 3'b000, "after clearing");
  endtask

  // hold every channel valid with a fixed payload, so that directed faults
  // land on compared payload.
  task automatic hold_traffic();
    traffic_on = 1'b0;
    tick();
    aw_good_valid = 1'b1;
    w_good_valid = 1'b1;
    ar_good_valid = 1'b1;
    aw_ready = 1'b0;
    w_ready = 1'b0;
    ar_ready = 1'b0;
    b_valid = 1'b0;
    r_valid = 1'b0;
    tick(4);
  endtask

  // one-cycle fault on the given copies
  task automatic pulse_fault(input logic [2:0][60:0] aw_fault, input logic [2:0][36:0] w_fault,
                             input logic [2:0][4:0] handshake_fault);
    aw_flip = aw_fault;
    w_flip = w_fault;
    handshake_flip = handshake_fault;
    tick();
    clear_flips();
  endtask

  logic [2:0][60:0] no_aw;
  logic [2:0][36:0] no_w;
  logic [2:0][4:0] no_handshake;
  logic [2:0][60:0] fault_aw;
  logic [2:0][36:0] fault_w;
  logic [2:0][4:0] fault_handshake;
  int start_count;

  initial begin
    no_aw = '0;
    no_w = '0;
    no_handshake = '0;
    clear_flips();
    aw_good = '0;
    w_good = '0;
    ar_good = '0;
    aw_good_valid = 1'b0;
    w_good_valid = 1'b0;
    ar_good_valid = 1'b0;
    bready_good = 1'b0;
    rready_good = 1'b0;
    aw_ready = 1'b0;
    w_ready = 1'b0;
    ar_ready = 1'b0;
    b_valid = 1'b0;
    r_valid = 1'b0;
    auto_mask = 1'b1;
    clear_mask = '0;
    clear_fence = 1'b0;
    clear_flagged = '0;

    // readies stay low until the core has shown ready
    tick(3);
    rst_n = 1'b1;
    aw_good_valid = 1'b1;
    w_good_valid = 1'b1;
    ar_good_valid = 1'b1;
    aw_good = random_word();
    w_good = 37'(random_word());
    ar_good = random_word();
    repeat (20) begin
      tick();
      if (awready || wready || arready || aw_valid || w_valid || ar_valid) begin
        fail("a ready or valid rose before the core was ready");
      end
    end
    expect_state(3'b000, 1'b0, 3'b000, "after reset");

    // random traffic with every copy in agreement
    traffic_on = 1'b1;
    repeat (3000) begin
      tick();
      expect_events(1'b0, 1'b0, 3'b000, 1'b0, "clean traffic");
    end
    if (aw_received < 1000 || w_received < 1000 || ar_received < 1000) begin
      fail($sformatf("too few transfers: %0d %0d %0d", aw_received, w_received, ar_received));
    end

    // full rate with the core always ready
    valid_percent = 100;
    ready_percent = 100;
    tick(10);
    start_count = aw_received;
    tick(200);
    if (aw_received - start_count != 200) begin
      fail($sformatf("%0d AW transfers in 200 cycles at full rate", aw_received - start_count));
    end

    // a stalled core takes exactly two transfers into the slice
    hold_traffic();
    tick(2);
    if (awready || wready || arready) begin
      fail("ready high with a full slice");
    end
    if (aw_queue.size() != 2 || w_queue.size() != 2 || ar_queue.size() != 2) begin
      fail($sformatf("slice holds %0d %0d %0d, expected 2", aw_queue.size(), w_queue.size(), ar_queue.size()));
    end

    // payload differences while valid is low are not compared
    aw_good_valid = 1'b0;
    w_good_valid = 1'b0;
    ar_good_valid = 1'b0;
    aw_flip[1] = 61'h1;
    w_flip[2] = 37'h10;
    ar_flip[0] = 61'h100;
    expect_quiet(5, "payload difference without valid");
    clear_flips();

    // ready differences without a response are not compared
    handshake_flip[0] = 5'b00011;
    expect_quiet(5, "bready and rready without response");
    b_valid = 1'b1;
    tick();
    b_valid = 1'b0;
    handshake_flip = '0;
    tick();
    expect_events(1'b1, 1'b1, 3'b001, 1'b0, "bready difference during bvalid");
    clear_all();
    r_valid = 1'b1;
    handshake_flip[2] = 5'b00001;
    tick();
    r_valid = 1'b0;
    handshake_flip = '0;
    tick();
    expect_events(1'b1, 1'b1, 3'b100, 1'b0, "rready difference during rvalid");
    clear_all();

    // single fault: flagged, and masked from the second cycle after it
    hold_traffic();
    expect_state(3'b000, 1'b0, 3'b000, "before the first fault");
    fault_aw = no_aw;
    fault_aw[2] = 61'h1 << 40;
    pulse_fault(fault_aw, no_w, no_handshake);
    expect_state(3'b000, 1'b0, 3'b000, "one cycle after the fault");
    expect_events(1'b0, 1'b0, 3'b000, 1'b0, "one cycle after the fault");
    tick();
    expect_state(3'b100, 1'b0, 3'b100, "two cycles after the fault");
    expect_events(1'b1, 1'b1, 3'b100, 1'b0, "two cycles after the fault");
    expect_quiet(3, "after the single fault");

    // the masked copy is ignored under random traffic
    traffic_on = 1'b1;
    valid_percent = 70;
    ready_percent = 70;
    repeat (1000) begin
      aw_flip[2] = random_word();
      w_flip[2] = 37'(random_word());
      ar_flip[2] = random_word();
      handshake_flip[2] = 5'($urandom);
      tick();
      expect_events(1'b0, 1'b0, 3'b000, 1'b0, "masked copy ignored");
    end
    clear_flips();
    expect_state(3'b100, 1'b0, 3'b100, "masked copy ignored");

    // with copy 2 masked, valids are the AND of copies 0 and 1
    hold_traffic();
    handshake_flip[1] = 5'b10000;
    tick();
    if (dut.aw_voted_valid !== 1'b0) begin
      fail("voted awvalid is not the AND of the unmasked copies");
    end
    handshake_flip = '0;
    tick();
    expect_state(3'b100, 1'b1, 3'b100, "valid disagreement with copy 2 masked");
    expect_events(1'b1, 1'b0, 3'b000, 1'b1, "valid disagreement with copy 2 masked");
    tick();
    expect_events(1'b0, 1'b0, 3'b000, 1'b0, "fence event is a pulse");

    // a further disagreement while fenced gives no new fence event
    fault_w = no_w;
    fault_w[0] = 37'h2;
    pulse_fault(no_aw, fault_w, no_handshake);
    tick();
    expect_events(1'b1, 1'b0, 3'b000, 1'b0, "disagreement while fenced");
    expect_state(3'b100, 1'b1, 3'b100, "disagreement while fenced");

    // clears, one at a time
    clear_fence = 1'b1;
    tick();
    clear_fence = 1'b0;
    expect_state(3'b100, 1'b0, 3'b100, "fence cleared");
    clear_flagged = 3'b100;
    tick();
    clear_flagged = '0;
    expect_state(3'b100, 1'b0, 3'b000, "flag cleared");
    clear_mask = 3'b100;
    tick();
    clear_mask = '0;
    expect_state(3'b000, 1'b0, 3'b000, "mask cleared");

    // copy 0 masked: copy 1 gives the payload, and a fault on it passes through and fences
    hold_traffic();
    fault_aw = no_aw;
    fault_aw[0] = 61'h4;
    pulse_fault(fault_aw, no_w, no_handshake);
    tick();
    expect_state(3'b001, 1'b0, 3'b001, "copy 0 masked");
    tick();
    traffic_on = 1'b1;
    tick(300);
    hold_traffic();
    fault_aw = no_aw;
    fault_aw[1] = 61'h8;
    aw_flip = fault_aw;
    tick();
    if (dut.payload_voted[dut.AW_BASE +: 61] !== (aw_good ^ fault_aw[1])) begin
      fail("vote with copy 0 masked does not follow copy 1");
    end
    clear_flips();
    tick();
    expect_state(3'b001, 1'b1, 3'b001, "copy 1 and 2 disagree");
    expect_events(1'b1, 1'b0, 3'b000, 1'b1, "copy 1 and 2 disagree");
    clear_all();

    // two copies disagreeing in one cycle are flagged and neither is masked
    hold_traffic();
    fault_aw = no_aw;
    fault_aw[0] = 61'h10;
    fault_aw[1] = 61'h20;
    pulse_fault(fault_aw, no_w, no_handshake);
    tick();
    expect_state(3'b000, 1'b0, 3'b011, "two copies at once");
    expect_events(1'b1, 1'b1, 3'b011, 1'b0, "two copies at once");
    clear_all();

    // faults on two copies in consecutive cycles mask only the first
    hold_traffic();
    fault_w = no_w;
    fault_w[1] = 37'h1;
    pulse_fault(no_aw, fault_w, no_handshake);
    fault_w = no_w;
    fault_w[2] = 37'h100;
    pulse_fault(no_aw, fault_w, no_handshake);
    expect_state(3'b010, 1'b0, 3'b010, "first of two consecutive faults");
    tick();
    expect_state(3'b010, 1'b0, 3'b110, "second of two consecutive faults");
    expect_events(1'b1, 1'b1, 3'b100, 1'b0, "second of two consecutive faults");
    clear_all();

    // with auto-mask off a port is only flagged
    auto_mask = 1'b0;
    hold_traffic();
    fault_handshake = no_handshake;
    fault_handshake[0] = 5'b00100;
    pulse_fault(no_aw, no_w, fault_handshake);
    tick();
    expect_state(3'b000, 1'b0, 3'b001, "auto-mask off");
    expect_events(1'b1, 1'b1, 3'b001, 1'b0, "auto-mask off");
    tick(3);
    expect_state(3'b000, 1'b0, 3'b001, "auto-mask off, later");
    auto_mask = 1'b1;
    clear_all();

    // a flag set and cleared in the same cycle stays set
    hold_traffic();
    fault_aw = no_aw;
    fault_aw[1] = 61'h1;
    pulse_fault(fault_aw, no_w, no_handshake);
    clear_flagged = 3'b010;
    clear_mask = 3'b010;
    tick();
    clear_flagged = '0;
    clear_mask = '0;
    expect_state(3'b010, 1'b0, 3'b010, "set wins over clear");
    clear_all();

    // core reset in mid-traffic clears the voter
    traffic_on = 1'b1;
    fault_aw = no_aw;
    fault_aw[2] = 61'h1;
    hold_traffic();
    pulse_fault(fault_aw, no_w, no_handshake);
    tick();
    traffic_on = 1'b1;
    tick(50);
    rst_n = 1'b0;
    traffic_on = 1'b0;
    aw_queue.delete();
    w_queue.delete();
    ar_queue.delete();
    tick();
    expect_state(3'b000, 1'b0, 3'b000, "in reset");
    if (awready || wready || arready || aw_valid || w_valid || ar_valid) begin
      fail("ready or valid high in reset");
    end
    aw_ready = 1'b0;
    w_ready = 1'b0;
    ar_ready = 1'b0;
    tick(2);
    rst_n = 1'b1;
    tick(5);
    if (awready || wready || arready) begin
      fail("ready high after reset before the core was ready");
    end
    traffic_on = 1'b1;
    tick(500);
    traffic_on = 1'b0;

    $display("voter: %0d AW, %0d W, %0d AR transfers checked", aw_received, w_received, ar_received);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
