package tou_model;

  // the tracker depth is read from STATUS at the start of a run; these do not depend on it
  localparam int ISO_ENTRIES = 16;
  localparam int READ_RESERVE = 2;
  localparam int MAX_TRACKER_DEPTH = 64;
  localparam int INIT_CYCLES = 1024;
  localparam int RELEASE_LATENCY_LIMIT = 7;

  // responses observed after a fence may still be normal for this many cycles
  localparam int FENCE_WINDOW = 12;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] EXOKAY = 2'b01;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_VOTER = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_ROB_CORRECTED = 8'h10;
  localparam logic [7:0] REG_ROB_UNCORRECTABLE = 8'h14;
  localparam logic [7:0] REG_REISSUES = 8'h18;
  localparam logic [7:0] REG_REPLAY_CORRECTED = 8'h1C;
  localparam logic [7:0] REG_REPLAY_UNCORRECTABLE = 8'h20;
  localparam logic [7:0] REG_SCRUB_CORRECTED = 8'h24;
  localparam logic [7:0] REG_SCRUB_UNCORRECTABLE = 8'h28;
  localparam logic [7:0] REG_VOTE_DISAGREEMENTS = 8'h2C;
  localparam logic [7:0] REG_PROTOCOL_ERRORS = 8'h30;
  localparam logic [7:0] REG_SCRUB_PASSES = 8'h34;
  localparam logic [7:0] REG_INJECT = 8'h40;
  localparam logic [7:0] REG_LOG_STATUS = 8'h48;
  localparam logic [7:0] REG_LOG_INFO = 8'h4C;
  localparam logic [7:0] REG_LOG_ADDRESS = 8'h50;
  localparam logic [7:0] REG_LOG_POP = 8'h54;

  localparam logic [31:0] ID_VALUE = 32'h544F5501;
  localparam logic [31:0] CONTROL_RESET = 32'h00000C03;
  localparam logic [31:0] CONTROL_FIELDS = 32'h00FF0F03;
  localparam logic [31:0] INJECT_FIELDS = 32'h80133F3F;

  function automatic logic [31:0] status_value(bit init_done, int entries, int depth);
    return {8'h0, 8'(depth), 8'(entries), 7'h0, init_done};
  endfunction

  // log causes
  localparam int CAUSE_ROB_REISSUE = 1;
  localparam int CAUSE_ROB_SLVERR = 2;
  localparam int CAUSE_REPLAY = 3;
  localparam int CAUSE_VOTER = 4;
  localparam int CAUSE_FENCE = 5;
  localparam int CAUSE_PROTOCOL = 6;
  localparam int CAUSE_SCRUB = 7;

  typedef enum int {ACCESS_RO, ACCESS_RW, ACCESS_W1C, ACCESS_COUNTER, ACCESS_WO} access_t;

  typedef struct {
    logic [7:0] address;
    string name;
    access_t access;
    logic [31:0] reset;
  } register_t;

  localparam int REGISTER_COUNT = 19;

  function automatic register_t register_entry(int index);
    register_t table_entry [REGISTER_COUNT] = '{
      '{REG_ID, "ID", ACCESS_RO, ID_VALUE},
      '{REG_CONTROL, "CONTROL", ACCESS_RW, CONTROL_RESET},
      '{REG_VOTER, "VOTER", ACCESS_W1C, 32'h0},
      // STATUS holds the depth, so its expected value comes from status_value
      '{REG_STATUS, "STATUS", ACCESS_RO, 32'h0},
      '{REG_ROB_CORRECTED, "ROB_CORRECTED", ACCESS_COUNTER, 32'h0},
      '{REG_ROB_UNCORRECTABLE, "ROB_UNCORRECTABLE", ACCESS_COUNTER, 32'h0},
      '{REG_REISSUES, "REISSUES", ACCESS_COUNTER, 32'h0},
      '{REG_REPLAY_CORRECTED, "REPLAY_CORRECTED", ACCESS_COUNTER, 32'h0},
      '{REG_REPLAY_UNCORRECTABLE, "REPLAY_UNCORRECTABLE", ACCESS_COUNTER, 32'h0},
      '{REG_SCRUB_CORRECTED, "SCRUB_CORRECTED", ACCESS_COUNTER, 32'h0},
      '{REG_SCRUB_UNCORRECTABLE, "SCRUB_UNCORRECTABLE", ACCESS_COUNTER, 32'h0},
      '{REG_VOTE_DISAGREEMENTS, "VOTE_DISAGREEMENTS", ACCESS_COUNTER, 32'h0},
      '{REG_PROTOCOL_ERRORS, "PROTOCOL_ERRORS", ACCESS_COUNTER, 32'h0},
      '{REG_SCRUB_PASSES, "SCRUB_PASSES", ACCESS_COUNTER, 32'h0},
      '{REG_INJECT, "INJECT", ACCESS_RW, 32'h0},
      '{REG_LOG_STATUS, "LOG_STATUS", ACCESS_W1C, 32'h0},
      '{REG_LOG_INFO, "LOG_INFO", ACCESS_RO, 32'h0},
      '{REG_LOG_ADDRESS, "LOG_ADDRESS", ACCESS_RO, 32'h0},
      '{REG_LOG_POP, "LOG_POP", ACCESS_WO, 32'h0}
    };
    return table_entry[index];
  endfunction

  // request fields of one AXI4 address channel
  typedef struct packed {
    logic [3:0] id;
    logic [31:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic lock;
    logic [3:0] cache;
    logic [2:0] prot;
    logic [3:0] qos;
  } request_t;

  typedef struct packed {
    logic [5:0] id;
    logic [31:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic lock;
    logic [3:0] cache;
    logic [2:0] prot;
    logic [3:0] qos;
  } memory_request_t;

  typedef struct packed {
    logic [31:0] data;
    logic [3:0] strb;
    logic last;
  } write_beat_t;

  typedef struct packed {
    logic [5:0] cause;
    logic master;
    logic write;
    logic [3:0] id;
    logic [5:0] entry;
    logic [3:0] beat;
    logic [2:0] ports;
  } log_fields_t;

  function automatic log_fields_t decode_log(logic [31:0] info);
    log_fields_t fields;
    fields.cause = {2'b0, info[3:0]};
    fields.master = info[4];
    fields.write = info[5];
    fields.id = info[9:6];
    fields.entry = info[15:10];
    fields.beat = info[19:16];
    fields.ports = info[22:20];
    return fields;
  endfunction

  function automatic string response_name(logic [1:0] response);
    case (response)
      OKAY: return "OKAY";
      EXOKAY: return "EXOKAY";
      SLVERR: return "SLVERR";
      default: return "DECERR";
    endcase
  endfunction

  function automatic string master_name(int master);
    return master == 0 ? "ctl" : "dma";
  endfunction

  // byte address of one beat of a burst, as AXI4 defines it
  function automatic logic [31:0] beat_address(logic [31:0] addr, logic [7:0] len, logic [2:0] size,
                                               logic [1:0] burst, int beat);
    int unsigned bytes = 1 << size;
    int unsigned total = bytes * (int'(len) + 1);
    logic [31:0] aligned = addr & ~(bytes - 1);
    logic [31:0] lower;
    case (burst)
      2'b00: return addr;
      2'b10: begin
        lower = addr & ~(total - 1);
        return lower + ((addr - lower + beat * bytes) % total);
      end
      default: return beat == 0 ? addr : aligned + beat * bytes;
    endcase
  endfunction

  // exact byte overlap of two bursts
  function automatic bit bursts_overlap(request_t first, request_t second);
    for (int i = 0; i <= int'(first.len); i++) begin
      logic [31:0] a = beat_address(first.addr, first.len, first.size, first.burst, i);
      int unsigned a_bytes = (1 << first.size) - (a & ((1 << first.size) - 1));
      for (int j = 0; j <= int'(second.len); j++) begin
        logic [31:0] b = beat_address(second.addr, second.len, second.size, second.burst, j);
        int unsigned b_bytes = (1 << second.size) - (b & ((1 << second.size) - 1));
        if (a < b + b_bytes && b < a + a_bytes)
          return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit same_request(request_t upstream, memory_request_t downstream);
    return downstream.addr == upstream.addr && downstream.len == upstream.len
        && downstream.size == upstream.size && downstream.burst == upstream.burst
        && downstream.cache == upstream.cache && downstream.prot == upstream.prot
        && downstream.qos == upstream.qos;
  endfunction

  function automatic string request_text(request_t request);
    return $sformatf("id %0d addr %h len %0d size %0d burst %0d cache %h qos %0d",
                     request.id, request.addr, request.len, request.size, request.burst,
                     request.cache, request.qos);
  endfunction

  class read_txn;
    int serial;
    int master = -1;
    request_t ar;
    bit rejected;
    bit iso;
    bit device;
    bit fenced;
    int accept_cycle = -1;

    // downstream attempts
    bit issued;
    int arid = -1;
    int attempts;
    int issue_cycle = -1;
    logic [31:0] down_data [16];
    logic [1:0] down_resp [16];
    bit down_seen [16];
    int down_cycle [16];
    int down_beats;
    bit down_complete;
    logic [1:0] first_error;

    // upstream release
    int released;
    logic [31:0] up_data [$];
    logic [1:0] up_resp [$];
    int up_latency [$];
    bit done;
    int done_cycle = -1;

    // outcomes the test arranged
    bit slverr_beat [16];
    int slverr_from = 256;
    bit expect_reissue;
    bit measure;

    function new(request_t request);
      ar = request;
    endfunction

    function string name();
      return $sformatf("%s read #%0d (%s)", master_name(master), serial, request_text(ar));
    endfunction
  endclass

  class write_txn;
    int serial;
    int master = -1;
    request_t aw;
    write_beat_t beats [$];
    bit rejected;
    bit iso;
    bit fenced;
    int accept_cycle = -1;
    int w_accepted;
    int w_done_cycle = -1;

    bit issued;
    int issue_cycle = -1;
    int down_w;
    int strb_zero_from = 256;
    bit fence_may_zero;
    bit down_b_seen;
    logic [1:0] down_bresp;

    bit done;
    int done_cycle = -1;
    logic [1:0] up_bresp;

    function new(request_t request);
      aw = request;
    endfunction

    function string name();
      return $sformatf("%s write #%0d (%s)", master_name(master), serial, request_text(aw));
    endfunction
  endclass

  class tou_scoreboard;
    int cycle;
    int errors;
    int serial;
    logic [3:0] iso_threshold = 4'd12;

    // entry counts, from the depth in STATUS
    int tracker_depth = MAX_TRACKER_DEPTH;
    int general_entries = MAX_TRACKER_DEPTH - ISO_ENTRIES;

    read_txn read_stream [2][16][$];
    write_txn write_stream [2][16][$];
    read_txn read_unissued [$];
    read_txn read_by_id [MAX_TRACKER_DEPTH];
    write_txn write_unissued [2][$];
    write_txn write_data_order [$];
    write_beat_t early_w [$];
    write_txn write_response_wait [32][$];

    bit fenced [2];
    int fence_cycle [2];

    // statistics the tests compare against registers
    int protocol_errors;
    int reissues;
    int latency_worst;
    int latency_samples;
    int read_beats [2];
    int write_responses [2];

    function void error(string message);
      errors++;
      if (errors <= 6)
        $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    endfunction

    function void set_depth(int depth);
      tracker_depth = depth;
      general_entries = depth - ISO_ENTRIES;
    endfunction

    function void reset();
      for (int m = 0; m < 2; m++) begin
        for (int id = 0; id < 16; id++) begin
          read_stream[m][id].delete();
          write_stream[m][id].delete();
        end
        write_unissued[m].delete();
        fenced[m] = 0;
      end
      read_unissued.delete();
      foreach (read_by_id[i])
        read_by_id[i] = null;
      write_data_order.delete();
      early_w.delete();
      foreach (write_response_wait[i])
        write_response_wait[i].delete();
      iso_threshold = 4'd12;
    endfunction

    function bit must_fail(int master, bit accepted_fenced);
      return accepted_fenced || (fenced[master] && cycle > fence_cycle[master] + FENCE_WINDOW);
    endfunction

    function bit may_fail(int master);
      return fenced[master] && cycle >= fence_cycle[master];
    endfunction

    // upstream requests as the voted master issued them

    function void up_ar(int master, read_txn txn);
      txn.serial = serial++;
      txn.master = master;
      txn.accept_cycle = cycle;
      txn.rejected = txn.ar.len > 15 || txn.ar.size > 2;
      txn.iso = txn.ar.qos >= iso_threshold;
      txn.device = !txn.ar.cache[1];
      txn.fenced = fenced[master];
      if (txn.rejected)
        protocol_errors++;
      read_stream[master][txn.ar.id].push_back(txn);
      if (!txn.rejected)
        read_unissued.push_back(txn);
    endfunction

    function void up_aw(int master, write_txn txn);
      txn.serial = serial++;
      txn.master = master;
      txn.accept_cycle = cycle;
      txn.rejected = txn.aw.len > 15 || txn.aw.size > 2;
      txn.iso = txn.aw.qos >= iso_threshold;
      txn.fenced = fenced[master];
      if (txn.rejected)
        protocol_errors++;
      write_stream[master][txn.aw.id].push_back(txn);
      if (!txn.rejected && !txn.fenced)
        write_unissued[master].push_back(txn);
    endfunction

    function void up_w(write_txn txn);
      txn.w_accepted++;
      if (txn.w_accepted == txn.beats.size())
        txn.w_done_cycle = cycle;
    endfunction

    function void up_r(int master, logic [3:0] rid, logic [31:0] rdata, logic [1:0] rresp, logic rlast,
                       int first_cycle);
      read_txn txn;
      int beat;
      bit expect_error;
      logic [1:0] expect_resp;
      bit check_data;
      logic [31:0] expect_data;
      read_beats[master]++;
      if (read_stream[master][rid].size() == 0) begin
        error($sformatf("%s R beat id %0d data %h %s with no read of that stream outstanding",
                        master_name(master), rid, rdata, response_name(rresp)));
        return;
      end
      txn = read_stream[master][rid][0];
      beat = txn.released;
      if (rresp == EXOKAY)
        error($sformatf("%s beat %0d returned EXOKAY", txn.name(), beat));
      if (rlast != (beat == int'(txn.ar.len)))
        error($sformatf("%s beat %0d has rlast %0d", txn.name(), beat, rlast));
      check_data = 1;
      expect_data = 32'h0;
      expect_resp = SLVERR;
      if (txn.rejected || must_fail(master, txn.fenced)) begin
        expect_resp = SLVERR;
      end else if (beat < 16 && (txn.slverr_beat[beat] || beat >= txn.slverr_from)) begin
        expect_resp = SLVERR;
      end else if (beat < 16 && !txn.down_seen[beat] && !may_fail(master)) begin
        error($sformatf("%s beat %0d released before it arrived on mem_", txn.name(), beat));
      end else if (beat < 16 && txn.down_seen[beat]) begin
        expect_error = txn.down_resp[beat] != OKAY;
        expect_resp = expect_error ? txn.first_error : OKAY;
        check_data = !expect_error;
        expect_data = txn.down_data[beat];
      end
      if (may_fail(master) && rresp == SLVERR && rdata == 32'h0) begin
        expect_resp = SLVERR;
        expect_data = 32'h0;
        check_data = 1;
      end
      if (rresp != expect_resp || (check_data && rdata != expect_data))
        error($sformatf("%s beat %0d: expected %s data %h, seen %s data %h", txn.name(), beat,
                        response_name(expect_resp), expect_data, response_name(rresp), rdata));
      if (txn.measure && beat < 16 && txn.down_seen[beat]) begin
        int latency = first_cycle - txn.down_cycle[beat];
        txn.up_latency.push_back(latency);
        latency_samples++;
        if (latency > latency_worst)
          latency_worst = latency;
      end
      txn.up_data.push_back(rdata);
      txn.up_resp.push_back(rresp);
      txn.released++;
      if (rlast || txn.released > int'(txn.ar.len)) begin
        txn.done = 1;
        txn.done_cycle = cycle;
        void'(read_stream[master][rid].pop_front());
        foreach (read_unissued[i])
          if (read_unissued[i] == txn) begin
            read_unissued.delete(i);
            break;
          end
      end
    endfunction

    function void up_b(int master, logic [3:0] bid, logic [1:0] bresp, int first_cycle);
      write_txn txn;
      logic [1:0] expect_resp;
      write_responses[master]++;
      if (write_stream[master][bid].size() == 0) begin
        error($sformatf("%s B id %0d %s with no write of that stream outstanding", master_name(master),
                        bid, response_name(bresp)));
        return;
      end
      txn = write_stream[master][bid][0];
      if (txn.rejected) begin
        expect_resp = SLVERR;
        if (txn.w_done_cycle < 0 || first_cycle <= txn.w_done_cycle)
          error($sformatf("%s answered before its W beats were drained (B cycle %0d, last W cycle %0d)",
                          txn.name(), first_cycle, txn.w_done_cycle));
      end else if (must_fail(master, txn.fenced)) begin
        expect_resp = SLVERR;
      end else if (!txn.down_b_seen) begin
        expect_resp = SLVERR;
        if (!(may_fail(master) && bresp == SLVERR))
          error($sformatf("%s answered %s before its downstream B", txn.name(), response_name(bresp)));
      end else begin
        expect_resp = txn.down_bresp;
        if (may_fail(master) && bresp == SLVERR)
          expect_resp = SLVERR;
      end
      if (bresp != expect_resp)
        error($sformatf("%s: expected B %s, seen %s", txn.name(), response_name(expect_resp),
                        response_name(bresp)));
      txn.up_bresp = bresp;
      txn.done = 1;
      txn.done_cycle = cycle;
      void'(write_stream[master][bid].pop_front());
      foreach (write_unissued[master][i])
        if (write_unissued[master][i] == txn) begin
          write_unissued[master].delete(i);
          break;
        end
    endfunction

    // downstream port as the memory model sees it

    function void down_ar(memory_request_t request);
      read_txn txn;
      read_txn previous;
      int found = -1;
      if (request.lock)
        error($sformatf("mem_arlock high on AR id %0d addr %h", request.id, request.addr));
      foreach (read_unissued[i])
        if (same_request(read_unissued[i].ar, request)) begin
          found = i;
          break;
        end
      if (request.id >= tracker_depth)
        error($sformatf("mem_arid %0d beyond the %0d tracker entries", request.id, tracker_depth));
      previous = read_by_id[request.id];
      if (found < 0) begin
        if (previous != null && !previous.done && previous.down_complete && same_request(previous.ar, request)) begin
          reissue(previous);
          return;
        end
        error($sformatf("mem_ AR id %0d addr %h len %0d qos %0d matches no outstanding read", request.id,
                        request.addr, request.len, request.qos));
        return;
      end
      txn = read_unissued[found];
      read_unissued.delete(found);
      if (previous != null && !previous.down_complete)
        error($sformatf("mem_arid %0d reused while %s still has beats to come", request.id, previous.name()));
      if (!txn.iso && request.id < ISO_ENTRIES)
        error($sformatf("general %s was given isochronous entry %0d", txn.name(), request.id));
      check_order(txn);
      txn.issued = 1;
      txn.arid = request.id;
      txn.attempts = 1;
      txn.issue_cycle = cycle;
      start_attempt(txn);
      read_by_id[request.id] = txn;
    endfunction

    function void start_attempt(read_txn txn);
      txn.down_beats = 0;
      txn.down_complete = 0;
      txn.first_error = OKAY;
    endfunction

    function void reissue(read_txn txn);
      reissues++;
      txn.attempts++;
      if (!txn.expect_reissue)
        error($sformatf("%s issued again on mem_ with no error injected into it", txn.name()));
      if (txn.device)
        error($sformatf("Device %s was issued again", txn.name()));
      if (txn.attempts > 3)
        error($sformatf("%s issued %0d times", txn.name(), txn.attempts));
      start_attempt(txn);
    endfunction

    // an ordered read may leave only when every earlier read of its stream has retired
    function void check_order(read_txn txn);
      foreach (read_stream[txn.master][txn.ar.id][i]) begin
        read_txn earlier = read_stream[txn.master][txn.ar.id][i];
        if (earlier == txn)
          break;
        if (earlier.rejected || earlier.done)
          continue;
        if (txn.device && !earlier.down_complete)
          error($sformatf("Device %s issued while earlier %s still outstanding", txn.name(), earlier.name()));
        else if (!earlier.down_complete && bursts_overlap(earlier.ar, txn.ar))
          error($sformatf("%s issued while overlapping earlier %s still outstanding", txn.name(),
                          earlier.name()));
      end
    endfunction

    function void down_r(logic [5:0] rid, logic [31:0] rdata, logic [1:0] rresp, logic rlast);
      read_txn txn = read_by_id[rid];
      int beat;
      if (txn == null || txn.down_complete) begin
        error($sformatf("mem_ R beat id %0d with no read outstanding on that id", rid));
        return;
      end
      beat = txn.down_beats;
      if (rlast != (beat == int'(txn.ar.len)))
        error($sformatf("memory model rlast %0d on beat %0d of %s", rlast, beat, txn.name()));
      txn.down_data[beat] = rdata;
      txn.down_resp[beat] = rresp;
      txn.down_seen[beat] = 1;
      txn.down_cycle[beat] = cycle;
      if (rresp != OKAY && txn.first_error == OKAY)
        txn.first_error = rresp;
      txn.down_beats++;
      if (txn.down_beats > int'(txn.ar.len))
        txn.down_complete = 1;
    endfunction

    function void down_aw(memory_request_t request);
      int master = request.id[4];
      write_txn txn;
      if (request.lock)
        error($sformatf("mem_awlock high on AW id %0d addr %h", request.id, request.addr));
      if (request.id[5])
        error($sformatf("mem_awid %0d has bit 5 set", request.id));
      if (fenced[master] && cycle > fence_cycle[master] + FENCE_WINDOW)
        error($sformatf("AW addr %h of fenced %s master sent on mem_", request.addr, master_name(master)));
      if (write_unissued[master].size() == 0) begin
        error($sformatf("mem_ AW id %0d addr %h matches no outstanding write", request.id, request.addr));
        return;
      end
      txn = write_unissued[master][0];
      if (!same_request(txn.aw, request) || request.id[3:0] != txn.aw.id) begin
        error($sformatf("mem_ AW id %0d addr %h len %0d qos %0d, expected %s next from %s", request.id,
                        request.addr, request.len, request.qos, txn.name(), master_name(master)));
        return;
      end
      void'(write_unissued[master].pop_front());
      txn.issued = 1;
      txn.issue_cycle = cycle;
      write_data_order.push_back(txn);
      write_response_wait[request.id[4:0]].push_back(txn);
      while (early_w.size() > 0 && write_data_order.size() > 0)
        down_w(early_w.pop_front());
    endfunction

    function void down_w(write_beat_t beat);
      write_txn txn;
      write_beat_t expected;
      int index;
      if (write_data_order.size() == 0) begin
        early_w.push_back(beat);
        if (early_w.size() > 16)
          error("more than 16 mem_ W beats ahead of their AW");
        return;
      end
      txn = write_data_order[0];
      index = txn.down_w;
      expected = txn.beats[index];
      if (beat.last != (index == int'(txn.aw.len)))
        error($sformatf("%s beat %0d sent on mem_ with wlast %0d", txn.name(), index, beat.last));
      if (index >= txn.strb_zero_from || (fenced[txn.master] && cycle > fence_cycle[txn.master] + FENCE_WINDOW)) begin
        if (beat.strb != 4'h0)
          error($sformatf("%s beat %0d sent with wstrb %h after its master was fenced", txn.name(), index,
                          beat.strb));
      end else if (!(txn.fence_may_zero && beat.strb == 4'h0)) begin
        if (beat.data != expected.data || beat.strb != expected.strb)
          error($sformatf("%s beat %0d: expected wdata %h wstrb %h on mem_, seen %h %h", txn.name(), index,
                          expected.data, expected.strb, beat.data, beat.strb));
      end
      txn.down_w++;
      if (txn.down_w > int'(txn.aw.len))
        void'(write_data_order.pop_front());
    endfunction

    function void down_b(logic [5:0] bid, logic [1:0] bresp);
      write_txn txn;
      if (write_response_wait[bid[4:0]].size() == 0) begin
        error($sformatf("memory model B id %0d with no write outstanding", bid));
        return;
      end
      txn = write_response_wait[bid[4:0]].pop_front();
      txn.down_b_seen = 1;
      txn.down_bresp = bresp;
    endfunction

    // fence and its end

    function void fence(int master, int at_cycle, write_txn open_write, int beat);
      fenced[master] = 1;
      fence_cycle[master] = at_cycle;
      foreach (write_data_order[i])
        if (write_data_order[i].master == master)
          write_data_order[i].fence_may_zero = 1;
      foreach (write_unissued[master][i])
        write_unissued[master][i].fence_may_zero = 1;
      if (open_write != null) begin
        open_write.strb_zero_from = beat;
        open_write.fence_may_zero = 1;
      end
    endfunction

    function void lift_fence(int master);
      fenced[master] = 0;
    endfunction

    // what is still outstanding, for the end of a test
    function int outstanding(int master);
      int count = 0;
      for (int id = 0; id < 16; id++)
        count += read_stream[master][id].size() + write_stream[master][id].size();
      return count;
    endfunction

    function void report_outstanding(string where);
      int shown = 0;
      for (int m = 0; m < 2; m++)
        for (int id = 0; id < 16; id++) begin
          foreach (read_stream[m][id][i])
            if (shown++ < 3)
              error($sformatf("%s: %s not answered (issued %0d, beats on mem_ %0d, released %0d)", where,
                              read_stream[m][id][i].name(), read_stream[m][id][i].issued,
                              read_stream[m][id][i].down_beats, read_stream[m][id][i].released));
          foreach (write_stream[m][id][i])
            if (shown++ < 3)
              error($sformatf("%s: %s not answered (issued %0d, W on mem_ %0d, downstream B %0d)", where,
                              write_stream[m][id][i].name(), write_stream[m][id][i].issued,
                              write_stream[m][id][i].down_w, write_stream[m][id][i].down_b_seen));
        end
      if (early_w.size() > 0)
        error($sformatf("%s: %0d mem_ W beats without an AW", where, early_w.size()));
    endfunction
  endclass

endpackage
