package tou_harness;

  import tou_model::*;
  import tou_master_model::*;
  import tou_memory_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime REG_PERIOD = 50.0ns;
  localparam int CTL = 0;
  localparam int DMA = 1;

  typedef enum int {ON_AW, ON_W, ON_AR, ON_B, ON_R, ON_ANY} channel_t;
  typedef enum int {TRANSFER_IDLE, TRANSFER_SETUP, TRANSFER_WAIT_ACK, TRANSFER_WAIT_RELEASE} transfer_t;

  class tou_harness;
    virtual tou_bench_if vif;
    real period_ns = 12.5;
    string test_name = "workload";

    tou_scoreboard board;
    tou_master masters [2];
    tou_memory memory;

    int cycle;
    int watchdog_cycles = 80000;
    event cycle_end;

    // reset and initialisation state
    bit in_reset = 1;
    int release_cycle;
    bit init_done;
    bit init_late_reported;
    bit check_init_end = 1;

    // disagreement injection per master and copy
    port_drive_t flip_mask [2][3];
    channel_t flip_channel [2][3];
    int flip_left [2][3];
    int flip_applied [2][3];
    int flip_first [2][3];
    int flip_beat [2][3];
    bit garbage [2][3];

    // writes of random traffic go to a region of their own stream, and a test may move to a fresh region
    logic [2:0] write_region;

    // throughput window
    int window_start = -1;
    int window_end = -1;
    int window_read_beats;
    int window_write_beats;

    // input values; the bench top copies them onto the pins at fixed phases
    port_drive_t port_drive [2][3];
    memory_drive_t memory_pins;
    logic rst_n_value = 0;
    logic reg_rst_n_value = 0;
    logic reg_req_value = 0;
    logic reg_we_value = 0;
    logic [7:0] reg_addr_value = '0;
    logic [31:0] reg_wdata_value = '0;
    realtime core_assert_time;
    realtime core_release_time;
    realtime reg_release_time;
    realtime sample_time;
    realtime acknowledge_time;
    bit watchdog_fired;

    // register port requester
    transfer_t transfer = TRANSFER_IDLE;
    int reg_cycle;
    bit pending;
    bit pending_write;
    logic [7:0] pending_address;
    logic [31:0] pending_data;
    bit preloaded;
    bit gate_core;
    realtime request_time;
    bit transfer_done;
    bit transfer_aborted;
    logic [31:0] transfer_result;
    logic ack_sampled;
    logic [31:0] rdata_sampled;
    logic ack_before;
    logic req_before;
    bit rdata_hold;
    logic [31:0] rdata_held;

    function new(virtual tou_bench_if bus);
      vif = bus;
      void'($value$plusargs("period_ns=%f", period_ns));
      void'($value$plusargs("test=%s", test_name));
      board = new;
      masters[CTL] = new(CTL, board);
      masters[DMA] = new(DMA, board);
      memory = new(board);

      // the models start from a defined state, since rst_n is low from time 0 and the first
      // reset event only comes at its release; a gate-level run fills every variable at random
      for (int m = 0; m < 2; m++)
        masters[m].reset();
      memory.reset();
      board.reset();
      for (int m = 0; m < 2; m++)
        for (int c = 0; c < 3; c++)
          port_drive[m][c] = '0;
      memory_pins = '0;
    endfunction

    // the bench top calls these when it changes rst_n and reg_rst_n
    function void core_reset_applied();
      if (!rst_n_value) begin
        core_assert_time = $realtime;
        in_reset = 1;
        init_done = 0;
        init_late_reported = 0;
        for (int m = 0; m < 2; m++) begin
          masters[m].reset();
          for (int c = 0; c < 3; c++) begin
            flip_left[m][c] = 0;
            garbage[m][c] = 0;
          end
        end
        memory.reset();
        board.reset();
      end else begin
        in_reset = 0;
        release_cycle = cycle;
        core_release_time = $realtime;
      end
    endfunction

    function void reg_reset_applied();
      if (reg_rst_n_value)
        reg_release_time = $realtime;
    endfunction

    // register requester, called 10 ns after each reg_clk edge
    function void register_drive();
      reg_cycle++;
      if (!reg_rst_n_value) begin
        reg_req_value = 0;
        if (transfer != TRANSFER_IDLE) begin
          transfer_aborted = 1;
          transfer_done = 1;
          pending = 0;
        end
        transfer = TRANSFER_IDLE;
        return;
      end
      case (transfer)
        TRANSFER_IDLE:
          if (pending && (!gate_core || !in_reset)) begin
            if (preloaded) begin
              reg_req_value = 1;
              request_time = $realtime;
              transfer = TRANSFER_WAIT_ACK;
            end else begin
              reg_we_value = pending_write;
              reg_addr_value = pending_address;
              reg_wdata_value = pending_data;
              transfer = TRANSFER_SETUP;
            end
            preloaded = 0;
          end
        TRANSFER_SETUP: begin
          reg_req_value = 1;
          request_time = $realtime;
          transfer = TRANSFER_WAIT_ACK;
        end
        TRANSFER_WAIT_ACK:
          if (ack_sampled) begin
            transfer_result = rdata_sampled;
            acknowledge_time = sample_time;
            reg_req_value = 0;
            transfer = TRANSFER_WAIT_RELEASE;
          end
        TRANSFER_WAIT_RELEASE:
          if (!ack_sampled) begin
            transfer = TRANSFER_IDLE;
            pending = 0;
            transfer_done = 1;
          end
      endcase
    endfunction

    // four-phase rules seen from the requester, 35 ns after each reg_clk edge
    function void register_sample();
      ack_sampled = vif.reg_ack;
      rdata_sampled = vif.reg_rdata;
      sample_time = $realtime;
      if (!reg_rst_n_value && vif.reg_ack)
        board.error("reg_ack high while reg_rst_n is low");
      if (in_reset && vif.reg_ack)
        board.error("reg_ack high while rst_n is low");
      if (vif.reg_ack && !ack_before && !reg_req_value)
        board.error("reg_ack rose without reg_req");
      if (!vif.reg_ack && ack_before && reg_req_value && reg_rst_n_value && !in_reset)
        board.error("reg_ack fell while reg_req was still high");
      if ((reg_req_value && !req_before) || !reg_rst_n_value || in_reset)
        rdata_hold = 0;
      if (rdata_hold && vif.reg_rdata != rdata_held)
        board.error($sformatf("reg_rdata changed from %h to %h before the next request", rdata_held, vif.reg_rdata));
      if (vif.reg_ack && !ack_before && !reg_we_value) begin
        rdata_hold = 1;
        rdata_held = vif.reg_rdata;
      end
      ack_before = vif.reg_ack;
      req_before = reg_req_value;
    endfunction

    // a preloaded request drives its fields at once and raises reg_req at the first
    // drive point out of reset, for an access in the first cycle after a reset
    function void post(bit write, logic [7:0] address, logic [31:0] data, bit preload = 0,
                       bit after_core_reset = 0);
      pending_write = write;
      pending_address = address;
      pending_data = data;
      transfer_done = 0;
      transfer_aborted = 0;
      gate_core = after_core_reset;
      if (preload) begin
        reg_we_value = write;
        reg_addr_value = address;
        reg_wdata_value = data;
        preloaded = 1;
      end
      pending = 1;
    endfunction

    task access(input bit write, input logic [7:0] address, input logic [31:0] data,
                output logic [31:0] read_data, output bit completed, input int timeout = 200);
      int waited = 0;
      post(write, address, data);
      while (!transfer_done && waited < timeout) begin
        @(posedge vif.reg_clk);
        waited++;
      end
      #1ns;
      if (!transfer_done) begin
        board.error($sformatf("no reg_ack for %s of %h within %0d reg_clk cycles", write ? "write" : "read",
                              address, timeout));
        pending = 0;
        transfer = TRANSFER_IDLE;
        reg_req_value = 0;
      end
      read_data = transfer_result;
      completed = transfer_done && !transfer_aborted;
    endtask

    function port_drive_t random_drive();
      logic [191:0] bits;
      for (int i = 0; i < 6; i++)
        bits[i * 32 +: 32] = $urandom();
      return port_drive_t'(bits[$bits(port_drive_t) - 1:0]);
    endfunction

    function bit flip_condition(int m, channel_t channel);
      case (channel)
        ON_AW: return masters[m].drive.awvalid;
        ON_W: return masters[m].drive.wvalid;
        ON_AR: return masters[m].drive.arvalid;
        ON_B: return vif.port_out[m][0].bvalid;
        ON_R: return vif.port_out[m][0].rvalid;
        default: return 1;
      endcase
    endfunction

    function void apply();
      cycle++;
      board.cycle = cycle;
      for (int m = 0; m < 2; m++) begin
        port_drive_t voted = in_reset ? '0 : masters[m].drive;
        for (int c = 0; c < 3; c++) begin
          port_drive_t value = voted;
          if (garbage[m][c]) begin
            value = random_drive();
          end else if (flip_left[m][c] > 0 && !in_reset && flip_condition(m, flip_channel[m][c])) begin
            value = value ^ flip_mask[m][c];
            flip_left[m][c]--;
            if (flip_applied[m][c] == 0) begin
              flip_first[m][c] = cycle;
              flip_beat[m][c] = masters[m].data_beat;
            end
            flip_applied[m][c]++;
          end
          port_drive[m][c] = value;
        end
      end
      memory_pins = in_reset ? '0 : memory.drive;
    endfunction

    function void check_copies();
      for (int m = 0; m < 2; m++)
        for (int c = 1; c < 3; c++) begin
          port_side_t first = vif.port_out[m][0];
          port_side_t other = vif.port_out[m][c];
          bit differ = first.awready != other.awready || first.wready != other.wready
                    || first.arready != other.arready || first.bvalid != other.bvalid
                    || first.rvalid != other.rvalid;
          if (first.bvalid && (first.bid != other.bid || first.bresp != other.bresp))
            differ = 1;
          if (first.rvalid && (first.rid != other.rid || first.rdata != other.rdata || first.rresp != other.rresp
                               || first.rlast != other.rlast))
            differ = 1;
          if (differ)
            board.error($sformatf("%s copy %0d outputs differ from copy 0", master_name(m), c));
        end
    endfunction

    function void check_reset_rules();
      bit any_ready = 0;
      bit any_valid = vif.mem_out.arvalid || vif.mem_out.awvalid || vif.mem_out.wvalid;
      for (int m = 0; m < 2; m++)
        for (int c = 0; c < 3; c++)
          any_ready |= vif.port_out[m][c].awready || vif.port_out[m][c].wready || vif.port_out[m][c].arready;
      if (in_reset) begin
        if (any_ready || any_valid || vif.mem_out.rready)
          board.error($sformatf("during rst_n: upstream ready %0d, mem_ valid %0d, mem_rready %0d", any_ready,
                                any_valid, vif.mem_out.rready));
      end else if (!init_done) begin
        if (cycle - release_cycle < INIT_CYCLES && (any_ready || any_valid))
          board.error($sformatf("upstream ready %0d or mem_ valid %0d %0d cycles after rst_n, before initialisation ended",
                                any_ready, any_valid, cycle - release_cycle));
        if (vif.mem_out.rready) begin
          if (cycle - release_cycle < INIT_CYCLES || cycle - release_cycle > INIT_CYCLES + 40)
            board.error($sformatf("mem_rready rose %0d cycles after rst_n, expected %0d plus synchroniser",
                                  cycle - release_cycle, INIT_CYCLES));
          init_done = 1;
        end else if (check_init_end && cycle - release_cycle > INIT_CYCLES + 40 && !init_late_reported) begin
          board.error($sformatf("store initialisation not ended (mem_rready low) %0d cycles after rst_n",
                                cycle - release_cycle));
          init_late_reported = 1;
        end
      end else if (!vif.mem_out.rready) begin
        board.error("mem_rready low after initialisation");
      end
    endfunction

    function void sample();
      check_reset_rules();
      check_copies();
      if (!in_reset) begin
        for (int m = 0; m < 2; m++)
          masters[m].sample(vif.port_out[m][0], cycle);
        memory.sample(vif.mem_out, cycle);
        if (cycle >= window_start && cycle < window_end) begin
          for (int m = 0; m < 2; m++)
            window_read_beats += int'(vif.port_out[m][0].rvalid && masters[m].drive.rready);
          window_write_beats += int'(vif.mem_out.wvalid && memory.drive.wready);
        end
        for (int m = 0; m < 2; m++)
          masters[m].next();
        memory.next(cycle);
      end
      if (cycle == watchdog_cycles) begin
        board.error($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
        watchdog_fired = 1;
      end
      ->cycle_end;
    endfunction

    task wait_cycles(int count);
      repeat (count) @(cycle_end);
    endtask

    function bit quiet();
      return masters[CTL].requests_sent() && masters[DMA].requests_sent() && board.outstanding(CTL) == 0
          && board.outstanding(DMA) == 0 && memory.idle();
    endfunction

    task wait_idle(int timeout, string what);
      int waited = 0;
      while (!quiet() && waited < timeout) begin
        @(cycle_end);
        waited++;
      end
      if (!quiet()) begin
        board.error($sformatf("%s: traffic not finished within %0d cycles", what, timeout));
        board.report_outstanding(what);
      end
    endtask

    task wait_done(read_txn txn, int timeout, string what);
      int waited = 0;
      while (!txn.done && waited < timeout) begin
        @(cycle_end);
        waited++;
      end
      if (!txn.done)
        board.error($sformatf("%s: %s not answered within %0d cycles (issued %0d, beats on mem_ %0d, released %0d)",
                              what, txn.name(), timeout, txn.issued, txn.down_beats, txn.released));
    endtask

    task wait_write_done(write_txn txn, int timeout, string what);
      int waited = 0;
      while (!txn.done && waited < timeout) begin
        @(cycle_end);
        waited++;
      end
      if (!txn.done)
        board.error($sformatf("%s: %s not answered within %0d cycles (issued %0d, W on mem_ %0d)", what,
                              txn.name(), timeout, txn.issued, txn.down_w));
    endtask

    task wait_issued(read_txn txn, int timeout, string what);
      int waited = 0;
      while (!txn.issued && waited < timeout) begin
        @(cycle_end);
        waited++;
      end
      if (!txn.issued)
        board.error($sformatf("%s: %s not issued on mem_ within %0d cycles", what, txn.name(), timeout));
    endtask

    task wait_held(logic [31:0] address, int timeout, string what);
      int waited = 0;
      while (!memory.read_held(address) && waited < timeout) begin
        @(cycle_end);
        waited++;
      end
      if (!memory.read_held(address))
        board.error($sformatf("%s: read of %h never reached its hold point on mem_", what, address));
    endtask

    // resets

    task assert_core_reset();
      rst_n_value = 0;
      while (!in_reset)
        @(cycle_end);
    endtask

    task release_core_reset();
      rst_n_value = 1;
      while (in_reset)
        @(cycle_end);
    endtask

    task wait_init();
      int waited = 0;
      while (!init_done && waited < INIT_CYCLES + 60) begin
        @(cycle_end);
        waited++;
      end
    endtask

    task start_run();
      wait_cycles(8);
      reg_rst_n_value = 1;
      release_core_reset();
      wait_init();
      learn_depth();
    endtask

    // Every entry count follows from the depth in STATUS. A depth that leaves no general
    // entry to a write, or needs more than six ID bits, cannot be the design's.
    task learn_depth();
      logic [31:0] status;
      int depth;
      reg_read(REG_STATUS, status);
      depth = int'(status[23:16]);
      if (depth < ISO_ENTRIES + READ_RESERVE + 1 || depth > MAX_TRACKER_DEPTH) begin
        board.error($sformatf("STATUS %h gives tracker depth %0d, outside %0d to %0d", status, depth,
                              ISO_ENTRIES + READ_RESERVE + 1, MAX_TRACKER_DEPTH));
        return;
      end
      board.set_depth(depth);
      $display("- tracker depth %0d from STATUS", depth);
    endtask

    function logic [31:0] expected_status(bit init_done, int entries);
      return status_value(init_done, entries, board.tracker_depth);
    endfunction

    // register port

    function string register_name(logic [7:0] address);
      for (int i = 0; i < REGISTER_COUNT; i++)
        if (register_entry(i).address == {address[7:2], 2'b00})
          return register_entry(i).name;
      return $sformatf("unmapped %h", address);
    endfunction

    task reg_read(logic [7:0] address, output logic [31:0] value, input int timeout = 200);
      bit completed;
      access(0, address, 32'h0, value, completed, timeout);
      if (!completed)
        board.error($sformatf("read of %s not completed", register_name(address)));
    endtask

    task reg_write(logic [7:0] address, logic [31:0] value, int timeout = 200);
      logic [31:0] ignored;
      bit completed;
      access(1, address, value, ignored, completed, timeout);
      if (!completed)
        board.error($sformatf("write of %s not completed", register_name(address)));
      if (address[7:2] == REG_CONTROL[7:2])
        board.iso_threshold = value[11:8];
    endtask

    task reg_check(logic [7:0] address, logic [31:0] expected, string what,
                   logic [31:0] mask = 32'hFFFFFFFF);
      logic [31:0] value;
      reg_read(address, value);
      if ((value & mask) != (expected & mask))
        board.error($sformatf("%s: %s reads %h, expected %h (mask %h)", what, register_name(address), value,
                              expected, mask));
    endtask

    task counter_check(logic [7:0] address, int expected, string what);
      reg_check(address, expected, what, 32'h0000FFFF);
    endtask

    task clear_counters();
      for (logic [7:0] address = REG_ROB_CORRECTED; address <= REG_SCRUB_PASSES; address += 4)
        reg_write(address, 32'h0);
    endtask

    task log_clear();
      logic [31:0] status;
      reg_read(REG_LOG_STATUS, status);
      repeat (status[3:0])
        reg_write(REG_LOG_POP, 32'h1);
      reg_write(REG_LOG_STATUS, 32'h100);
    endtask

    // read the oldest log entry, compare the fields given (negative: not compared), and pop it
    task log_expect(string what, int cause, int master = -1, int write = -1, int id = -1,
                    int entry = -1, int beat = -1, int ports = -1, logic [31:0] address = 32'h0,
                    bit check_address = 0);
      logic [31:0] status;
      logic [31:0] info;
      logic [31:0] logged_address;
      log_fields_t fields;
      reg_read(REG_LOG_STATUS, status);
      if (status[3:0] == 0) begin
        board.error($sformatf("%s: log empty, expected cause %0d", what, cause));
        return;
      end
      reg_read(REG_LOG_INFO, info);
      reg_read(REG_LOG_ADDRESS, logged_address);
      fields = decode_log(info);
      if (fields.cause != cause || (master >= 0 && fields.master != master) || (write >= 0 && fields.write != write)
          || (id >= 0 && fields.id != id) || (entry >= 0 && fields.entry != entry)
          || (beat >= 0 && fields.beat != beat) || (ports >= 0 && fields.ports != ports)
          || (check_address && logged_address != address))
        board.error($sformatf("%s: log entry %h address %h, expected cause %0d master %0d write %0d id %0d entry %0d beat %0d ports %0d address %h",
                              what, info, logged_address, cause, master, write, id, entry, beat, ports,
                              check_address ? address : 32'h0));
      reg_write(REG_LOG_POP, 32'h0);
    endtask

    task log_empty(string what);
      reg_check(REG_LOG_STATUS, 32'h0, what);
    endtask

    // traffic

    function logic [31:0] read_address(int len, int size, logic [1:0] burst);
      int bytes = 1 << size;
      int total = bytes * (len + 1);
      logic [31:0] offset;
      if (burst == 2'b10)
        offset = ($urandom_range(4095) / total) * total;
      else
        offset = $urandom_range(4096 - total) & ~(bytes - 1);
      return {4'h1, 8'($urandom), 8'($urandom), offset[11:0]};
    endfunction

    function request_t random_request(int master, bit write, logic [3:0] id, int device_percent,
                                      int iso_percent);
      int len = $urandom_range(15);
      int size = $urandom_range(9) < 7 ? 2 : $urandom_range(1);
      logic [1:0] burst = $urandom_range(9) < 8 ? 2'b01 : ($urandom_range(1) ? 2'b00 : 2'b10);
      // general requests stay below 10, so that thresholds from 10 to 12 class them alike
      logic [3:0] qos = $urandom_range(99) < iso_percent ? 4'(12 + $urandom_range(3)) : 4'($urandom_range(9));
      logic [3:0] cache = $urandom_range(99) < device_percent ? 4'b0000 : 4'b0011;
      logic [31:0] address;
      if (burst == 2'b10)
        len = (2 << $urandom_range(3)) - 1;
      address = read_address(len, size, burst);
      if (write)
        address[31:20] = {4'h2, write_region, 1'(master), id};
      return make_request(id, address, len, size, qos, cache, burst, 1'($urandom_range(9) == 0),
                          3'($urandom_range(7)));
    endfunction

    task random_traffic(int master, int count, int read_percent, int id_count, int device_percent,
                        int iso_percent, ref write_txn writes [$]);
      for (int i = 0; i < count; i++) begin
        logic [3:0] id = 4'($urandom_range(id_count - 1));
        if ($urandom_range(99) < read_percent)
          void'(masters[master].read(random_request(master, 0, id, device_percent, iso_percent)));
        else
          writes.push_back(masters[master].write(random_request(master, 1, id, 0, iso_percent), $urandom()));
      end
    endtask

    // every word written by a write that succeeded must hold the last such write's bytes
    task check_memory(write_txn writes [$], string what);
      logic [31:0] expected [logic [29:0]];
      int mismatches = 0;
      foreach (writes[i]) begin
        write_txn txn = writes[i];
        if (txn.rejected || txn.fenced || txn.up_bresp != OKAY || txn.aw.addr[31:28] >= REGION_ERROR)
          continue;
        foreach (txn.beats[b]) begin
          logic [31:0] address = beat_address(txn.aw.addr, txn.aw.len, txn.aw.size, txn.aw.burst, b);
          logic [31:0] value = expected.exists(address[31:2]) ? expected[address[31:2]] : initial_word(address[31:2]);
          for (int lane = 0; lane < 4; lane++)
            if (txn.beats[b].strb[lane])
              value[lane * 8 +: 8] = txn.beats[b].data[lane * 8 +: 8];
          expected[address[31:2]] = value;
        end
      end
      foreach (expected[word])
        if (memory.peek({word, 2'b00}) != expected[word]) begin
          mismatches++;
          if (mismatches <= 2)
            board.error($sformatf("%s: memory word %h holds %h, expected %h after the writes of its stream", what,
                                  {word, 2'b00}, memory.peek({word, 2'b00}), expected[word]));
        end
    endtask

    task check_quiescent(string what);
      reg_check(REG_STATUS, expected_status(1, 0), $sformatf("%s, idle", what));
    endtask

    // one disagreement of one copy, applied for count cycles in which its channel is active
    task flip(int master, int copy, channel_t channel, port_drive_t mask, int count = 1);
      flip_mask[master][copy] = mask;
      flip_channel[master][copy] = channel;
      flip_applied[master][copy] = 0;
      flip_left[master][copy] = count;
    endtask

    task wait_flip(int master, int copy, int timeout, string what);
      int waited = 0;
      while (flip_left[master][copy] > 0 && waited < timeout) begin
        @(cycle_end);
        waited++;
      end
      if (flip_left[master][copy] > 0) begin
        board.error($sformatf("%s: disagreement on %s copy %0d never applied", what, master_name(master), copy));
        flip_left[master][copy] = 0;
      end
    endtask

    function port_drive_t mask_of(channel_t channel, int bit_index = 0);
      port_drive_t mask = '0;
      case (channel)
        ON_AW: mask.aw.addr[bit_index] = 1;
        ON_W: mask.w.data[bit_index] = 1;
        ON_AR: mask.ar.addr[bit_index] = 1;
        ON_B: mask.bready = 1;
        ON_R: mask.rready = 1;
        default: mask.arvalid = 1;
      endcase
      return mask;
    endfunction
  endclass

endpackage
