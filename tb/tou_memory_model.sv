package tou_memory_model;

  import tou_model::*;

  // block outputs on mem_
  typedef struct packed {
    memory_request_t aw;
    logic awvalid;
    write_beat_t w;
    logic wvalid;
    logic bready;
    memory_request_t ar;
    logic arvalid;
    logic rready;
  } memory_side_t;

  // block inputs on mem_
  typedef struct packed {
    logic awready;
    logic wready;
    logic [5:0] bid;
    logic [1:0] bresp;
    logic bvalid;
    logic arready;
    logic [5:0] rid;
    logic [31:0] rdata;
    logic [1:0] rresp;
    logic rlast;
    logic rvalid;
  } memory_drive_t;

  // address regions of the memory model
  localparam logic [3:0] REGION_ERROR = 4'hE;
  localparam logic [3:0] REGION_FIFO = 4'hF;

  function automatic logic [31:0] initial_word(logic [29:0] word);
    logic [31:0] value = {word, 2'b01} * 32'h9E3779B1;
    return value ^ {value[15:0], value[31:16]} ^ 32'h5AC3_0F1E;
  endfunction

  // read response of one beat in the error region: words 2, 6, 10 and 14 of each
  // 64-byte block answer SLVERR, words 5 and 13 DECERR
  function automatic logic [1:0] error_region_response(logic [31:0] address);
    if (address[31:28] != REGION_ERROR)
      return OKAY;
    if (address[3:2] == 2'd2)
      return SLVERR;
    if (address[4:2] == 3'd5)
      return DECERR;
    return OKAY;
  endfunction

  class read_job;
    memory_request_t ar;
    int beat;
    int ready_cycle;
    int hold_at = -1;
    logic [31:0] data [16];
    logic [1:0] resp [16];
  endclass

  class write_job;
    memory_request_t aw;
    write_beat_t beats [$];
    int ready_cycle;
    bit held;
  endclass

  class tou_memory;
    tou_scoreboard scoreboard;

    int ar_ready_percent = 100;
    int aw_ready_percent = 100;
    int w_ready_percent = 100;
    int read_latency_min = 8;
    int read_latency_max = 8;
    int write_latency_min = 4;
    int write_latency_max = 4;
    int r_gap_percent;
    int r_period;
    bit in_order = 1;
    bit interleave;
    bit hold_all_reads;
    bit stall_ar;
    bit stall_aw;
    bit stall_w;

    // a read of a held address stops before the given beat until released
    int read_hold_rule [logic [31:0]];
    bit write_hold_rule [logic [31:0]];

    logic [31:0] words [logic [29:0]];
    int fifo_next [logic [29:0]];

    read_job reads [$];
    write_job writes [$];
    write_beat_t early_beats [$];
    write_job responses [$];
    read_job current_read;
    write_job current_response;
    memory_drive_t drive;

    memory_side_t previous;
    memory_drive_t previous_drive;
    int ar_count;
    int aw_count;
    int w_count;
    int r_count;
    memory_request_t ar_log [$];
    memory_request_t aw_log [$];

    function new(tou_scoreboard board);
      scoreboard = board;
    endfunction

    function void reset();
      reads.delete();
      writes.delete();
      early_beats.delete();
      responses.delete();
      current_read = null;
      current_response = null;
      drive = '0;
      previous = '0;
      previous_drive = '0;
    endfunction

    function logic [31:0] read_word(logic [31:0] address);
      logic [29:0] word = address[31:2];
      if (address[31:28] == REGION_FIFO) begin
        int count = fifo_next.exists(word) ? fifo_next[word] : 0;
        fifo_next[word] = count + 1;
        return {4'hF, address[11:2], 2'b00, count[15:0]};
      end
      if (words.exists(word))
        return words[word];
      return initial_word(word);
    endfunction

    function logic [31:0] peek(logic [31:0] address);
      if (words.exists(address[31:2]))
        return words[address[31:2]];
      return initial_word(address[31:2]);
    endfunction

    function void commit(write_job job);
      if (job.aw.addr[31:28] == REGION_FIFO || job.aw.addr[31:28] == REGION_ERROR)
        return;
      foreach (job.beats[i]) begin
        logic [31:0] address = beat_address(job.aw.addr, job.aw.len, job.aw.size, job.aw.burst, i);
        logic [31:0] value = peek(address);
        for (int lane = 0; lane < 4; lane++)
          if (job.beats[i].strb[lane])
            value[lane * 8 +: 8] = job.beats[i].data[lane * 8 +: 8];
        words[address[31:2]] = value;
      end
    endfunction

    function int random_between(int low, int high);
      return high <= low ? low : low + int'($urandom_range(high - low));
    endfunction

    function bit chance(int percent);
      return int'($urandom_range(99)) < percent;
    endfunction

    function void accept_read(memory_request_t request, int cycle);
      read_job job = new;
      job.ar = request;
      if (request.len > 15)
        job.ar.len = 8'd15;
      job.ready_cycle = cycle + random_between(read_latency_min, read_latency_max);
      for (int i = 0; i <= int'(job.ar.len); i++) begin
        logic [31:0] address = beat_address(request.addr, request.len, request.size, request.burst, i);
        job.data[i] = read_word(address);
        job.resp[i] = error_region_response(address);
      end
      if (read_hold_rule.exists(request.addr))
        job.hold_at = read_hold_rule[request.addr];
      reads.push_back(job);
      ar_log.push_back(request);
      ar_count++;
    endfunction

    function void finish_write(write_job job, int cycle);
      job.ready_cycle = cycle + random_between(write_latency_min, write_latency_max);
      job.held = write_hold_rule.exists(job.aw.addr);
      responses.push_back(job);
    endfunction

    function void take_beat(write_beat_t beat, int cycle);
      foreach (writes[i])
        if (writes[i].beats.size() <= int'(writes[i].aw.len)) begin
          writes[i].beats.push_back(beat);
          if (writes[i].beats.size() > int'(writes[i].aw.len)) begin
            finish_write(writes[i], cycle);
            writes.delete(i);
          end
          return;
        end
      early_beats.push_back(beat);
    endfunction

    // handshakes of the cycle that ends at the coming clock edge
    function void sample(memory_side_t block, int cycle);
      if (previous.arvalid && !previous_drive.arready && (!block.arvalid || block.ar != previous.ar))
        scoreboard.error("mem_ AR changed or dropped before mem_arready");
      if (previous.awvalid && !previous_drive.awready && (!block.awvalid || block.aw != previous.aw))
        scoreboard.error("mem_ AW changed or dropped before mem_awready");
      if (previous.wvalid && !previous_drive.wready && (!block.wvalid || block.w != previous.w))
        scoreboard.error("mem_ W changed or dropped before mem_wready");
      previous_drive = drive;

      if (block.arvalid && drive.arready) begin
        scoreboard.down_ar(block.ar);
        accept_read(block.ar, cycle);
      end
      if (block.awvalid && drive.awready) begin
        write_job job = new;
        job.aw = block.aw;
        scoreboard.down_aw(block.aw);
        writes.push_back(job);
        aw_log.push_back(block.aw);
        aw_count++;
        while (early_beats.size() > 0 && writes.size() > 0)
          take_beat(early_beats.pop_front(), cycle);
      end
      if (block.wvalid && drive.wready) begin
        scoreboard.down_w(block.w);
        take_beat(block.w, cycle);
        w_count++;
      end
      if (drive.rvalid && block.rready) begin
        scoreboard.down_r(drive.rid, drive.rdata, drive.rresp, drive.rlast);
        r_count++;
        current_read.beat++;
        if (current_read.beat > int'(current_read.ar.len)) begin
          foreach (reads[i])
            if (reads[i] == current_read) begin
              reads.delete(i);
              break;
            end
        end
        drive.rvalid = 0;
      end
      if (drive.bvalid && block.bready) begin
        commit(current_response);
        scoreboard.down_b(drive.bid, drive.bresp);
        foreach (responses[i])
          if (responses[i] == current_response) begin
            responses.delete(i);
            break;
          end
        current_response = null;
        drive.bvalid = 0;
      end
      previous = block;
    endfunction

    function bit read_eligible(read_job job, int cycle);
      foreach (reads[i]) begin
        if (reads[i] == job)
          break;
        if (reads[i].ar.id == job.ar.id)
          return 0;
      end
      return !hold_all_reads && job.ready_cycle <= cycle && job.hold_at != job.beat;
    endfunction

    function read_job pick_read(int cycle);
      read_job candidates [$];
      if (current_read != null && current_read.beat > 0 && current_read.beat <= int'(current_read.ar.len)
          && !interleave && read_eligible(current_read, cycle))
        return current_read;
      foreach (reads[i])
        if (read_eligible(reads[i], cycle)) begin
          if (in_order)
            return reads[i];
          candidates.push_back(reads[i]);
        end
      if (candidates.size() == 0)
        return null;
      return candidates[$urandom_range(candidates.size() - 1)];
    endfunction

    function write_job pick_response(int cycle);
      write_job candidates [$];
      foreach (responses[i]) begin
        bit first_of_id = 1;
        for (int j = 0; j < i; j++)
          if (responses[j].aw.id == responses[i].aw.id)
            first_of_id = 0;
        if (first_of_id && !responses[i].held && responses[i].ready_cycle <= cycle) begin
          if (in_order)
            return responses[i];
          candidates.push_back(responses[i]);
        end
      end
      if (candidates.size() == 0)
        return null;
      return candidates[$urandom_range(candidates.size() - 1)];
    endfunction

    // inputs for the next cycle
    function void next(int cycle);
      drive.arready = !stall_ar && chance(ar_ready_percent);
      drive.awready = !stall_aw && chance(aw_ready_percent);
      drive.wready = !stall_w && chance(w_ready_percent);
      // with r_period set, R beats start only in cycles that are a multiple of it
      if (!drive.rvalid && !chance(r_gap_percent) && (r_period == 0 || (cycle + 1) % r_period == 0)) begin
        read_job job = pick_read(cycle + 1);
        if (job != null) begin
          current_read = job;
          drive.rvalid = 1;
          drive.rid = job.ar.id;
          drive.rdata = job.data[job.beat];
          drive.rresp = job.resp[job.beat];
          drive.rlast = job.beat == int'(job.ar.len);
        end
      end
      if (!drive.bvalid) begin
        write_job job = pick_response(cycle + 1);
        if (job != null) begin
          current_response = job;
          drive.bvalid = 1;
          drive.bid = job.aw.id;
          drive.bresp = job.aw.addr[31:28] == REGION_ERROR ? (job.aw.addr[8] ? DECERR : SLVERR) : OKAY;
        end
      end
    endfunction

    // test controls
    function bit read_held(logic [31:0] address);
      foreach (reads[i])
        if (reads[i].ar.addr == address && reads[i].hold_at == reads[i].beat
            && !(drive.rvalid && current_read == reads[i]))
          return 1;
      return 0;
    endfunction

    function void release_reads(logic [31:0] address);
      foreach (reads[i])
        if (reads[i].ar.addr == address)
          reads[i].hold_at = -1;
    endfunction

    function bit response_held(logic [31:0] address);
      foreach (responses[i])
        if (responses[i].aw.addr == address && responses[i].held)
          return 1;
      return 0;
    endfunction

    function void release_responses(logic [31:0] address);
      foreach (responses[i])
        if (responses[i].aw.addr == address)
          responses[i].held = 0;
    endfunction

    function bit idle();
      return reads.size() == 0 && writes.size() == 0 && responses.size() == 0 && early_beats.size() == 0
          && !drive.rvalid && !drive.bvalid;
    endfunction
  endclass

endpackage
