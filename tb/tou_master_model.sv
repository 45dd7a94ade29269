package tou_master_model;

  import tou_model::*;

  // block inputs of one upstream port
  typedef struct packed {
    request_t aw;
    logic awvalid;
    write_beat_t w;
    logic wvalid;
    logic bready;
    request_t ar;
    logic arvalid;
    logic rready;
  } port_drive_t;

  // block outputs of one upstream port
  typedef struct packed {
    logic awready;
    logic wready;
    logic [3:0] bid;
    logic [1:0] bresp;
    logic bvalid;
    logic arready;
    logic [3:0] rid;
    logic [31:0] rdata;
    logic [1:0] rresp;
    logic rlast;
    logic rvalid;
  } port_side_t;

  function automatic request_t make_request(logic [3:0] id, logic [31:0] addr, int len, int size = 2,
                                            logic [3:0] qos = 4'd0, logic [3:0] cache = 4'b0011,
                                            logic [1:0] burst = 2'b01, logic lock = 1'b0,
                                            logic [2:0] prot = 3'b000);
    request_t request;
    request.id = id;
    request.addr = addr;
    request.len = len[7:0];
    request.size = size[2:0];
    request.burst = burst;
    request.lock = lock;
    request.cache = cache;
    request.prot = prot;
    request.qos = qos;
    return request;
  endfunction

  // byte lanes of one beat of a narrow or full-width write
  function automatic logic [3:0] beat_strobe(request_t request, int beat);
    logic [31:0] address;
    int bytes;
    logic [3:0] strobe = 4'h0;
    if (request.size > 2 || request.len > 15)
      return 4'hF;
    address = beat_address(request.addr, request.len, request.size, request.burst, beat);
    bytes = 1 << request.size;
    for (int lane = int'(address[1:0]); lane < 4 && lane < (int'(address[1:0]) & ~(bytes - 1)) + bytes; lane++)
      strobe[lane] = 1'b1;
    return strobe;
  endfunction

  class tou_master;
    int index;
    tou_scoreboard scoreboard;

    int ar_gap_percent;
    int aw_gap_percent;
    int w_gap_percent;
    int rready_percent = 100;
    int bready_percent = 100;
    bit hold_w;
    // W beats still to send before holding, negative for no limit
    int w_allowed = -1;
    int max_reads;
    int max_writes;

    read_txn read_queue [$];
    write_txn write_queue [$];
    write_txn data_queue [$];
    int data_beat;
    read_txn read_current;
    write_txn write_current;
    port_drive_t drive;

    bit r_waiting;
    port_side_t r_previous;
    int r_first;
    bit b_waiting;
    port_side_t b_previous;
    int b_first;

    int ar_accepted;
    int aw_accepted;
    int w_accepted;
    int last_ar_cycle = -1;
    int last_aw_cycle = -1;
    int reads_done;
    int writes_done;

    function new(int master, tou_scoreboard board);
      index = master;
      scoreboard = board;
    endfunction

    function void reset();
      read_queue.delete();
      write_queue.delete();
      data_queue.delete();
      data_beat = 0;
      read_current = null;
      write_current = null;
      drive = '0;
      r_waiting = 0;
      b_waiting = 0;
      hold_w = 0;
      w_allowed = -1;
    endfunction

    function read_txn read(request_t request);
      read_txn txn = new(request);
      read_queue.push_back(txn);
      return txn;
    endfunction

    function write_txn write(request_t request, logic [31:0] seed);
      write_txn txn = new(request);
      for (int i = 0; i <= int'(request.len); i++) begin
        write_beat_t beat;
        beat.data = seed ^ (32'h01000193 * (i + 1)) ^ {request.addr[15:0], 16'(i)};
        beat.strb = beat_strobe(request, i);
        beat.last = i == int'(request.len);
        txn.beats.push_back(beat);
      end
      write_queue.push_back(txn);
      data_queue.push_back(txn);
      return txn;
    endfunction

    function bit chance(int percent);
      return int'($urandom_range(99)) < percent;
    endfunction

    function void sample(port_side_t block, int cycle);
      if (drive.arvalid && block.arready) begin
        scoreboard.up_ar(index, read_current);
        read_current = null;
        drive.arvalid = 0;
        ar_accepted++;
        last_ar_cycle = cycle;
      end
      if (drive.awvalid && block.awready) begin
        scoreboard.up_aw(index, write_current);
        write_current = null;
        drive.awvalid = 0;
        aw_accepted++;
        last_aw_cycle = cycle;
      end
      if (drive.wvalid && block.wready) begin
        scoreboard.up_w(data_queue[0]);
        data_beat++;
        if (data_beat == data_queue[0].beats.size()) begin
          void'(data_queue.pop_front());
          data_beat = 0;
        end
        drive.wvalid = 0;
        w_accepted++;
        if (w_allowed > 0)
          w_allowed--;
      end

      if (r_waiting && (!block.rvalid || block.rid != r_previous.rid || block.rdata != r_previous.rdata
                        || block.rresp != r_previous.rresp || block.rlast != r_previous.rlast))
        scoreboard.error($sformatf("%s R changed or dropped before rready", master_name(index)));
      if (block.rvalid) begin
        if (!r_waiting)
          r_first = cycle;
        r_waiting = !drive.rready;
        r_previous = block;
        if (drive.rready) begin
          scoreboard.up_r(index, block.rid, block.rdata, block.rresp, block.rlast, r_first);
          reads_done += int'(block.rlast);
        end
      end else begin
        r_waiting = 0;
      end

      if (b_waiting && (!block.bvalid || block.bid != b_previous.bid || block.bresp != b_previous.bresp))
        scoreboard.error($sformatf("%s B changed or dropped before bready", master_name(index)));
      if (block.bvalid) begin
        if (!b_waiting)
          b_first = cycle;
        b_waiting = !drive.bready;
        b_previous = block;
        if (drive.bready) begin
          scoreboard.up_b(index, block.bid, block.bresp, b_first);
          writes_done++;
        end
      end else begin
        b_waiting = 0;
      end
    endfunction

    function void next();
      if (!drive.arvalid && read_queue.size() > 0 && !chance(ar_gap_percent)
          && (max_reads == 0 || ar_accepted - reads_done < max_reads)) begin
        read_current = read_queue.pop_front();
        drive.ar = read_current.ar;
        drive.arvalid = 1;
      end
      if (!drive.awvalid && write_queue.size() > 0 && !chance(aw_gap_percent)
          && (max_writes == 0 || aw_accepted - writes_done < max_writes)) begin
        write_current = write_queue.pop_front();
        drive.aw = write_current.aw;
        drive.awvalid = 1;
      end
      if (!drive.wvalid && !hold_w && w_allowed != 0 && data_queue.size() > 0 && !chance(w_gap_percent)) begin
        drive.w = data_queue[0].beats[data_beat];
        drive.wvalid = 1;
      end
      drive.rready = chance(rready_percent);
      drive.bready = chance(bready_percent);
    endfunction

    function bit requests_sent();
      return read_queue.size() == 0 && write_queue.size() == 0 && data_queue.size() == 0
          && !drive.arvalid && !drive.awvalid && !drive.wvalid;
    endfunction
  endclass

endpackage
