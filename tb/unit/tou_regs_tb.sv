`timescale 1ns/1ps

module tou_regs_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.25 clk = ~clk;

  logic access_valid;
  logic access_write;
  logic [7:0] access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic auto_mask;
  logic scrub_enable;
  logic [3:0] iso_threshold;
  logic [7:0] scrub_interval;
  logic [2:0] ctl_masked;
  logic ctl_fenced;
  logic [2:0] ctl_flagged;
  logic [2:0] dma_masked;
  logic dma_fenced;
  logic [2:0] dma_flagged;
  logic [2:0] ctl_clear_mask;
  logic ctl_clear_fence;
  logic [2:0] ctl_clear_flagged;
  logic [2:0] dma_clear_mask;
  logic dma_clear_fence;
  logic [2:0] dma_clear_flagged;
  logic init_done;
  logic [6:0] entries_in_use;
  logic rob_corrected;
  logic rob_uncorrectable;
  logic reissue;
  logic replay_corrected;
  logic replay_uncorrectable;
  logic scrub_corrected;
  logic scrub_uncorrectable;
  logic vote_disagreement;
  logic protocol_error;
  logic scrub_pass;
  logic inject_armed;
  logic inject_store;
  logic [63:0] inject_flip;
  logic inject_done;
  logic [7:0] log_valid;
  logic [7:0][22:0] log_info;
  logic [7:0][31:0] log_address;

  tou_regs dut (.*);

  logic [9:0] counter_event;

  assign {scrub_pass, protocol_error, vote_disagreement, scrub_uncorrectable, scrub_corrected, replay_uncorrectable,
          replay_corrected, reissue, rob_uncorrectable, rob_corrected} = counter_event;

  // register map
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h04;
  localparam logic [7:0] VOTER = 8'h08;
  localparam logic [7:0] STATUS = 8'h0C;
  localparam logic [7:0] FIRST_COUNTER = 8'h10;
  localparam logic [7:0] INJECT = 8'h40;
  localparam logic [7:0] LOG_STATUS = 8'h48;
  localparam logic [7:0] LOG_INFO = 8'h4C;
  localparam logic [7:0] LOG_ADDRESS = 8'h50;
  localparam logic [7:0] LOG_POP = 8'h54;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  task automatic tick(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    access_valid = 1'b1;
    access_write = write;
    access_address = address;
    access_wdata = wdata;
    tick();
    access_valid = 1'b0;
    access_write = $urandom % 2 == 1;
    access_address = 8'($urandom);
    access_wdata = $urandom;
    rdata = access_rdata;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, address, wdata, unused);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string where);
    logic [31:0] value;
    access(1'b0, address, $urandom, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", where, address, value, expected));
    end
  endtask

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    case (address[7:2])
      6'h00: return 32'h544F5501;
      6'h01: return 32'h00000C03;
      6'h03: return 32'h00400000;
      default: return 32'h0;
    endcase
  endfunction

  // pulses seen on the voter clears
  logic [13:0] clear_seen;
  int clear_cycles;

  always @(posedge clk) begin
    if ({ctl_clear_mask, ctl_clear_fence, ctl_clear_flagged, dma_clear_mask, dma_clear_fence, dma_clear_flagged}
        != '0) begin
      clear_seen <= {ctl_clear_mask, ctl_clear_fence, ctl_clear_flagged, dma_clear_mask, dma_clear_fence,
                     dma_clear_flagged};
      clear_cycles <= clear_cycles + 1;
    end
  end

  // clear output bit for a VOTER bit, in the order of clear_seen
  function automatic logic [13:0] voter_clear_bit(input int b);
    case (b)
      0, 1, 2: return 14'(1) << (11 + b);
      3: return 14'(1) << 10;
      4, 5, 6: return 14'(1) << (b - 4 + 4);
      7: return 14'(1) << 3;
      8, 9, 10: return 14'(1) << (b - 8 + 7);
      12, 13, 14: return 14'(1) << (b - 12);
      default: return '0;
    endcase
  endfunction

  // log sources
  task automatic log_event(input logic [7:0] sources);
    for (int i = 0; i < 8; i++) begin
      log_info[i] = 23'({i[3:0] + 4'd1}) | 23'($urandom & 32'h7FFFF0);
      log_address[i] = $urandom;
    end
    log_valid = sources;
    tick();
    log_valid = '0;
  endtask

  // expected log entries, info above address
  logic [54:0] expected_log[$];

  task automatic log_event_expected(input logic [7:0] sources, input logic [7:0] logged);
    log_event(sources);
    for (int i = 0; i < 8; i++) begin
      if (logged[i]) begin
        expected_log.push_back({log_info[i], log_address[i]});
      end
    end
  endtask

  task automatic check_log(input logic overflow, input string where);
    while (expected_log.size() > 0) begin
      logic [54:0] entry;
      entry = expected_log.pop_front();
      check_register(LOG_INFO, {9'd0, entry[54:32]}, where);
      check_register(LOG_ADDRESS, entry[31:0], where);
      write_register(LOG_POP, $urandom);
      tick();
    end
    check_register(LOG_STATUS, {23'd0, overflow, 8'd0}, where);
    check_register(LOG_INFO, 32'd0, where);
    check_register(LOG_ADDRESS, 32'd0, where);
  endtask

  logic [31:0] held_value;
  int counts[10];

  initial begin
    access_valid = 1'b0;
    access_write = 1'b0;
    access_address = '0;
    access_wdata = '0;
    ctl_masked = '0;
    ctl_fenced = 1'b0;
    ctl_flagged = '0;
    dma_masked = '0;
    dma_fenced = 1'b0;
    dma_flagged = '0;
    init_done = 1'b0;
    entries_in_use = '0;
    counter_event = '0;
    inject_done = 1'b0;
    log_valid = '0;
    log_info = '0;
    log_address = '0;
    clear_cycles = 0;
    clear_seen = '0;
    tick(3);
    rst_n = 1'b1;
    tick();

    // reset values, and an access in the first cycle after reset
    if (auto_mask !== 1'b1 || scrub_enable !== 1'b1 || iso_threshold !== 4'd12 || scrub_interval !== 8'd0 ||
        inject_armed !== 1'b0 || inject_flip !== '0) begin
      fail("configuration outputs after reset");
    end
    for (int address = 0; address < 256; address += 4) begin
      check_register(8'(address), reset_value(8'(address)), "reset value");
    end

    // control
    write_register(CONTROL, 32'hFFFF_FFFF);
    check_register(CONTROL, 32'h00FF_0F03, "control all ones");
    if (auto_mask !== 1'b1 || scrub_enable !== 1'b1 || iso_threshold !== 4'hF || scrub_interval !== 8'hFF) begin
      fail("control outputs after all ones");
    end
    write_register(CONTROL, 32'h0035_0902);
    check_register(CONTROL, 32'h0035_0902, "control pattern");
    if (auto_mask !== 1'b0 || scrub_enable !== 1'b1 || iso_threshold !== 4'd9 || scrub_interval !== 8'h35) begin
      fail("control outputs after pattern");
    end

    // address bits 1 and 0 are ignored
    write_register(CONTROL | 8'h3, 32'h0001_0401);
    check_register(8'h06, 32'h0001_0401, "control through a byte address");

    // unmapped and read-only addresses ignore writes
    for (int address = 0; address < 256; address += 4) begin
      if (address != 32'h04 && address != 32'h08 && address != 32'h40 && address != 32'h48 &&
          address != 32'h54 && !(address >= 32'h10 && address < 32'h38)) begin
        write_register(8'(address), 32'hFFFF_FFFF);
      end
    end
    check_register(CONTROL, 32'h0001_0401, "control after stray writes");
    for (int address = 0; address < 256; address += 4) begin
      if (address != 32'h04) begin
        check_register(8'(address), reset_value(8'(address)), "after stray writes");
      end
    end
    if (clear_cycles != 0) begin
      fail("a voter clear pulsed without a VOTER write");
    end

    // voter state and its clears
    ctl_masked = 3'b101;
    ctl_fenced = 1'b1;
    ctl_flagged = 3'b011;
    dma_masked = 3'b010;
    dma_fenced = 1'b0;
    dma_flagged = 3'b110;
    check_register(VOTER, 32'h0000_632D, "voter state");
    ctl_masked = 3'b000;
    ctl_fenced = 1'b0;
    ctl_flagged = 3'b100;
    dma_masked = 3'b100;
    dma_fenced = 1'b1;
    dma_flagged = 3'b001;
    check_register(VOTER, 32'h0000_14C0, "voter state");
    write_register(VOTER, 32'hFFFF_0000);
    if (clear_cycles != 0) begin
      fail("a voter clear pulsed for a write of zeros");
    end
    for (int b = 0; b < 32; b++) begin
      clear_cycles = 0;
      clear_seen = '0;
      write_register(VOTER, 32'd1 << b);
      tick(3);
      if (b < 15 && b != 11) begin
        if (clear_cycles != 1 || clear_seen !== voter_clear_bit(b)) begin
          fail($sformatf("VOTER bit %0d: %0d clear cycles, clears %b", b, clear_cycles, clear_seen));
        end
      end else if (clear_cycles != 0) begin
        fail($sformatf("VOTER bit %0d pulsed a clear", b));
      end
    end

    // status
    init_done = 1'b1;
    entries_in_use = 7'd64;
    check_register(STATUS, 32'h0040_4001, "status");
    entries_in_use = 7'd37;
    check_register(STATUS, 32'h0040_2501, "status");

    // each counter counts its own event
    for (int i = 0; i < 10; i++) begin
      counts[i] = 1 + $urandom % 40;
      repeat (counts[i]) begin
        counter_event = 10'(1 << i);
        tick();
        counter_event = '0;
        tick($urandom % 2);
      end
    end
    for (int i = 0; i < 10; i++) begin
      check_register(FIRST_COUNTER + 8'(4 * i), 32'(counts[i]), "counter");
    end

    // the read value is held until the next access
    access(1'b0, FIRST_COUNTER, 32'd0, held_value);
    counter_event = 10'h3FF;
    tick(5);
    counter_event = '0;
    if (access_rdata !== held_value) begin
      fail("read data changed without an access");
    end
    for (int i = 0; i < 10; i++) begin
      check_register(FIRST_COUNTER + 8'(4 * i), 32'(counts[i] + 5), "counter after five events");
    end

    // any write clears, and an event in the clearing cycle is lost
    for (int i = 0; i < 10; i++) begin
      counter_event = 10'(1 << i);
      write_register(FIRST_COUNTER + 8'(4 * i), $urandom);
      counter_event = '0;
      check_register(FIRST_COUNTER + 8'(4 * i), 32'd0, "counter cleared");
    end

    // saturation
    counter_event = 10'h3FF;
    tick(65540);
    counter_event = '0;
    for (int i = 0; i < 10; i++) begin
      check_register(FIRST_COUNTER + 8'(4 * i), 32'h0000_FFFF, "counter saturated");
    end
    counter_event = 10'h3FF;
    tick(3);
    counter_event = '0;
    check_register(FIRST_COUNTER + 8'h24, 32'h0000_FFFF, "counter stays saturated");
    for (int i = 0; i < 10; i++) begin
      write_register(FIRST_COUNTER + 8'(4 * i), 32'd0);
    end

    // injection
    write_register(INJECT, 32'h8013_2A05);
    check_register(INJECT, 32'h8013_2A05, "inject");
    if (!inject_armed || !inject_store || inject_flip !== ((64'd1 << 5) | (64'd1 << 42))) begin
      fail($sformatf("inject outputs: armed %b store %b flip %h", inject_armed, inject_store, inject_flip));
    end
    write_register(INJECT, 32'hFFFF_FFFF);
    check_register(INJECT, 32'h8013_3F3F, "inject all ones");
    if (inject_flip !== (64'd1 << 63)) begin
      fail($sformatf("inject flip for one repeated bit: %h", inject_flip));
    end
    write_register(INJECT, 32'h8001_0800);
    if (inject_flip !== 64'd1 || inject_store !== 1'b0) begin
      fail($sformatf("inject flip with only the first bit enabled: %h", inject_flip));
    end
    write_register(INJECT, 32'h8002_2700);
    if (inject_flip !== (64'd1 << 39)) begin
      fail($sformatf("inject flip with only the second bit enabled: %h", inject_flip));
    end
    inject_done = 1'b1;
    tick();
    inject_done = 1'b0;
    if (inject_armed) begin
      fail("armed bit not cleared by inject_done");
    end
    check_register(INJECT, 32'h0002_2700, "inject after it was applied");
    inject_done = 1'b1;
    write_register(INJECT, 32'h8000_0000);
    inject_done = 1'b0;
    if (!inject_armed) begin
      fail("a write that arms in the cycle of inject_done must stand");
    end
    if (inject_flip !== 64'd0) begin
      fail("flip mask with both bits disabled");
    end
    write_register(INJECT, 32'h0000_0000);
    if (inject_armed) begin
      fail("a write of zero must disarm");
    end

    // log: one event
    check_log(1'b0, "empty log");
    log_event_expected(8'b0000_1000, 8'b0000_1000);
    tick(2);
    check_log(1'b0, "one event");

    // events of one cycle are logged in source order
    log_event_expected(8'hFF, 8'hFF);
    tick(10);
    check_register(LOG_STATUS, 32'h0000_0008, "eight events in one cycle");
    check_register(LOG_POP, 32'd0, "log pop reads zero");
    check_log(1'b0, "eight events in one cycle");

    // pop on an empty log changes nothing
    write_register(LOG_POP, 32'd0);
    write_register(LOG_POP, 32'd0);
    log_event_expected(8'b1000_0001, 8'b1000_0001);
    tick(3);
    check_log(1'b0, "after pops on an empty log");

    // a source firing in consecutive cycles loses nothing while there is room
    repeat (4) begin
      log_event_expected(8'b0000_0001, 8'b0000_0001);
    end
    tick(3);
    check_log(1'b0, "one source in consecutive cycles");

    // a second event of a source whose first still waits is dropped
    log_event_expected(8'b0010_0100, 8'b0010_0100);
    log_event_expected(8'b0010_0000, 8'b0000_0000);
    tick(3);
    check_log(1'b1, "second event of a waiting source");
    write_register(LOG_STATUS, 32'hFFFF_FEFF);
    check_register(LOG_STATUS, 32'h0000_0100, "overflow kept by a write of zero to bit 8");
    write_register(LOG_STATUS, 32'h0000_0100);
    check_register(LOG_STATUS, 32'h0000_0000, "overflow cleared");

    // a full log drops new events, and events already held wait for room
    repeat (7) begin
      log_event_expected(8'b0001_0000, 8'b0001_0000);
      tick();
    end
    log_event_expected(8'b0100_1010, 8'b0100_1010);
    tick(3);
    check_register(LOG_STATUS, 32'h0000_0008, "full log with two events held");
    log_event(8'b0000_0001);
    check_register(LOG_STATUS, 32'h0000_0108, "event dropped by a full log");
    write_register(LOG_STATUS, 32'h0000_0100);
    check_register(LOG_STATUS, 32'h0000_0008, "overflow cleared with a full log");
    check_log(1'b0, "held events entered after pops");

    // a drop in the cycle of the clearing write keeps the overflow bit
    repeat (8) begin
      log_event_expected(8'b0000_0100, 8'b0000_0100);
    end
    tick(3);
    check_register(LOG_STATUS, 32'h0000_0008, "log filled by one source");
    log_valid = 8'b0100_0000;
    write_register(LOG_STATUS, 32'h0000_0100);
    log_valid = '0;
    check_register(LOG_STATUS, 32'h0000_0108, "drop during the clearing write");
    check_log(1'b1, "drop during the clearing write");
    write_register(LOG_STATUS, 32'h0000_0100);

    // core reset clears configuration, counters and the log
    write_register(CONTROL, 32'h0000_0000);
    write_register(INJECT, 32'h8000_0000);
    counter_event = 10'h3FF;
    log_valid = 8'hFF;
    tick(20);
    rst_n = 1'b0;
    tick(2);
    counter_event = '0;
    log_valid = '0;
    rst_n = 1'b1;
    expected_log.delete();
    for (int address = 0; address < 256; address += 4) begin
      if (address != 32'h08 && address != 32'h0C) begin
        check_register(8'(address), reset_value(8'(address)), "after core reset");
      end
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
