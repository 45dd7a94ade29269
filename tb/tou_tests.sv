package tou_tests;

  import tou_model::*;
  import tou_master_model::*;
  import tou_memory_model::*;
  import tou_harness::*;

  timeunit 1ns;
  timeprecision 1ps;

  class tou_tests extends tou_harness;

    function new(virtual tou_bench_if bus);
      super.new(bus);
    endfunction

    // +test takes one name, or several separated by commas, run in turn after one reset
    task run();
      int seed = 1;
      string names [$];
      int start = 0;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
      if (test_name == "stream")
        check_init_end = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      start_run();
      foreach (names[i])
        run_test(names[i]);
    endtask

    task run_test(string name);
      case (name)
        "workload": test_workload();
        "latency": test_latency();
        "order": test_order();
        "iso": test_iso();
        "voter": test_voter();
        "ecc": test_ecc();
        "scrub": test_scrub();
        "regs": test_regs();
        "resets": test_resets();
        "protocol": test_protocol();
        "stream": test_stream();
        "tail": test_tail();
        "fence_b": test_fence_b();
        "fence_slice": test_fence_slice();
        "fence_burst": test_fence_burst();
        "starve": test_starve();
        "fence_order": test_fence_order();
        "reuse": test_reuse();
        default: board.error($sformatf("unknown test %s", name));
      endcase
    endtask

    // sustained 16-beat reads and writes from both masters at full readiness
    task test_workload();
      write_txn writes [$];
      int bursts = 96;
      int window = 2000;
      memory.read_latency_min = 16;
      memory.read_latency_max = 16;
      memory.write_latency_min = 8;
      memory.write_latency_max = 8;
      for (int m = 0; m < 2; m++) begin
        masters[m].max_reads = 6;
        masters[m].max_writes = 6;
      end
      for (int i = 0; i < bursts; i++)
        for (int m = 0; m < 2; m++) begin
          logic [3:0] id = 4'(i % 8);
          void'(masters[m].read(make_request(id, {4'h1, 4'(m), 12'(i), 12'h0}, 15)));
          writes.push_back(masters[m].write(make_request(id, {4'h2, 4'(m), 12'(i), 12'h0}, 15), $urandom()));
        end
      window_start = cycle + 300;
      window_end = window_start + window;
      wait_idle(10000, "workload");
      check_memory(writes, "workload");
      check_quiescent("workload");
      $display("FIGURE read_beats_per_cycle %0.4f", real'(window_read_beats) / real'(window));
      $display("FIGURE write_beats_per_cycle %0.4f", real'(window_write_beats) / real'(window));
      if (window_read_beats < 0.99 * window || window_write_beats < 0.99 * window)
        board.error($sformatf("sustained throughput %0d read and %0d write beats in %0d cycles, below 0.99 a cycle",
                              window_read_beats, window_write_beats, window));
    endtask

    // one read at a time, so that every beat is next in order and meets no other
    task test_latency();
      int beats = 0;
      for (int i = 0; i < 40; i++) begin
        int master = i % 2;
        int len = i % 3 == 0 ? 0 : (i % 3 == 1 ? 3 : 15);
        read_txn txn;
        memory.read_latency_min = 2 + $urandom_range(20);
        memory.read_latency_max = memory.read_latency_min;
        memory.r_gap_percent = i % 4 < 2 ? 0 : 60;
        txn = masters[master].read(make_request(4'(i % 16), read_address(len, 2, 2'b01), len, 2,
                                                i % 4 == 1 ? 4'd15 : 4'd0));
        txn.measure = 1;
        wait_done(txn, 400, "latency");
        wait_cycles($urandom_range(4));
        // kept after the waits: Verilator 5.046 reads a loop's results stale
        // when the loop body ends in a call that waits
        beats += len + 1;
      end
      if (board.latency_samples != beats)
        board.error($sformatf("latency measured on %0d beats of %0d", board.latency_samples, beats));
      if (board.latency_worst > RELEASE_LATENCY_LIMIT)
        board.error($sformatf("release latency %0d cycles, limit %0d", board.latency_worst, RELEASE_LATENCY_LIMIT));
      $display("FIGURE release_latency_cycles %0d", board.latency_worst);
      check_quiescent("latency");
    endtask

    // A burst from an unaligned address with bit 3 set whose last byte is among the first bytes of
    // the next block must wait for a held read of that block. One with bit 3 clear that ends on the
    // last byte of its block meets no block of the held read and leaves at once.
    task block_edge_case(int size, logic [31:0] block);
      logic [31:0] crossing_offset [3] = '{32'h3F, 32'h3E, 32'h3A};
      int crossing_len [3] = '{1, 1, 2};
      logic [31:0] ending_offset [3] = '{32'h37, 32'h36, 32'h32};
      int ending_len [3] = '{8, 4, 3};
      string what = $sformatf("burst of size %0d at a block end", size);
      read_txn held [2];
      read_txn crossing;
      read_txn ending;
      int crossing_accepted;
      int waited;

      for (int i = 0; i < 2; i++) begin
        memory.read_hold_rule[block + i * 256 + 64] = 0;
        held[i] = masters[CTL].read(make_request(4'(11 + i), block + i * 256 + 64, 0));
        wait_issued(held[i], 200, what);
      end
      ending = masters[CTL].read(make_request(4'd12, block + 256 + ending_offset[size], ending_len[size], size));
      waited = 0;
      while (!ending.issued && waited < 60) begin
        @(cycle_end);
        waited++;
      end
      if (!ending.issued)
        board.error($sformatf("%s: read ending on the block's last byte waited for the held read of the next block",
                              what));
      memory.read_hold_rule.delete(held[1].ar.addr);
      memory.release_reads(held[1].ar.addr);
      wait_done(ending, 400, what);

      // an ordered read may hold back later reads of its class, so this one comes alone
      crossing_accepted = masters[CTL].ar_accepted;
      crossing = masters[CTL].read(make_request(4'd11, block + crossing_offset[size], crossing_len[size], size));
      wait_accepted(CTL, 0, crossing_accepted + 1, 100, what);
      wait_cycles(40);
      if (crossing.issued)
        board.error($sformatf("%s: read reaching into the next block issued while the read of that block was held",
                              what));
      memory.read_hold_rule.delete(held[0].ar.addr);
      memory.release_reads(held[0].ar.addr);
      wait_done(crossing, 400, what);
    endtask

    // per-stream order under random downstream reordering, and the ordered-read cases
    task test_order();
      write_txn writes [$];
      write_txn same_address [$];
      read_txn fifo_reads [$];
      read_txn first;
      read_txn second;
      write_txn update;
      int count = 0;
      logic [31:0] shared = 32'h3000_0040;

      memory.in_order = 0;
      memory.interleave = 1;
      memory.read_latency_min = 1;
      memory.read_latency_max = 40;
      memory.write_latency_min = 1;
      memory.write_latency_max = 30;
      memory.ar_ready_percent = 70;
      memory.aw_ready_percent = 70;
      memory.w_ready_percent = 70;
      memory.r_gap_percent = 20;
      for (int m = 0; m < 2; m++) begin
        masters[m].ar_gap_percent = 30;
        masters[m].aw_gap_percent = 30;
        masters[m].w_gap_percent = 20;
        masters[m].rready_percent = 70;
        masters[m].bready_percent = 70;
      end

      // Device reads of one FIFO address from one stream, mixed class, among random traffic
      for (int part = 0; part < 2; part++) begin
        for (int m = 0; m < 2; m++)
          random_traffic(m, 30, 55, 6, 10, 25, writes);
        for (int i = 0; i < 4; i++)
          fifo_reads.push_back(masters[CTL].read(make_request(4'd7, 32'hF000_0100, $urandom_range(3), 2,
                                                              i % 2 == part ? 4'd15 : 4'd0, 4'b0000, 2'b00)));
      end

      // error responses: the first error code of a burst on each of its failing beats, and BRESP passed on
      for (int m = 0; m < 2; m++) begin
        void'(masters[m].read(make_request(4'd5, {4'hE, 12'(m), 16'h000C}, 15)));
        void'(masters[m].read(make_request(4'd5, {4'hE, 12'(m), 16'h0100}, 7)));
        writes.push_back(masters[m].write(make_request(4'd5, {4'hE, 12'(m), 16'h0000}, 3), $urandom()));
        writes.push_back(masters[m].write(make_request(4'd5, {4'hE, 12'(m), 16'h0100}, 0), $urandom()));
      end

      // same-ID writes to one address; the memory model commits each write when it answers it
      for (int i = 0; i < 3; i++)
        same_address.push_back(masters[DMA].write(make_request(4'd9, 32'h3000_0100, 0), 32'hD0D0_0000 + i));
      foreach (same_address[i])
        writes.push_back(same_address[i]);

      wait_idle(15000, "order traffic");
      foreach (fifo_reads[i])
        foreach (fifo_reads[i].up_data[b]) begin
          if (fifo_reads[i].up_data[b][15:0] != 16'(count) || fifo_reads[i].up_resp[b] != OKAY)
            board.error($sformatf("Device FIFO read %0d beat %0d returned %h, expected entry %0d", i, b,
                                  fifo_reads[i].up_data[b], count));
          count++;
        end
      check_memory(writes, "order");
      if (memory.peek(32'h3000_0100) != same_address[2].beats[0].data)
        board.error($sformatf("same-ID writes to one address left %h, expected the last write's %h",
                              memory.peek(32'h3000_0100), same_address[2].beats[0].data));

      // overlapping same-ID reads with a write of the other master between them
      memory.read_hold_rule[shared] = 0;
      first = masters[CTL].read(make_request(4'd8, shared, 3));
      wait_issued(first, 400, "overlapping reads");
      update = masters[DMA].write(make_request(4'd10, shared, 3), 32'h5EC0_0000);
      wait_write_done(update, 800, "overlapping reads");
      second = masters[CTL].read(make_request(4'd8, shared + 8, 1, 2, 4'd15));
      wait_cycles(80);
      if (second.issued)
        board.error("overlapping isochronous read issued while the earlier read of its stream was outstanding");
      memory.read_hold_rule.delete(shared);
      memory.release_reads(shared);
      wait_done(second, 800, "overlapping reads");
      for (int b = 0; b < 4; b++)
        if (first.up_data.size() == 4 && first.up_data[b] != initial_word(30'((shared >> 2) + b)))
          board.error($sformatf("earlier read beat %0d returned %h, expected the value from before the write", b,
                                first.up_data[b]));
      for (int b = 0; b < 2; b++)
        if (second.up_data.size() == 2 && second.up_data[b] != update.beats[2 + b].data)
          board.error($sformatf("later overlapping read beat %0d returned %h, expected the written %h", b,
                                second.up_data[b], update.beats[2 + b].data));

      // unaligned bursts at the end of a 64-byte block, for each size
      for (int size = 0; size < 3; size++)
        block_edge_case(size, 32'h3100_0000 + size * 32'h1000);

      // responses held back: R beats and B responses queue while rready and bready stay low
      for (int m = 0; m < 2; m++) begin
        masters[m].rready_percent = 0;
        masters[m].bready_percent = 0;
        random_traffic(m, 12, 50, 6, 0, 25, writes);
      end
      wait_cycles(150);
      for (int m = 0; m < 2; m++) begin
        masters[m].rready_percent = 100;
        masters[m].bready_percent = 100;
      end
      wait_idle(3000, "order");
      check_memory(writes, "order, responses held back");
      interleaved_pairs();
      check_quiescent("order");
    endtask

    // Two 16-beat reads of different masters at a time, their beats interleaved and gapped downstream,
    // so that release leaves one entry for the other and later resumes it from its count of sent beats.
    // As many pairs as a class has entries use each of its entries twice, since free entries are taken
    // in turn.
    task interleaved_pairs();
      int pools [2] = '{ISO_ENTRIES, board.general_entries};
      memory.in_order = 0;
      memory.interleave = 1;
      memory.ar_ready_percent = 100;
      memory.read_latency_min = 1;
      memory.read_latency_max = 6;
      memory.r_gap_percent = 40;
      for (int pool = 0; pool < 2; pool++)
        for (int i = 0; i < pools[pool]; i++) begin
          read_txn pair [2];
          for (int m = 0; m < 2; m++)
            pair[m] = masters[m].read(make_request(4'(2 + m), read_address(15, 2, 2'b01), 15, 2,
                                                   pool == 0 ? 4'd15 : 4'd0));
          wait_done(pair[0], 600, "interleaved pair");
          wait_done(pair[1], 600, "interleaved pair");
        end
    endtask

    // requests beyond the free entries must end up waiting with ready low; how many a port
    // holds ahead of the tracker is not stated, so STATUS gives the exact entry count
    function void check_waiting(int accepted, int pushed, int entries, string what);
      if (accepted < entries)
        board.error($sformatf("%s: %0d accepted with %0d entries free", what, accepted, entries));
      if (accepted >= pushed)
        board.error($sformatf("%s: all %0d accepted for %0d entries, ready never held low", what, pushed, entries));
    endfunction

    task wait_accepted(int master, bit write, int count, int timeout, string what);
      int waited = 0;
      while ((write ? masters[master].aw_accepted : masters[master].ar_accepted) < count && waited < timeout) begin
        @(cycle_end);
        waited++;
      end
      if ((write ? masters[master].aw_accepted : masters[master].ar_accepted) < count)
        board.error($sformatf("%s: %s accepted only %0d of %0d %s", what, master_name(master),
                              write ? masters[master].aw_accepted : masters[master].ar_accepted, count,
                              write ? "AWs" : "ARs"));
    endtask

    // isochronous reservation and priority, AW order with mem_awready stalled, and the read-only reserve
    task test_iso();
      read_txn reads [$];
      write_txn stalled [4];
      write_txn held [$];
      read_txn late [2];
      write_txn iso_write;
      int base;
      int start;
      int iso_entries;
      int accepted;
      bit presented;
      memory_request_t order [$];
      int depth = board.tracker_depth;
      int general = board.general_entries;
      bit entry_used [MAX_TRACKER_DEPTH];
      int entries_seen;

      // general reads fill the general entries only
      memory.hold_all_reads = 1;
      base = masters[CTL].ar_accepted;
      for (int i = 0; i < general + 8; i++)
        reads.push_back(masters[CTL].read(make_request(4'(i % 16), 32'h1100_0000 + i * 64, 0)));
      wait_cycles(150);
      accepted = masters[CTL].ar_accepted - base;
      check_waiting(accepted, general + 8, general, "general reads with every entry free");
      reg_check(REG_STATUS, expected_status(1, general), "general reads held");
      if (masters[CTL].ar_accepted - base != accepted)
        board.error("general reads: the port accepted more after the general entries were full");
      base = masters[DMA].ar_accepted;
      for (int i = 0; i < ISO_ENTRIES + 8; i++)
        reads.push_back(masters[DMA].read(make_request(4'(i % 16), 32'h1200_0000 + i * 64, 0, 2, 4'd15)));
      wait_cycles(150);
      check_waiting(masters[DMA].ar_accepted - base, ISO_ENTRIES + 8, ISO_ENTRIES,
                    "isochronous reads behind the general ones");
      reg_check(REG_STATUS, expected_status(1, depth), "every entry in use");

      // every ARID is below the depth (scoreboard), so this many distinct ones are all the entries
      entries_seen = 0;
      foreach (reads[i])
        if (reads[i].issued && reads[i].arid < MAX_TRACKER_DEPTH && !entry_used[reads[i].arid]) begin
          entry_used[reads[i].arid] = 1;
          entries_seen++;
        end
      if (entries_seen != depth)
        board.error($sformatf("held reads used %0d distinct entries, STATUS gives depth %0d", entries_seen, depth));
      memory.hold_all_reads = 0;
      wait_idle(2000, "isochronous reservation");

      // isochronous reads take the isochronous entries first, then general ones
      memory.hold_all_reads = 1;
      reads.delete();
      base = masters[DMA].ar_accepted;
      for (int i = 0; i < ISO_ENTRIES + 4; i++)
        reads.push_back(masters[DMA].read(make_request(4'(i % 16), 32'h1210_0000 + i * 64, 0, 2, 4'd13)));
      wait_cycles(100);
      iso_entries = 0;
      foreach (reads[i])
        iso_entries += int'(reads[i].issued && reads[i].arid < ISO_ENTRIES);
      if (masters[DMA].ar_accepted - base != ISO_ENTRIES + 4 || iso_entries != ISO_ENTRIES)
        board.error($sformatf("%0d isochronous reads accepted, %0d in isochronous entries; expected %0d and %0d",
                              masters[DMA].ar_accepted - base, iso_entries, ISO_ENTRIES + 4, ISO_ENTRIES));
      base = masters[CTL].ar_accepted;
      for (int i = 0; i < general + 4; i++)
        void'(masters[CTL].read(make_request(4'(i % 16), 32'h1110_0000 + i * 64, 0)));
      wait_cycles(120);
      check_waiting(masters[CTL].ar_accepted - base, general + 4, general - 4,
                    "general reads beside 4 isochronous reads in general entries");
      reg_check(REG_STATUS, expected_status(1, depth), "isochronous reads in general entries");
      memory.hold_all_reads = 0;
      wait_idle(2000, "isochronous entries");

      // isochronous reads are issued before waiting general reads
      memory.stall_ar = 1;
      base = masters[CTL].ar_accepted;
      for (int i = 0; i < 4; i++)
        void'(masters[CTL].read(make_request(4'(i), 32'h1300_0000 + i * 64, 1)));
      wait_accepted(CTL, 0, base + 4, 100, "general reads behind a stalled mem_arready");
      base = masters[DMA].ar_accepted;
      for (int i = 0; i < 4; i++)
        void'(masters[DMA].read(make_request(4'(i), 32'h1300_1000 + i * 64, 1, 2, 4'd13)));
      wait_accepted(DMA, 0, base + 4, 100, "isochronous reads behind a stalled mem_arready");
      wait_cycles(30);
      start = memory.ar_log.size();
      memory.stall_ar = 0;
      wait_idle(1000, "read priority");
      for (int i = start + 1; i < memory.ar_log.size(); i++)
        for (int j = start + 1; j < i; j++)
          if (memory.ar_log[i].qos == 4'd13 && memory.ar_log[j].qos == 4'd0) begin
            board.error($sformatf("isochronous read %h issued after general read %h", memory.ar_log[i].addr,
                                  memory.ar_log[j].addr));
            break;
          end

      // an isochronous AW behind a general one of the same master, with mem_awready stalled
      memory.stall_aw = 1;
      base = masters[DMA].aw_accepted;
      stalled[2] = masters[DMA].write(make_request(4'd1, 32'h2100_0000, 7), $urandom());
      stalled[3] = masters[DMA].write(make_request(4'd2, 32'h2100_1000, 3), $urandom());
      wait_accepted(DMA, 1, base + 2, 100, "DMA writes behind a stalled mem_awready");
      wait_cycles(8);
      presented = vif.mem_out.awvalid && vif.mem_out.aw.addr == stalled[2].aw.addr;
      base = masters[CTL].aw_accepted;
      stalled[0] = masters[CTL].write(make_request(4'd3, 32'h2000_0000, 15), $urandom());
      stalled[1] = masters[CTL].write(make_request(4'd4, 32'h2000_1000, 3, 2, 4'd14), $urandom());
      wait_accepted(CTL, 1, base + 2, 100, "control writes behind a stalled mem_awready");
      wait_cycles(10);
      start = memory.aw_log.size();
      memory.stall_aw = 0;
      wait_idle(1500, "isochronous write behind a general write");
      order = presented ? '{stalled[2].aw, stalled[0].aw, stalled[1].aw, stalled[3].aw}
                        : '{stalled[0].aw, stalled[1].aw, stalled[2].aw, stalled[3].aw};
      for (int i = 0; i < 4; i++)
        if (memory.aw_log.size() < start + 4 || memory.aw_log[start + i].addr != order[i].addr) begin
          board.error($sformatf("AW %0d after the stall went to %h, expected %h", i,
                                memory.aw_log.size() > start + i ? memory.aw_log[start + i].addr : 32'h0,
                                order[i].addr));
          break;
        end

      // writes waiting for W data leave two general entries to reads
      masters[CTL].hold_w = 1;
      base = masters[CTL].aw_accepted;
      for (int i = 0; i < general + 6; i++)
        held.push_back(masters[CTL].write(make_request(4'(i % 16), 32'h2200_0000 + i * 64, 0), $urandom()));
      wait_cycles(150);
      check_waiting(masters[CTL].aw_accepted - base, general + 6, general - READ_RESERVE,
                    "writes waiting for their W data");
      reg_check(REG_STATUS, expected_status(1, general - READ_RESERVE), "writes waiting for W data");
      // its W beats queue behind the held bursts on mem_, so only its acceptance is due now
      base = masters[DMA].aw_accepted;
      iso_write = masters[DMA].write(make_request(4'd5, 32'h2300_0000, 0, 2, 4'd15), $urandom());
      wait_accepted(DMA, 1, base + 1, 100, "isochronous write beside writes waiting for W data");
      late[0] = masters[CTL].read(make_request(4'd11, 32'h1400_0000, 3));
      late[1] = masters[DMA].read(make_request(4'd12, 32'h1400_1000, 3));
      wait_done(late[0], 400, "read while writes wait for W data");
      wait_done(late[1], 400, "read while writes wait for W data");
      memory.in_order = 0;
      memory.write_latency_min = 1;
      memory.write_latency_max = 40;
      masters[CTL].hold_w = 0;
      wait_idle(3000, "writes waiting for W data");

      // isochronous writes waiting for their W data take the isochronous entries, then general ones
      masters[CTL].hold_w = 1;
      base = masters[CTL].aw_accepted;
      for (int i = 0; i < depth + 4; i++)
        held.push_back(masters[CTL].write(make_request(4'(i % 16), 32'h2210_0000 + i * 64, 0, 2, 4'd15), $urandom()));
      wait_cycles(150);
      check_waiting(masters[CTL].aw_accepted - base, depth + 4, depth - READ_RESERVE,
                    "isochronous writes waiting for their W data");
      reg_check(REG_STATUS, expected_status(1, depth - READ_RESERVE), "isochronous writes waiting for W data");
      late[0] = masters[DMA].read(make_request(4'd11, 32'h1400_2000, 3));
      wait_done(late[0], 400, "read beside isochronous writes waiting for W data");
      masters[CTL].hold_w = 0;
      wait_idle(3000, "isochronous writes waiting for W data");

      // isochronous entries freed and taken again many times, some held long
      memory.read_latency_min = 1;
      memory.read_latency_max = 30;
      memory.interleave = 1;
      for (int i = 0; i < 6; i++) begin
        memory.read_hold_rule[32'h1500_0000 + i * 64] = 0;
        void'(masters[i % 2].read(make_request(4'(10 + i), 32'h1500_0000 + i * 64, 3, 2, 4'd14)));
      end
      for (int m = 0; m < 2; m++)
        for (int i = 0; i < 40; i++)
          void'(masters[m].read(make_request(4'($urandom_range(7)), read_address(7, 2, 2'b01), $urandom_range(7), 2,
                                             4'(12 + $urandom_range(3)))));
      wait_cycles(400);
      for (int i = 0; i < 6; i++) begin
        memory.read_hold_rule.delete(32'h1500_0000 + i * 64);
        memory.release_reads(32'h1500_0000 + i * 64);
      end
      wait_idle(3000, "isochronous entries reused");
      check_quiescent("iso");
    endtask

    function logic [31:0] flag_bit(int master, int copy);
      return 32'h1 << (master == CTL ? 8 + copy : 12 + copy);
    endfunction

    function logic [31:0] mask_bit(int master, int copy);
      return 32'h1 << (master == CTL ? copy : 4 + copy);
    endfunction

    // one copy disagrees for one cycle with auto-mask off: flagged, counted, logged, not masked
    task voter_case(string what, int master, int copy, channel_t channel, port_drive_t mask);
      read_txn read;
      write_txn write;
      if (channel == ON_AR || channel == ON_R)
        read = masters[master].read(make_request(4'd1, read_address(3, 2, 2'b01), 3));
      if (channel == ON_AW || channel == ON_W || channel == ON_B)
        write = masters[master].write(make_request(4'd1, 32'h2400_0000 + master * 4096 + copy * 64, 3), $urandom());
      flip(master, copy, channel, mask);
      wait_flip(master, copy, 400, what);
      wait_idle(600, what);
      reg_check(REG_VOTER, flag_bit(master, copy), what);
      counter_check(REG_VOTE_DISAGREEMENTS, 1, what);
      log_expect(what, CAUSE_VOTER, master, -1, -1, -1, -1, 1 << copy);
      log_empty(what);
      reg_write(REG_VOTER, flag_bit(master, copy));
      reg_check(REG_VOTER, 32'h0, {what, ", flag cleared"});
      reg_write(REG_VOTE_DISAGREEMENTS, 32'h0);
    endtask

    function logic [31:0] fence_bit(int master);
      return master == CTL ? 32'h8 : 32'h80;
    endfunction

    // one copy masked, then the two others disagree in the middle of a write burst while the
    // other master keeps traffic; the flipped copy is not the lower-numbered one, so that the
    // payload still voted is the master's own
    task fence_case(int master, int masked_copy, int flipped_copy);
      int other = 1 - master;
      logic [31:0] read_base = 32'h1500_0000 + master * 32'h0010_0000;
      logic [31:0] write_base = 32'h2500_0000 + master * 32'h0010_0000;
      string what = $sformatf("fence of %s", master_name(master));
      port_drive_t mask = '0;
      write_txn other_writes [$];
      write_txn after_writes [$];
      read_txn held;
      write_txn open;
      write_txn late_write;
      int waited;

      mask.awvalid = 1;
      flip(master, masked_copy, ON_ANY, mask, 1);
      wait_flip(master, masked_copy, 50, what);
      wait_cycles(4);
      reg_check(REG_VOTER, mask_bit(master, masked_copy) | flag_bit(master, masked_copy), {what, ", copy masked"});
      reg_write(REG_VOTER, flag_bit(master, masked_copy));
      reg_write(REG_VOTE_DISAGREEMENTS, 32'h0);
      log_clear();

      masters[other].ar_gap_percent = 40;
      masters[other].aw_gap_percent = 40;
      random_traffic(other, 40, 50, 4, 0, 20, other_writes);
      memory.read_hold_rule[read_base] = 0;
      held = masters[master].read(make_request(4'd2, read_base, 3));
      wait_issued(held, 400, what);
      masters[master].w_gap_percent = 40;
      open = masters[master].write(make_request(4'd3, write_base, 15), $urandom());
      waited = 0;
      while (!(open.issued && open.w_accepted >= 3) && waited < 400) begin
        @(cycle_end);
        waited++;
      end
      // a general and an isochronous read ordered behind the held read, and isochronous writes behind
      // a stalled mem_awready, still queued for issue at the fence; isochronous writes find free entries
      waited = masters[master].ar_accepted;
      void'(masters[master].read(make_request(4'd2, read_base + 32'h8, 1)));
      void'(masters[master].read(make_request(4'd2, read_base + 32'h10, 1, 2, 4'd15)));
      wait_accepted(master, 0, waited + 2, 100, what);
      memory.stall_aw = 1;
      for (int i = 0; i < 2; i++)
        void'(masters[master].write(make_request(4'd8, write_base + 32'h3000 + i * 256, 1, 2, 4'd15), $urandom()));
      wait_cycles(10);

      flip(master, flipped_copy, ON_W, mask_of(ON_W, 9));
      wait_flip(master, flipped_copy, 100, what);
      board.fence(master, flip_first[master][flipped_copy], open, flip_beat[master][flipped_copy]);
      // an AW already presented completes inside the fence window
      wait_cycles(2);
      memory.stall_aw = 0;
      void'(masters[master].read(make_request(4'd4, read_base + 32'h1000, 1)));
      late_write = masters[master].write(make_request(4'd5, write_base + 32'h1000, 1), $urandom());
      wait_cycles(40);
      memory.read_hold_rule.delete(read_base);
      memory.release_reads(read_base);
      waited = 0;
      while (!(masters[master].requests_sent() && board.outstanding(master) == 0) && waited < 1500) begin
        @(cycle_end);
        waited++;
      end
      if (board.outstanding(master) != 0) begin
        board.error({what, ": transactions not answered"});
        board.report_outstanding(what);
      end
      if (late_write.issued)
        board.error({what, ": a write accepted after the fence was sent on mem_"});
      reg_check(REG_VOTER, mask_bit(master, masked_copy) | fence_bit(master), what, 32'h0000_00FF);
      counter_check(REG_VOTE_DISAGREEMENTS, 1, what);
      log_expect(what, CAUSE_FENCE, master);
      log_clear();
      wait_idle(4000, {what, ", traffic of the other master"});
      check_memory(other_writes, {what, ", writes of the other master"});
      for (int b = flip_beat[master][flipped_copy]; b < 16; b++)
        if (memory.peek(write_base + 4 * b) != initial_word(30'((write_base >> 2) + b)))
          board.error($sformatf("%s: beat %0d of the fenced burst changed memory to %h", what, b,
                                memory.peek(write_base + 4 * b)));

      // lift the fence and unmask: the master works again
      reg_write(REG_VOTER, fence_bit(master) | mask_bit(master, masked_copy));
      board.lift_fence(master);
      reg_check(REG_VOTER, 32'h0, {what, ", lifted"}, 32'h0000_00FF);
      masters[master].w_gap_percent = 0;
      masters[other].ar_gap_percent = 0;
      masters[other].aw_gap_percent = 0;
      void'(masters[master].read(make_request(4'd4, read_base + 32'h2000, 3)));
      after_writes.push_back(masters[master].write(make_request(4'd5, write_base + 32'h2000, 3), $urandom()));
      wait_idle(1000, {what, ", after the fence"});
      check_memory(after_writes, {what, ", after the fence"});
      if (after_writes[0].up_bresp != OKAY)
        board.error({what, ": write after the fence was lifted not answered OKAY"});
    endtask

    task test_voter();
      port_drive_t mask;
      write_txn writes [$];

      // auto-mask off: each channel of a port, alone
      reg_write(REG_CONTROL, 32'h00000C02);
      voter_case("AR payload", CTL, 2, ON_AR, mask_of(ON_AR, 5));
      voter_case("AW payload", DMA, 0, ON_AW, mask_of(ON_AW, 30));
      voter_case("W payload", CTL, 1, ON_W, mask_of(ON_W, 17));
      voter_case("bready", DMA, 2, ON_B, mask_of(ON_B));
      voter_case("rready", CTL, 0, ON_R, mask_of(ON_R));
      mask = '0;
      mask.arvalid = 1;
      voter_case("arvalid", DMA, 1, ON_ANY, mask);
      mask = '0;
      mask.awvalid = 1;
      voter_case("awvalid", CTL, 2, ON_ANY, mask);
      mask = '0;
      mask.wvalid = 1;
      voter_case("wvalid", DMA, 0, ON_ANY, mask);

      // payload and ready inputs are not compared while their channel is idle
      mask = '0;
      mask.ar.addr = 32'h0000_0F00;
      mask.aw.len = 8'h03;
      mask.w.data = 32'h8000_0001;
      mask.bready = 1;
      mask.rready = 1;
      flip(CTL, 1, ON_ANY, mask, 6);
      wait_flip(CTL, 1, 50, "idle channels");
      wait_cycles(4);
      reg_check(REG_VOTER, 32'h0, "payload and readies of idle channels");
      counter_check(REG_VOTE_DISAGREEMENTS, 0, "payload and readies of idle channels");

      // a disagreement lasting three cycles counts three
      mask = '0;
      mask.arvalid = 1;
      flip(DMA, 0, ON_ANY, mask, 3);
      wait_flip(DMA, 0, 50, "three-cycle disagreement");
      wait_cycles(4);
      counter_check(REG_VOTE_DISAGREEMENTS, 3, "three-cycle disagreement, auto-mask off");
      reg_check(REG_VOTER, flag_bit(DMA, 0), "three-cycle disagreement, auto-mask off");
      log_expect("three-cycle disagreement", CAUSE_VOTER, DMA, -1, -1, -1, -1, 3'b001);
      log_clear();
      reg_write(REG_VOTER, flag_bit(DMA, 0));
      reg_write(REG_VOTE_DISAGREEMENTS, 32'h0);

      // auto-mask on: masked from the second cycle after the disagreement
      reg_write(REG_CONTROL, CONTROL_RESET);
      flip(DMA, 1, ON_ANY, mask, 4);
      wait_flip(DMA, 1, 50, "auto-mask");
      wait_cycles(4);
      reg_check(REG_VOTER, mask_bit(DMA, 1) | flag_bit(DMA, 1), "auto-mask");
      counter_check(REG_VOTE_DISAGREEMENTS, 2, "four-cycle disagreement with auto-mask on");
      log_expect("auto-mask", CAUSE_VOTER, DMA, -1, -1, -1, -1, 3'b010);
      log_clear();

      // the masked copy is ignored while the other two carry traffic
      garbage[DMA][1] = 1;
      random_traffic(DMA, 16, 50, 4, 0, 20, writes);
      wait_idle(3000, "traffic with a masked copy");
      garbage[DMA][1] = 0;
      wait_cycles(2);
      counter_check(REG_VOTE_DISAGREEMENTS, 2, "masked copy ignored");
      reg_check(REG_VOTER, mask_bit(DMA, 1) | flag_bit(DMA, 1), "masked copy stays masked");
      reg_write(REG_VOTER, mask_bit(DMA, 1) | flag_bit(DMA, 1));
      reg_check(REG_VOTER, 32'h0, "unmasked by software");
      reg_write(REG_VOTE_DISAGREEMENTS, 32'h0);
      flip(DMA, 1, ON_ANY, mask, 1);
      wait_flip(DMA, 1, 50, "unmasked copy");
      wait_cycles(4);
      counter_check(REG_VOTE_DISAGREEMENTS, 1, "unmasked copy is voted again");
      reg_check(REG_VOTER, mask_bit(DMA, 1) | flag_bit(DMA, 1), "unmasked copy is voted again");
      reg_write(REG_VOTER, mask_bit(DMA, 1) | flag_bit(DMA, 1));
      reg_write(REG_VOTE_DISAGREEMENTS, 32'h0);
      log_clear();

      fence_case(CTL, 2, 1);
      fence_case(DMA, 0, 2);
      lift_with_waiting_writes(DMA, 1, 2);
      check_quiescent("voter");
    endtask

    // Write bursts taken while the master is fenced still wait for their W data when the fence is
    // lifted. Their beats must be drained, and the beats of the bursts taken afterwards must reach
    // their own bursts.
    task lift_with_waiting_writes(int master, int masked_copy, int flipped_copy);
      string what = $sformatf("fence of %s lifted before its W data", master_name(master));
      port_drive_t mask = '0;
      write_txn writes [$];
      read_txn held [$];
      int base;

      mask.awvalid = 1;
      flip(master, masked_copy, ON_ANY, mask, 1);
      wait_flip(master, masked_copy, 50, what);
      wait_cycles(4);

      // a read held downstream in every entry, so that each entry releases its SLVERR beats but the
      // last, which waits for the beats on mem_
      memory.hold_all_reads = 1;
      for (int i = 0; i < board.tracker_depth; i++)
        held.push_back(masters[master].read(make_request(4'(i % 16), 32'h1680_0000 + i * 64, 3, 2,
                                                         i < ISO_ENTRIES ? 4'd15 : 4'd0)));
      foreach (held[i])
        wait_issued(held[i], 200, what);

      mask = '0;
      mask.arvalid = 1;
      flip(master, flipped_copy, ON_ANY, mask, 1);
      wait_flip(master, flipped_copy, 50, what);
      board.fence(master, flip_first[master][flipped_copy], null, 0);
      wait_cycles(100);
      memory.hold_all_reads = 0;
      foreach (held[i])
        wait_done(held[i], 400, what);
      wait_cycles(4);
      reg_check(REG_VOTER, mask_bit(master, masked_copy) | fence_bit(master), what, 32'h0000_00FF);

      masters[master].hold_w = 1;
      base = masters[master].aw_accepted;
      for (int i = 0; i < 8; i++)
        writes.push_back(masters[master].write(make_request(4'(i), 32'h2900_0000 + i * 64, i % 4), $urandom()));
      wait_accepted(master, 1, base + 8, 100, what);
      wait_cycles(20);
      reg_write(REG_VOTER, fence_bit(master));
      board.lift_fence(master);
      for (int i = 0; i < 8; i++)
        writes.push_back(masters[master].write(make_request(4'(i), 32'h2900_1000 + i * 64, 3 - i % 4), $urandom()));
      wait_accepted(master, 1, base + 16, 100, what);
      wait_cycles(20);
      masters[master].hold_w = 0;
      wait_idle(2000, what);
      foreach (writes[i])
        if (writes[i].fenced && writes[i].issued)
          board.error($sformatf("%s: %s sent on mem_", what, writes[i].name()));
      check_memory(writes, what);

      reg_write(REG_VOTER, mask_bit(master, masked_copy) | flag_bit(master, masked_copy) | flag_bit(master, flipped_copy));
      reg_check(REG_VOTER, 32'h0, {what, ", lifted"}, 32'h0000_00FF);
      reg_write(REG_VOTE_DISAGREEMENTS, 32'h0);
      log_clear();
    endtask

    // A control B is due within this many cycles of its burst's last W beat, or of the fence taking
    // effect where that beat came first. Its beats may wait on mem_ behind the 12 beats that the block
    // supplies for the fenced bursts and one earlier control burst (4), and take 4 cycles from the port
    // to mem_; the memory model answers 5 cycles after the last beat (B latency 4), and the B takes 5
    // more through the downstream B queue, the head match and the master's B queue. Twice those 30
    // cycles, rounded up, leaves room for the pick of B responses made by the block.
    localparam int CONTROL_B_LIMIT = 64;

    write_txn control_writes [$];
    int control_serial;
    int control_wait_worst;

    // the control master's steady writes: four beats every 12 cycles on IDs 0 to 3, each offered
    // once the previous one has sent its W beats
    task control_step();
      @(cycle_end);
      if (cycle % 12 == 0 && masters[CTL].write_queue.size() == 0 && masters[CTL].data_queue.size() == 0) begin
        control_writes.push_back(masters[CTL].write(make_request(4'(control_serial % 4),
                                                                 32'h2A00_0000 + control_serial * 64, 3), $urandom()));
        control_serial++;
      end
    endtask

    task control_cycles(int count);
      repeat (count) control_step();
    endtask

    // DMA writes on the AWIDs listed, issued on mem_ with sent of the first one's W beats, then the DMA
    // master fenced and its remaining beats held back for hold cycles, while the control master keeps
    // writing. The first write has first_len, the others 4 beats.
    task fence_b_case(string what, int first_len, int sent, int ids [$], int hold);
      int masked_copy = 1;
      int flipped_copy = 2;
      port_drive_t mask = '0;
      write_txn fenced [$];
      bit all_issued;
      int first_control = control_writes.size();
      int effect;
      int worst = 0;
      int late = 0;
      int waited;

      mask.awvalid = 1;
      flip(DMA, masked_copy, ON_ANY, mask, 1);
      wait_flip(DMA, masked_copy, 50, what);
      wait_cycles(4);
      reg_check(REG_VOTER, mask_bit(DMA, masked_copy) | flag_bit(DMA, masked_copy), {what, ", copy masked"});
      reg_write(REG_VOTER, flag_bit(DMA, masked_copy));
      reg_write(REG_VOTE_DISAGREEMENTS, 32'h0);
      log_clear();

      // fenced writes issued ahead of their W data
      control_cycles(60);
      masters[DMA].w_allowed = sent;
      foreach (ids[i])
        fenced.push_back(masters[DMA].write(make_request(4'(ids[i]), 32'h2B00_0000 + control_serial * 1024 + i * 128,
                                                         i == 0 ? first_len : 3), $urandom()));
      waited = 0;
      do begin
        control_step();
        waited++;
        all_issued = fenced[0].w_accepted >= sent;
        foreach (fenced[i])
          all_issued &= fenced[i].issued;
      end while (!all_issued && waited < 200);
      if (!all_issued)
        board.error($sformatf("%s: DMA writes not issued on mem_ ahead of their W data", what));
      control_cycles(10);

      mask = '0;
      mask.arvalid = 1;
      flip(DMA, flipped_copy, ON_ANY, mask, 1);
      wait_flip(DMA, flipped_copy, 50, what);
      board.fence(DMA, flip_first[DMA][flipped_copy], fenced[0], flip_beat[DMA][flipped_copy]);
      effect = flip_first[DMA][flipped_copy] + 2;
      control_cycles(hold);
      foreach (fenced[i])
        if (fenced[i].done)
          board.error($sformatf("%s: %s answered before its W beats were sent", what, fenced[i].name()));

      // the DMA master sends its beats at last
      masters[DMA].w_allowed = -1;
      control_cycles(100);
      wait_idle(3000, what);
      foreach (fenced[i])
        if (fenced[i].done && fenced[i].up_bresp == OKAY)
          board.error($sformatf("%s: fenced %s answered OKAY", what, fenced[i].name()));
        else if (fenced[i].done && fenced[i].done_cycle <= fenced[i].w_done_cycle)
          board.error($sformatf("%s: fenced %s answered in cycle %0d, before its last W beat in cycle %0d", what,
                                fenced[i].name(), fenced[i].done_cycle, fenced[i].w_done_cycle));
      foreach (fenced[i])
        for (int b = i == 0 ? sent : 0; b <= int'(fenced[i].aw.len); b++)
          if (memory.peek(fenced[i].aw.addr + 4 * b) != initial_word(30'((fenced[i].aw.addr >> 2) + b)))
            board.error($sformatf("%s: beat %0d of fenced %s changed memory", what, b, fenced[i].name()));

      // control B waits
      for (int i = first_control; i < control_writes.size(); i++) begin
        write_txn txn = control_writes[i];
        int start = txn.w_done_cycle < effect && txn.done_cycle > effect ? effect : txn.w_done_cycle;
        int waiting = txn.done ? txn.done_cycle - start : cycle - start;
        worst = waiting > worst ? waiting : worst;
        late += int'(waiting > CONTROL_B_LIMIT);
      end
      if (late > 0)
        board.error($sformatf("%s: %0d control B responses came more than %0d cycles after their last W beat, the worst after %0d",
                              what, late, CONTROL_B_LIMIT, worst));
      $display("- %s: worst control B wait %0d cycles over %0d writes", what, worst,
               control_writes.size() - first_control);
      control_wait_worst = worst > control_wait_worst ? worst : control_wait_worst;

      // lift the fence and unmask
      reg_check(REG_VOTER, mask_bit(DMA, masked_copy) | fence_bit(DMA), what, 32'h0000_00FF);
      log_expect(what, CAUSE_FENCE, DMA);
      log_clear();
      reg_write(REG_VOTER, fence_bit(DMA) | mask_bit(DMA, masked_copy) | flag_bit(DMA, masked_copy)
                | flag_bit(DMA, flipped_copy));
      board.lift_fence(DMA);
      reg_check(REG_VOTER, 32'h0, {what, ", lifted"});
      reg_write(REG_VOTE_DISAGREEMENTS, 32'h0);
    endtask

    // The control master's write responses while the fenced DMA master holds back W beats. The first
    // case, with two AWIDs, is the reference; the next two have both DMA writes on one AWID. The last
    // has two writes on each of four AWIDs, none two apart in bit 2 alone, so that B responses taken
    // ahead of a held head are counted on four streams at once.
    task test_fence_b();
      memory.write_latency_min = 4;
      memory.write_latency_max = 4;
      for (int m = 0; m < 2; m++) begin
        masters[m].aw_gap_percent = 0;
        masters[m].w_gap_percent = 0;
        masters[m].bready_percent = 100;
      end
      control_wait_worst = 0;
      fence_b_case("fenced DMA writes on two AWIDs, no W beat sent", 7, 0, '{6, 7}, 1000);
      fence_b_case("fenced DMA writes on one AWID, no W beat sent", 7, 0, '{6, 6}, 1000);
      fence_b_case("fenced DMA writes on one AWID, 3 of 8 W beats sent", 7, 3, '{6, 6}, 1000);
      fence_b_case("fenced DMA writes on four AWIDs, two each", 7, 0, '{7, 7, 0, 0, 9, 9, 14, 14}, 1000);
      check_memory(control_writes, "control writes beside the fenced DMA master");
      $display("FIGURE fence_control_b_wait_cycles %0d", control_wait_worst);
      check_quiescent("fence_b");
    endtask

    // traffic settings of the models back to their defaults, since a test may follow another in its run
    function void plain_traffic();
      memory.ar_ready_percent = 100;
      memory.aw_ready_percent = 100;
      memory.w_ready_percent = 100;
      memory.read_latency_min = 8;
      memory.read_latency_max = 8;
      memory.write_latency_min = 4;
      memory.write_latency_max = 4;
      memory.r_gap_percent = 0;
      memory.r_period = 0;
      memory.in_order = 1;
      memory.interleave = 0;
      memory.hold_all_reads = 0;
      memory.stall_ar = 0;
      memory.stall_aw = 0;
      memory.stall_w = 0;
      for (int m = 0; m < 2; m++) begin
        masters[m].ar_gap_percent = 0;
        masters[m].aw_gap_percent = 0;
        masters[m].w_gap_percent = 0;
        masters[m].rready_percent = 100;
        masters[m].bready_percent = 100;
        masters[m].hold_w = 0;
        masters[m].w_allowed = -1;
        masters[m].max_reads = 0;
        masters[m].max_writes = 0;
      end
    endfunction

    // DMA copy 2 masked by a lone disagreement, with auto-mask on
    task mask_dma(string what);
      port_drive_t mask = '0;
      mask.awvalid = 1;
      reg_write(REG_CONTROL, CONTROL_RESET);
      flip(DMA, 2, ON_ANY, mask, 1);
      wait_flip(DMA, 2, 50, what);
      wait_cycles(4);
      reg_check(REG_VOTER, mask_bit(DMA, 2), {what, ", DMA copy 2 masked"}, 32'h0000_00F0);
    endtask

    // with copy 2 masked, copy 1 disagrees on arvalid for one cycle while the DMA master has no AR
    // to present; gives the cycle of the disagreement
    task fence_dma(string what, output int at_cycle);
      port_drive_t mask = '0;
      mask.arvalid = 1;
      flip(DMA, 1, ON_ANY, mask, 1);
      wait_flip(DMA, 1, 50, what);
      at_cycle = flip_first[DMA][1];
      board.fence(DMA, at_cycle, null, 0);
    endtask

    task lift_dma_fence(string what);
      reg_write(REG_VOTER, fence_bit(DMA));
      board.lift_fence(DMA);
      reg_check(REG_VOTER, mask_bit(DMA, 2), {what, ", fence lifted"}, 32'h0000_00F0);
    endtask

    // every DMA bit of VOTER cleared, and the disagreement counter and the log emptied
    task unmask_dma(string what);
      reg_write(REG_VOTER, 32'h0000_70F0);
      board.lift_fence(DMA);
      reg_check(REG_VOTER, 32'h0, {what, ", DMA bits cleared"}, 32'h0000_70F0);
      reg_write(REG_VOTE_DISAGREEMENTS, 32'h0);
      log_clear();
    endtask

    function int aw_sent(logic [31:0] address, int from);
      int count = 0;
      for (int i = from; i < memory.aw_log.size(); i++)
        count += int'(memory.aw_log[i].addr == address);
      return count;
    endfunction

    function int ar_sent(logic [31:0] address, int from);
      int count = 0;
      for (int i = from; i < memory.ar_log.size(); i++)
        count += int'(memory.ar_log[i].addr == address);
      return count;
    endfunction

    // A DMA request waits in its register slice for a general entry, taken by control requests held
    // downstream, while the DMA master is fenced. The fence is lifted 50 cycles later and the entries
    // free 50 cycles after that. Accepted before the fence or during it, the request is answered
    // SLVERR and never sent on mem_.
    task fence_slice_case(bit write, bit accepted_fenced);
      string what;
      string kind = "read";
      string moment = "before";
      int fillers = write ? board.general_entries - READ_RESERVE : board.general_entries;
      logic [31:0] filler_base = write ? 32'h2D00_0000 : 32'h1D00_0000;
      logic [31:0] address = write ? 32'h2D10_0000 : 32'h000F_8000;
      read_txn filler_reads [$];
      write_txn filler_writes [$];
      read_txn read;
      write_txn write_request;
      int base = write ? masters[DMA].aw_accepted : masters[DMA].ar_accepted;
      int ar_from = memory.ar_log.size();
      int aw_from = memory.aw_log.size();
      int fence_at;
      int accepted_at;
      bit filled = 1;

      // set apart, since Verilator pads the shorter literal of a string ternary
      if (write)
        kind = "write";
      if (accepted_fenced)
        moment = "during";
      what = $sformatf("DMA %s accepted %s the fence and waiting for an entry", kind, moment);

      // the control master takes every general entry a DMA request of this kind could use
      for (int i = 0; i < fillers; i++) begin
        logic [31:0] filler = filler_base + i * 64;
        if (write) begin
          memory.write_hold_rule[filler] = 1;
          filler_writes.push_back(masters[CTL].write(make_request(4'(i % 16), filler, 0), $urandom()));
        end else begin
          memory.read_hold_rule[filler] = 0;
          filler_reads.push_back(masters[CTL].read(make_request(4'(i % 16), filler, 0)));
        end
      end
      wait_cycles(3 * fillers + 40);
      foreach (filler_reads[i])
        filled &= filler_reads[i].issued;
      foreach (filler_writes[i])
        filled &= filler_writes[i].issued;
      if (!filled)
        board.error($sformatf("%s: the %0d control requests holding the general entries were not all issued", what,
                              fillers));

      if (accepted_fenced) begin
        fence_dma(what, fence_at);
        wait_cycles(4);
      end
      if (write)
        write_request = masters[DMA].write(make_request(4'd6, address, 1), $urandom());
      else
        read = masters[DMA].read(make_request(4'd6, address, 1));
      wait_accepted(DMA, write, base + 1, 50, what);
      accepted_at = cycle;
      if (!accepted_fenced) begin
        wait_cycles(4);
        fence_dma(what, fence_at);
      end
      // the scoreboard is told the outcome the fence gives
      if (write)
        write_request.fenced = 1;
      else
        read.fenced = 1;

      wait_cycles(10);
      reg_check(REG_STATUS, expected_status(1, fillers), {what, ", request without an entry"});
      wait_cycles(20);
      lift_dma_fence(what);
      wait_cycles(50);
      foreach (filler_reads[i]) begin
        memory.read_hold_rule.delete(filler_reads[i].ar.addr);
        memory.release_reads(filler_reads[i].ar.addr);
      end
      foreach (filler_writes[i]) begin
        memory.write_hold_rule.delete(filler_writes[i].aw.addr);
        memory.release_responses(filler_writes[i].aw.addr);
      end
      if (write)
        wait_write_done(write_request, 600, what);
      else
        wait_done(read, 600, what);
      wait_idle(2000, what);

      if (write)
        $display("- %s: accepted in cycle %0d, fence in cycle %0d, sent on mem_ %0d, answered %s", what, accepted_at,
                 fence_at, aw_sent(address, aw_from), response_name(write_request.up_bresp));
      else
        $display("- %s: accepted in cycle %0d, fence in cycle %0d, sent on mem_ %0d, first beat %s", what,
                 accepted_at, fence_at, ar_sent(address, ar_from), response_name(read.up_resp[0]));
      if (write) begin
        if (write_request.issued || aw_sent(address, aw_from) != 0)
          board.error($sformatf("%s: %s sent on mem_", what, write_request.name()));
        if (!write_request.done || write_request.up_bresp != SLVERR)
          board.error($sformatf("%s: %s answered %0d with %s, expected SLVERR", what, write_request.name(),
                                write_request.done, response_name(write_request.up_bresp)));
        else if (write_request.done_cycle <= write_request.w_done_cycle)
          board.error($sformatf("%s: %s answered in cycle %0d, before its last W beat in cycle %0d", what,
                                write_request.name(), write_request.done_cycle, write_request.w_done_cycle));
        for (int b = 0; b < 2; b++)
          if (memory.peek(address + 4 * b) != initial_word(30'((address >> 2) + b)))
            board.error($sformatf("%s: beat %0d changed memory to %h", what, b, memory.peek(address + 4 * b)));
      end else begin
        if (read.issued || ar_sent(address, ar_from) != 0)
          board.error($sformatf("%s: %s sent on mem_", what, read.name()));
        if (read.released != 2)
          board.error($sformatf("%s: %s released %0d beats, expected 2", what, read.name(), read.released));
        foreach (read.up_resp[b])
          if (read.up_resp[b] != SLVERR || read.up_data[b] != 32'h0)
            board.error($sformatf("%s: %s beat %0d released %s data %h, expected SLVERR data 0", what, read.name(),
                                  b, response_name(read.up_resp[b]), read.up_data[b]));
      end
    endtask

    task test_fence_slice();
      plain_traffic();
      mask_dma("fence_slice");
      fence_slice_case(0, 0);
      fence_slice_case(0, 1);
      fence_slice_case(1, 0);
      fence_slice_case(1, 1);
      unmask_dma("fence_slice");
      check_quiescent("fence_slice");
    endtask

    // A 16-beat DMA read held downstream before beat first, paused there, then returned on mem_ one
    // beat every period cycles (1 for 0). The DMA master is fenced by a disagreement offset cycles
    // after beat first is accepted on mem_. Every beat accepted on mem_ after the disagreement cycle is
    // launched after the fence takes effect, so it and every later beat must be SLVERR with data zero.
    task fence_burst_case(int index, int first, int pause, int offset, int period, int rready_percent);
      string what = $sformatf("fence %0d cycles after beat %0d of a 16-beat read reached mem_ (%0d-cycle pause, R period %0d, rready %0d%%)",
                              offset, first, pause, period, rready_percent);
      logic [31:0] address = 32'h1E00_0000 + index * 32'h1000;
      read_txn txn;
      int waited = 0;
      int presented = -1;
      int fence_at;
      bit failed = 0;
      int slverr_beat = -1;
      int late_okay = 0;

      memory.read_hold_rule[address] = 0;
      txn = masters[DMA].read(make_request(4'(index % 16), address, 15));
      wait_held(address, 200, what);
      memory.read_hold_rule.delete(address);
      if (first > 0) begin
        foreach (memory.reads[i])
          if (memory.reads[i].ar.addr == address)
            memory.reads[i].hold_at = first;
        wait_held(address, 200, what);
      end
      wait_cycles(pause);
      masters[DMA].rready_percent = rready_percent;
      memory.r_period = period;
      memory.release_reads(address);

      // beat first is on the mem_ pins in the cycle after memory.drive takes it
      while (presented < 0 && waited < 100) begin
        @(cycle_end);
        waited++;
        if (memory.drive.rvalid && memory.current_read != null && memory.current_read.ar.addr == address
            && memory.current_read.beat == first)
          presented = cycle + 1;
      end
      wait_cycles(offset);
      fence_dma(what, fence_at);
      wait_done(txn, 600, what);
      memory.r_period = 0;
      masters[DMA].rready_percent = 100;
      wait_idle(1000, what);

      if (presented < 0 || !txn.down_seen[first] || txn.down_cycle[first] != fence_at - offset)
        board.error($sformatf("%s: beat %0d accepted on mem_ in cycle %0d, planned for cycle %0d", what, first,
                              txn.down_cycle[first], fence_at - offset));
      if (txn.released != 16)
        board.error($sformatf("%s: %0d beats released with rlast on the last, expected 16", what, txn.released));
      foreach (txn.up_resp[b]) begin
        if (slverr_beat >= 0 && !failed && txn.up_resp[b] != SLVERR) begin
          board.error($sformatf("%s: beat %0d released %s data %h after SLVERR beat %0d", what, b,
                                response_name(txn.up_resp[b]), txn.up_data[b], slverr_beat));
          failed = 1;
        end
        if (b < 16 && txn.down_cycle[b] > fence_at && !failed
            && (txn.up_resp[b] != SLVERR || txn.up_data[b] != 32'h0)) begin
          board.error($sformatf("%s: beat %0d accepted on mem_ %0d cycles after the disagreement released %s data %h, expected SLVERR data 0",
                                what, b, txn.down_cycle[b] - fence_at, response_name(txn.up_resp[b]), txn.up_data[b]));
          failed = 1;
        end
        if (txn.up_resp[b] == SLVERR && slverr_beat < 0)
          slverr_beat = b;
        late_okay += int'(b < 16 && txn.down_cycle[b] > fence_at && txn.up_resp[b] == OKAY);
      end
      $display("- %s: disagreement in cycle %0d, first SLVERR on beat %0d, %0d beats OKAY after the disagreement",
               what, fence_at, slverr_beat, late_okay);
      lift_dma_fence(what);
    endtask

    task test_fence_burst();
      int index = 0;
      plain_traffic();
      mask_dma("fence_burst");
      for (int offset = 0; offset < 4; offset++) begin
        fence_burst_case(index++, 0, 0, offset, 0, 100);
        fence_burst_case(index++, 4, 30, offset, 0, 100);
      end
      fence_burst_case(index++, 0, 0, 0, 3, 100);
      fence_burst_case(index++, 2, 10, 1, 0, 50);
      unmask_dma("fence_burst");
      check_quiescent("fence_burst");
    endtask

    // A DMA engine reads a buffer in 16-beat bursts with four ARs always waiting and no limit of its
    // own, beside single-beat control writes offered one at a time. Reads retire one every 16 cycles
    // at most, since release takes one beat a cycle, so a write given one of the next three entries
    // to free waits 48 cycles for it, and about 30 more through issue, W, the memory's B latency and
    // the B path. The limit is twice that, rounded up.
    localparam int WRITE_WAIT_LIMIT = 200;

    int stream_serial;

    task stream_step();
      while (masters[DMA].read_queue.size() < 4) begin
        void'(masters[DMA].read(make_request(4'(stream_serial % 16), 32'h3200_0000 + stream_serial * 64, 15)));
        stream_serial++;
      end
      @(cycle_end);
    endtask

    task starve_case(string what, int writes);
      int worst = 0;
      int answered = 0;
      write_txn txn;
      memory.read_latency_min = 20;
      memory.read_latency_max = 20;
      repeat (200) stream_step();
      for (int i = 0; i < writes && answered == i; i++) begin
        int waited = 0;
        txn = masters[CTL].write(make_request(4'd9, 32'h2F00_0000 + i * 64, 0), $urandom());
        while (!txn.done && waited < WRITE_WAIT_LIMIT) begin
          stream_step();
          waited++;
        end
        if (txn.done) begin
          answered++;
          worst = waited > worst ? waited : worst;
        end
      end
      if (answered < writes)
        board.error($sformatf("%s: control write %0d of %0d not answered within %0d cycles (issued %0d) while the DMA master streams reads",
                              what, answered + 1, writes, WRITE_WAIT_LIMIT, txn.issued));
      $display("- %s: %0d control writes answered, the slowest in %0d cycles, beside %0d DMA reads", what, answered,
               worst, masters[DMA].reads_done);
      wait_idle(3000, what);
      memory.read_latency_min = 8;
      memory.read_latency_max = 8;
    endtask

    task test_starve();
      int fence_at;
      plain_traffic();
      starve_case("writes beside streaming DMA reads", 6);
      mask_dma("writes beside a fenced DMA master's reads");
      fence_dma("writes beside a fenced DMA master's reads", fence_at);
      wait_cycles(4);
      starve_case("writes beside a fenced DMA master's reads", 6);
      unmask_dma("starve");
      check_quiescent("starve");
    endtask

    // Writes of one DMA stream, all of their W beats held back, are answered in stream order once
    // the master is fenced and sends its beats, whichever of them reached mem_.
    task fence_order_writes(string what, write_txn writes [$], int first_issued);
      int waited = 0;
      bit all_down;
      do begin
        @(cycle_end);
        waited++;
        all_down = 1;
        for (int i = first_issued; i < writes.size(); i++)
          all_down &= writes[i].rejected || writes[i].fenced || writes[i].down_b_seen;
      end while (!all_down && waited < 300);
      if (!all_down)
        board.error($sformatf("%s: downstream B of the issued writes not seen within 300 cycles", what));
      masters[DMA].hold_w = 0;
      foreach (writes[i])
        wait_write_done(writes[i], 600, what);
      wait_idle(1000, what);
      foreach (writes[i]) begin
        if (!writes[i].done || writes[i].up_bresp != SLVERR)
          board.error($sformatf("%s: write %0d of the stream (%s) answered %0d with %s, expected SLVERR", what, i,
                                writes[i].name(), writes[i].done, response_name(writes[i].up_bresp)));
        else if (writes[i].done_cycle <= writes[i].w_done_cycle)
          board.error($sformatf("%s: write %0d of the stream answered in cycle %0d, before its last W beat in cycle %0d",
                                what, i, writes[i].done_cycle, writes[i].w_done_cycle));
        if (i > 0 && writes[i].done && writes[i - 1].done && writes[i].done_cycle <= writes[i - 1].done_cycle)
          board.error($sformatf("%s: write %0d of the stream answered before write %0d", what, i, i - 1));
        for (int b = 0; b <= int'(writes[i].aw.len) && !writes[i].rejected; b++)
          if (memory.peek(writes[i].aw.addr + 4 * b) != initial_word(30'((writes[i].aw.addr >> 2) + b)))
            board.error($sformatf("%s: beat %0d of write %0d changed memory", what, b, i));
      end
    endtask

    task test_fence_order();
      write_txn writes [$];
      int lengths [4] = '{1, 20, 0, 3};
      int fence_at;
      int waited;
      bit issued;
      string what;
      plain_traffic();
      mask_dma("fence_order");

      // issued, rejected, issued, issued, then the fence
      what = "fenced DMA writes N P N N on one AWID";
      masters[DMA].hold_w = 1;
      foreach (lengths[i])
        writes.push_back(masters[DMA].write(make_request(4'd5, 32'h2E00_0000 + i * 256, lengths[i]), $urandom()));
      waited = 0;
      do begin
        @(cycle_end);
        waited++;
        issued = writes[0].issued && writes[2].issued && writes[3].issued;
      end while (!issued && waited < 200);
      if (!issued || writes[1].issued)
        board.error($sformatf("%s: writes 0, 2 and 3 issued %0d %0d %0d, rejected write 1 issued %0d", what,
                              writes[0].issued, writes[2].issued, writes[3].issued, writes[1].issued));
      fence_dma(what, fence_at);
      fence_order_writes(what, writes, 0);
      lift_dma_fence(what);

      // two writes taken while fenced, the fence lifted, a third issued, and the master fenced again
      what = "DMA writes on one AWID taken while fenced, then one issued and fenced again";
      writes.delete();
      masters[DMA].hold_w = 1;
      fence_dma(what, fence_at);
      wait_cycles(4);
      for (int i = 0; i < 2; i++)
        writes.push_back(masters[DMA].write(make_request(4'd5, 32'h2E00_1000 + i * 256, 1), $urandom()));
      wait_cycles(20);
      lift_dma_fence(what);
      writes.push_back(masters[DMA].write(make_request(4'd5, 32'h2E00_1200, 2), $urandom()));
      waited = 0;
      while (!writes[2].issued && waited < 200) begin
        @(cycle_end);
        waited++;
      end
      if (!writes[2].issued || writes[0].issued || writes[1].issued)
        board.error($sformatf("%s: write 2 issued %0d, writes 0 and 1 taken while fenced issued %0d %0d", what,
                              writes[2].issued, writes[0].issued, writes[1].issued));
      fence_dma(what, fence_at);
      fence_order_writes(what, writes, 2);

      unmask_dma("fence_order");
      check_quiescent("fence_order");
    endtask

    task inject(bit replay, int first, int second = -1);
      logic [31:0] value = 32'h8001_0000 | (32'(replay) << 20) | 32'(first[5:0]);
      if (second >= 0)
        value |= 32'h0002_0000 | (32'(second[5:0]) << 8);
      reg_write(REG_INJECT, value);
    endtask

    function logic [31:0] unique_address(int index);
      return {4'h1, 4'hD, 8'(index), 16'h0};
    endfunction

    // held reads that occupy entries, so that a following read lands further up the tracker
    task hold_fillers(int count, logic [31:0] base, ref read_txn fillers [$]);
      int first = fillers.size();
      for (int i = 0; i < count; i++) begin
        logic [31:0] address = base + i * 64;
        memory.read_hold_rule[address] = 0;
        fillers.push_back(masters[i % 2].read(make_request(4'(12 + i % 4), address, 0)));
      end
      for (int i = first; i < fillers.size(); i++)
        wait_issued(fillers[i], 200, "held filler read");
    endtask

    task release_fillers(ref read_txn fillers [$]);
      foreach (fillers[i]) begin
        memory.read_hold_rule.delete(fillers[i].ar.addr);
        memory.release_reads(fillers[i].ar.addr);
      end
      foreach (fillers[i])
        wait_done(fillers[i], 400, "held filler read");
      fillers.delete();
    endtask

    // a read whose beat fails failures times in a row; failures above two exhaust the reissues
    task ecc_case(string what, int master, logic [3:0] id, int len, int beat, int failures, bit device,
                  int index, int held_before, int held_after, inout int reissues, inout int uncorrectable);
      logic [31:0] address = unique_address(index);
      int attempts = device ? 1 : (failures > 2 ? 3 : failures + 1);
      bit exhausted = device || failures > 2;
      read_txn txn;
      read_txn fillers [$];
      hold_fillers(held_before, 32'h1F00_0000, fillers);
      memory.read_hold_rule[address] = beat;
      txn = masters[master].read(make_request(id, address, len, 2, 4'd0, device ? 4'b0000 : 4'b0011));
      txn.expect_reissue = attempts > 1;
      if (exhausted)
        txn.slverr_beat[beat] = 1;
      wait_issued(txn, 200, what);
      // 64-byte blocks 46 and up, above those of the first fillers (at most 45 of them),
      // so that no later filler is ordered behind an earlier one of its stream
      hold_fillers(held_after, 32'h1F10_0B80, fillers);
      for (int attempt = 0; attempt < attempts; attempt++) begin
        wait_held(address, 600, what);
        if (attempt < failures)
          inject(0, 3, 17);
        if (attempt == attempts - 1)
          memory.read_hold_rule.delete(address);
        memory.release_reads(address);
      end
      wait_done(txn, 800, what);
      release_fillers(fillers);
      if (txn.attempts != attempts)
        board.error($sformatf("%s: read issued %0d times on mem_, expected %0d", what, txn.attempts, attempts));
      reissues += attempts - 1;
      uncorrectable += device ? 1 : (failures > 3 ? 3 : failures);
      counter_check(REG_REISSUES, reissues, what);
      counter_check(REG_ROB_UNCORRECTABLE, uncorrectable, what);
      for (int i = 0; i < attempts - 1; i++)
        log_expect(what, CAUSE_ROB_REISSUE, master, 0, id, txn.arid, beat, 0, address, 1);
      if (exhausted)
        log_expect(what, CAUSE_ROB_SLVERR, master, 0, id, txn.arid, beat, 0, address, 1);
      log_empty(what);
    endtask

    // An uncorrectable beat in a read of each tracker entry, reissued once. Each entry is visited twice,
    // with the failing beat released at an even and at an odd cycle count from the issue, so that a
    // reissue count that changes while it should hold shows in one of the visits.
    task reissue_every_entry(inout int reissues, inout int uncorrectable);
      int pools [2] = '{ISO_ENTRIES, board.general_entries};
      bit visited [MAX_TRACKER_DEPTH][2];
      int covered = 0;
      int serial = 0;
      for (int pool = 0; pool < 2; pool++)
        for (int i = 0; i < 2 * pools[pool]; i++) begin
          int master = i % 2;
          int parity = i / pools[pool];
          logic [3:0] id = 4'(13 + master);
          logic [31:0] address = {4'h1, 4'hE, 8'(serial), 16'h0040};
          string what = $sformatf("reissue in every entry, %s read %0d", pool == 0 ? "isochronous" : "general", i);
          read_txn txn;
          int release_at;
          memory.read_hold_rule[address] = 0;
          txn = masters[master].read(make_request(id, address, 0, 2, pool == 0 ? 4'd15 : 4'd0));
          txn.expect_reissue = 1;
          wait_held(address, 200, what);
          release_at = txn.issue_cycle + 120 + parity;
          inject(0, 3, 17);
          if (cycle >= release_at)
            board.error($sformatf("%s: injection ended %0d cycles after the issue, later than the planned release",
                                  what, cycle - txn.issue_cycle));
          while (cycle < release_at)
            @(cycle_end);
          memory.release_reads(address);
          wait_held(address, 200, what);
          memory.read_hold_rule.delete(address);
          memory.release_reads(address);
          wait_done(txn, 400, what);
          if (txn.attempts != 2)
            board.error($sformatf("%s: read issued %0d times on mem_, expected 2", what, txn.attempts));
          log_expect(what, CAUSE_ROB_REISSUE, master, 0, id, txn.arid, 0, 0, address, 1);
          if (txn.arid >= 0 && txn.arid < MAX_TRACKER_DEPTH && !visited[txn.arid][parity]) begin
            visited[txn.arid][parity] = 1;
            covered++;
          end
          reissues++;
          uncorrectable++;
          serial++;
        end
      counter_check(REG_REISSUES, reissues, "reissue in every entry");
      counter_check(REG_ROB_UNCORRECTABLE, uncorrectable, "reissue in every entry");
      log_empty("reissue in every entry");
      $display("- reissue in every entry: %0d of %0d entry and parity pairs visited", covered,
               2 * board.tracker_depth);
    endtask

    task test_ecc();
      read_txn txn;
      logic [31:0] address;
      logic [31:0] info;
      logic [31:0] status;
      int reissues = 0;
      int uncorrectable = 0;
      int single_bits [3] = '{7, 35, 39};
      int general = board.general_entries;
      bit found;
      read_txn following;
      int waited;

      // scrubber off, so that an injected error waits for the path under test
      reg_write(REG_CONTROL, 32'h00000C01);

      // single-bit errors in a data, a check and the poison bit are corrected on release
      foreach (single_bits[i]) begin
        inject(0, single_bits[i]);
        txn = masters[i % 2].read(make_request(4'd1, read_address(15, 2, 2'b01), 15));
        wait_done(txn, 400, "single-bit error");
        reg_check(REG_INJECT, 32'h0, "armed bit cleared after injection", 32'h8000_0000);
      end
      counter_check(REG_ROB_CORRECTED, 3, "single-bit errors");
      inject(0, 45, 50);
      txn = masters[CTL].read(make_request(4'd1, read_address(3, 2, 2'b01), 3));
      wait_done(txn, 400, "bits beyond the beat");
      reg_check(REG_INJECT, 32'h0, "armed bit cleared by an injection beyond the word", 32'h8000_0000);
      counter_check(REG_ROB_CORRECTED, 3, "bits beyond the beat flip nothing");
      counter_check(REG_ROB_UNCORRECTABLE, 0, "single-bit errors");
      log_empty("single-bit errors");

      // uncorrectable beats: reissued once, twice, then released SLVERR
      ecc_case("one reissue, middle beat", CTL, 4'd3, 15, 5, 1, 0, 1, 0, 7, reissues, uncorrectable);
      ecc_case("two reissues, last beat", DMA, 4'd4, 15, 15, 2, 0, 2, 1, 6, reissues, uncorrectable);
      ecc_case("reissues exhausted, middle beat", CTL, 4'd5, 15, 7, 3, 0, 3, general / 2 - 1, 0, reissues,
               uncorrectable);
      ecc_case("reissues exhausted, last beat", DMA, 4'd6, 15, 15, 3, 0, 4, 7, 4, reissues, uncorrectable);
      // with the fillers every general entry is taken, so the read sits in one of the last
      ecc_case("uncorrectable Device read", DMA, 4'd2, 3, 2, 1, 1, 5, general - 3, 2, reissues, uncorrectable);

      // single-bit header error, corrected when the header is read for the reissue
      address = unique_address(6);
      memory.read_hold_rule[address] = 3;
      inject(1, 10);
      txn = masters[CTL].read(make_request(4'd8, address, 7));
      txn.expect_reissue = 1;
      wait_held(address, 400, "header single-bit error");
      inject(0, 3, 17);
      memory.release_reads(address);
      wait_held(address, 400, "header single-bit error");
      memory.read_hold_rule.delete(address);
      memory.release_reads(address);
      wait_done(txn, 600, "header single-bit error");
      if (txn.attempts != 2)
        board.error($sformatf("header single-bit error: read issued %0d times, expected 2", txn.attempts));
      reissues++;
      uncorrectable++;
      counter_check(REG_REPLAY_CORRECTED, 1, "header single-bit error");
      counter_check(REG_REPLAY_UNCORRECTABLE, 0, "header single-bit error");
      counter_check(REG_REISSUES, reissues, "header single-bit error");
      log_expect("header single-bit error", CAUSE_ROB_REISSUE, CTL, 0, 8, txn.arid, 3, 0, address, 1);
      log_empty("header single-bit error");

      // double-bit header error: the rest of the burst is answered SLVERR
      address = unique_address(7);
      memory.read_hold_rule[address] = 3;
      inject(1, 10, 40);
      txn = masters[DMA].read(make_request(4'd9, address, 7));
      txn.slverr_from = 3;
      wait_held(address, 400, "header double-bit error");
      inject(0, 3, 17);
      memory.read_hold_rule.delete(address);
      memory.release_reads(address);
      wait_done(txn, 600, "header double-bit error");
      if (txn.attempts != 1)
        board.error($sformatf("header double-bit error: read issued %0d times, expected once", txn.attempts));
      uncorrectable++;
      counter_check(REG_REPLAY_UNCORRECTABLE, 1, "header double-bit error");
      counter_check(REG_ROB_UNCORRECTABLE, uncorrectable, "header double-bit error");
      counter_check(REG_REISSUES, reissues, "header double-bit error");
      found = 0;
      reg_read(REG_LOG_STATUS, status);
      repeat (status[3:0]) begin
        reg_read(REG_LOG_INFO, info);
        reg_write(REG_LOG_POP, 32'h0);
        if (info[3:0] == CAUSE_REPLAY && info[4] == DMA && info[9:6] == 4'd9)
          found = 1;
        else if (info[3:0] != CAUSE_ROB_REISSUE)
          board.error($sformatf("header double-bit error: unexpected log entry %h", info));
      end
      if (!found)
        board.error("header double-bit error: no log entry with cause 3");
      // an uncorrectable last beat with the next read of its stream already in the reorder buffer,
      // so that the next read's first beats are in release behind it
      address = unique_address(8);
      memory.read_hold_rule[address] = 3;
      txn = masters[CTL].read(make_request(4'd10, address, 3));
      txn.expect_reissue = 1;
      following = masters[CTL].read(make_request(4'd10, unique_address(9) + 32'h100, 7));
      wait_held(address, 400, "failing last beat before the next read");
      waited = 0;
      while (!following.down_complete && waited < 400) begin
        @(cycle_end);
        waited++;
      end
      if (!following.down_complete)
        board.error("failing last beat before the next read: the next read did not receive its beats on mem_");
      inject(0, 3, 17);
      memory.release_reads(address);
      wait_held(address, 400, "failing last beat before the next read");
      memory.read_hold_rule.delete(address);
      memory.release_reads(address);
      wait_done(following, 600, "failing last beat before the next read");
      if (txn.attempts != 2)
        board.error($sformatf("failing last beat before the next read: read issued %0d times, expected 2",
                              txn.attempts));
      reissues++;
      uncorrectable++;
      counter_check(REG_REISSUES, reissues, "failing last beat before the next read");
      log_expect("failing last beat before the next read", CAUSE_ROB_REISSUE, CTL, 0, 10, txn.arid, 3, 0, address, 1);
      log_empty("failing last beat before the next read");

      reissue_every_entry(reissues, uncorrectable);
      counter_check(REG_ROB_CORRECTED, 3, "end of ecc");
      check_quiescent("ecc");
    endtask

    task poll_counter(logic [7:0] address, int minimum, int timeout, string what, int step = 100);
      logic [31:0] value;
      int waited = 0;
      forever begin
        reg_read(address, value);
        if (value[15:0] >= minimum || waited >= timeout)
          break;
        wait_cycles(step);
        waited += step;
      end
      if (value[15:0] < minimum)
        board.error($sformatf("%s: %s still %0d after %0d cycles, expected at least %0d", what,
                              register_name(address), value[15:0], timeout, minimum));
    endtask

    // a single-bit error in the first row of every entry, corrected on release but not written back
    task plant_first_rows(logic [31:0] base, output int planted);
      int pools [2] = '{ISO_ENTRIES, board.general_entries};
      planted = 0;
      reg_write(REG_CONTROL, 32'h0000_0C01);
      for (int pool = 0; pool < 2; pool++)
        for (int i = 0; i < pools[pool]; i++) begin
          read_txn txn;
          inject(0, (i * 7) % 32);
          txn = masters[i % 2].read(make_request(4'(i % 16), base + (pool * 64 + i) * 64, 0, 2,
                                                 pool == 0 ? 4'd15 : 4'd0));
          wait_done(txn, 200, "error left in the first row of an entry");
          planted++;
        end
    endtask

    // A single-bit error is left in the first row of every entry with the scrubber off. With the scrubber
    // on again, a 16-beat read in every entry then streams into the reorder buffer without a gap while
    // rready is low, so the scrubber meets a row with an error while its beat is still to come, and
    // cannot write it back before that beat. The write-back must then be cancelled.
    task scrub_collision(int round);
      int pools [2] = '{ISO_ENTRIES, board.general_entries};
      logic [31:0] base = 32'h1700_0000 + round * 32'h0020_0000;
      read_txn stream_reads [$];
      int planted;
      int waited;

      plant_first_rows(base, planted);
      counter_check(REG_ROB_CORRECTED, planted, "errors left in the first rows, corrected on release");
      reg_write(REG_ROB_CORRECTED, 32'h0);

      // bursts one after another, so that the first rows are written across the whole stream
      memory.in_order = 1;
      memory.interleave = 0;
      for (int m = 0; m < 2; m++)
        masters[m].rready_percent = 0;
      for (int pool = 0; pool < 2; pool++)
        for (int i = 0; i < pools[pool]; i++) begin
          logic [31:0] address = base + 32'h0010_0000 + (pool * ISO_ENTRIES + i) * 64;
          memory.read_hold_rule[address] = 0;
          stream_reads.push_back(masters[i % 2].read(make_request(4'(i % 16), address, 15, 2,
                                                                  pool == 0 ? 4'd15 : 4'd0)));
        end
      foreach (stream_reads[i])
        wait_issued(stream_reads[i], 400, "read of the scrub collision");
      reg_write(REG_CONTROL, CONTROL_RESET);
      foreach (stream_reads[i]) begin
        memory.read_hold_rule.delete(stream_reads[i].ar.addr);
        memory.release_reads(stream_reads[i].ar.addr);
      end
      waited = 0;
      foreach (stream_reads[i])
        while (!stream_reads[i].down_complete && waited < 2000) begin
          @(cycle_end);
          waited++;
        end
      if (waited >= 2000)
        board.error("scrub collision: the reads did not receive their beats on mem_ within 2000 cycles");
      wait_cycles(20);
      for (int m = 0; m < 2; m++)
        masters[m].rready_percent = 100;
      wait_idle(3000, "scrub collision");
      counter_check(REG_ROB_CORRECTED, 0, "rows written after the scrub read hold the new beats");
      counter_check(REG_ROB_UNCORRECTABLE, 0, "scrub collision");
    endtask

    // A pass takes about 6,300 cycles at interval 0 beside the release reads of this traffic, which
    // lasts 8,300.
    localparam int SCRUB_PASS_LIMIT = 7500;
    localparam int SCRUB_TRAFFIC_READS = 130;

    task test_scrub();
      write_txn writes [$];
      read_txn headers [$];
      read_txn firsts [$];
      read_txn waiting [$];
      read_txn txn;
      logic [31:0] address;
      logic [31:0] passes;
      logic [31:0] status;
      logic [31:0] info;
      int waited;

      reg_check(REG_CONTROL, CONTROL_RESET, "scrubber on at interval 0 after reset");
      memory.in_order = 0;
      memory.interleave = 1;
      memory.read_latency_min = 4;
      memory.read_latency_max = 24;
      for (int m = 0; m < 2; m++)
        random_traffic(m, 80, 50, 8, 0, 20, writes);
      wait_idle(12000, "traffic under scrub");
      check_memory(writes, "traffic under scrub");
      counter_check(REG_SCRUB_UNCORRECTABLE, 0, "traffic under scrub");
      counter_check(REG_SCRUB_CORRECTED, 0, "traffic under scrub");

      // two header single-bit errors held outstanding
      for (int i = 0; i < 2; i++) begin
        memory.read_hold_rule[32'h1600_0000 + i * 64] = 0;
        inject(1, 20 + i * 17);
        headers.push_back(masters[i].read(make_request(4'd2, 32'h1600_0000 + i * 64, 3)));
        wait_issued(headers[i], 200, "header scrub");
      end

      // three beat single-bit errors, each waiting in the reorder buffer behind the held first read of its stream
      for (int i = 0; i < 3; i++) begin
        logic [31:0] address = 32'h1600_1000 + i * 32'h1000;
        memory.read_hold_rule[address] = 0;
        firsts.push_back(masters[i % 2].read(make_request(4'(9 + i), address, 0)));
        wait_issued(firsts[i], 200, "beat scrub");
        inject(0, 5 + i * 9);
        waiting.push_back(masters[i % 2].read(make_request(4'(9 + i), address + 32'h400, 3)));
        waited = 0;
        while (!waiting[i].down_complete && waited < 400) begin
          @(cycle_end);
          waited++;
        end
        if (!waiting[i].down_complete)
          board.error("beat scrub: the read behind the held one did not receive its beats on mem_");
      end

      // other streams keep the release port busy while the scrubber looks for them
      for (int m = 0; m < 2; m++) begin
        masters[m].ar_gap_percent = 60;
        for (int i = 0; i < 60; i++)
          void'(masters[m].read(make_request(4'($urandom_range(5)), read_address(15, 2, 2'b01), 15)));
      end
      poll_counter(REG_SCRUB_CORRECTED, 5, 15000, "single-bit errors found by the scrubber");
      poll_counter(REG_SCRUB_PASSES, 1, 6000, "scrub pass");
      counter_check(REG_SCRUB_CORRECTED, 5, "clean stores apart from the five injected errors");
      counter_check(REG_SCRUB_UNCORRECTABLE, 0, "clean stores");
      foreach (headers[i]) begin
        memory.read_hold_rule.delete(headers[i].ar.addr);
        memory.release_reads(headers[i].ar.addr);
      end
      foreach (firsts[i]) begin
        memory.read_hold_rule.delete(firsts[i].ar.addr);
        memory.release_reads(firsts[i].ar.addr);
      end
      wait_idle(4000, "scrub");
      counter_check(REG_ROB_CORRECTED, 0, "beats corrected by the scrubber before release");
      counter_check(REG_ROB_UNCORRECTABLE, 0, "clean run");
      counter_check(REG_REPLAY_CORRECTED, 0, "clean run");
      log_empty("scrubber corrections are not logged");

      // a double-bit header error is counted and logged, not written back
      address = 32'h1600_8000;
      memory.read_hold_rule[address] = 0;
      inject(1, 4, 30);
      txn = masters[CTL].read(make_request(4'd3, address, 0));
      wait_issued(txn, 200, "header double-bit scrub");
      poll_counter(REG_SCRUB_UNCORRECTABLE, 1, 6000, "header double-bit error found by the scrubber");
      log_expect("header double-bit error found by the scrubber", CAUSE_SCRUB);
      counter_check(REG_SCRUB_CORRECTED, 5, "uncorrectable row not written back");
      memory.read_hold_rule.delete(address);
      memory.release_reads(address);
      wait_done(txn, 400, "header double-bit scrub");

      // a single-bit error in each check bit of beats held behind a held read, each row written back
      // once, so that two further passes and the release find the rows clean
      address = 32'h1600_9000;
      memory.read_hold_rule[address] = 0;
      txn = masters[DMA].read(make_request(4'd14, address, 0));
      wait_issued(txn, 200, "check-bit scrub");
      for (int bit_index = 32; bit_index < 39; bit_index++) begin
        read_txn behind;
        inject(0, bit_index);
        behind = masters[DMA].read(make_request(4'd14, address + 32'h40 * (bit_index - 31), 0));
        waited = 0;
        while (!behind.down_complete && waited < 400) begin
          @(cycle_end);
          waited++;
        end
        if (!behind.down_complete)
          board.error("check-bit scrub: the read behind the held one did not receive its beat on mem_");
        reg_check(REG_INJECT, 32'h0, "check-bit scrub, injection applied", 32'h8000_0000);
      end
      poll_counter(REG_SCRUB_CORRECTED, 12, 15000, "check-bit errors found by the scrubber");
      reg_read(REG_SCRUB_PASSES, passes);
      poll_counter(REG_SCRUB_PASSES, passes[15:0] + 2, 15000, "two passes after the check-bit write-backs");
      counter_check(REG_SCRUB_CORRECTED, 12, "each check-bit error written back once");
      memory.read_hold_rule.delete(address);
      memory.release_reads(address);
      wait_idle(1000, "check-bit scrub");
      counter_check(REG_ROB_CORRECTED, 0, "check-bit errors written back before release");
      counter_check(REG_ROB_UNCORRECTABLE, 0, "check-bit errors written back before release");
      // the header row with the double-bit error is found again in each pass until its entry is reused
      reg_read(REG_LOG_STATUS, status);
      repeat (status[3:0]) begin
        reg_read(REG_LOG_INFO, info);
        reg_write(REG_LOG_POP, 32'h0);
        if (info[3:0] != CAUSE_SCRUB)
          board.error($sformatf("check-bit scrub: log entry %h, expected only cause %0d", info, CAUSE_SCRUB));
      end

      // twice, so that the scrubber starts from two places
      for (int round = 0; round < 2; round++)
        scrub_collision(round);
      scrub_beside_release();
      check_quiescent("scrub");
    endtask

    // Release reads of the reorder buffer in every second cycle leave the other cycles to the scrubber,
    // which must still complete a pass within the limit. R beats start downstream in even cycles only
    // and each is released at once, so the release reads keep one phase throughout.
    task scrub_beside_release();
      string what = "scrub beside release reads in every second cycle";
      read_txn reads [$];
      logic [31:0] passes;
      logic [31:0] corrected;
      logic [31:0] uncorrectable;
      logic [31:0] value;
      int start;

      reg_write(REG_CONTROL, CONTROL_RESET);
      memory.in_order = 1;
      memory.interleave = 0;
      memory.read_latency_min = 8;
      memory.read_latency_max = 8;
      memory.r_gap_percent = 0;
      memory.r_period = 2;
      for (int m = 0; m < 2; m++) begin
        masters[m].ar_gap_percent = 0;
        masters[m].rready_percent = 100;
        masters[m].max_reads = 6;
      end

      // the traffic starts with a pass
      reg_read(REG_SCRUB_PASSES, passes);
      poll_counter(REG_SCRUB_PASSES, passes[15:0] + 1, SCRUB_PASS_LIMIT, {what, ", pass before the traffic"}, 20);
      reg_read(REG_SCRUB_CORRECTED, corrected);
      reg_read(REG_SCRUB_UNCORRECTABLE, uncorrectable);
      start = cycle;
      for (int i = 0; i < SCRUB_TRAFFIC_READS; i++)
        for (int m = 0; m < 2; m++)
          reads.push_back(masters[m].read(make_request(4'(i % 6), read_address(15, 2, 2'b01), 15)));
      reg_read(REG_SCRUB_PASSES, value);
      while (value[15:0] < passes[15:0] + 2 && cycle - start < SCRUB_PASS_LIMIT) begin
        wait_cycles(20);
        reg_read(REG_SCRUB_PASSES, value);
      end
      if (value[15:0] < passes[15:0] + 2)
        board.error($sformatf("%s: pass not complete after %0d cycles", what, cycle - start));
      else if (reads[$].done)
        board.error($sformatf("%s: the reads ended before the pass, after %0d cycles", what, cycle - start));
      $display("- %s: pass of %0d cycles", what, cycle - start);
      wait_idle(10000, what);
      memory.r_period = 0;
      counter_check(REG_SCRUB_CORRECTED, corrected[15:0], what);
      counter_check(REG_SCRUB_UNCORRECTABLE, uncorrectable[15:0], what);
    endtask

    // A core reset writes both stores with the all-zero codeword, so errors left in the first rows
    // before it must not be found by the first pass after it. The reset falls with the scrubber off
    // and no traffic, so that no store write is under way in its first cycle.
    task scrub_after_core_reset();
      string what = "errors left before a core reset";
      int planted;

      plant_first_rows(32'h1760_0000, planted);
      counter_check(REG_ROB_CORRECTED, planted, what);
      wait_cycles(20);
      assert_core_reset();
      wait_cycles(8);
      release_core_reset();
      wait_init();
      reg_check(REG_CONTROL, CONTROL_RESET, {what, ", scrubber on again"});
      poll_counter(REG_SCRUB_PASSES, 1, 15000, {what, ", first pass after the reset"});
      counter_check(REG_SCRUB_CORRECTED, 0, what);
      counter_check(REG_SCRUB_UNCORRECTABLE, 0, what);
      log_empty(what);
    endtask

    task wait_reg_state(int state, int timeout, string what);
      int waited = 0;
      while (int'(transfer) != state && waited < timeout) begin
        @(posedge vif.reg_clk);
        waited++;
      end
      #36ns;
      if (int'(transfer) != state)
        board.error($sformatf("%s: register transfer did not reach state %0d", what, state));
    endtask

    task wait_reg_done(int timeout, string what);
      int waited = 0;
      while (!transfer_done && waited < timeout) begin
        @(posedge vif.reg_clk);
        waited++;
      end
      #1ns;
      if (!transfer_done)
        board.error($sformatf("%s: register transfer not completed within %0d reg_clk cycles", what, timeout));
    endtask

    task test_regs();
      logic [7:0] unmapped [6] = '{8'h38, 8'h3C, 8'h44, 8'h58, 8'h80, 8'hFC};
      logic [7:0] read_only [4] = '{REG_ID, REG_STATUS, REG_LOG_INFO, REG_LOG_ADDRESS};
      logic [31:0] addresses [10];
      bit waiting;
      read_txn read;
      write_txn write;

      // reset values
      for (int i = 0; i < REGISTER_COUNT; i++) begin
        register_t entry = register_entry(i);
        if (entry.access != ACCESS_WO)
          reg_check(entry.address, entry.address == REG_STATUS ? expected_status(1, 0) : entry.reset, "reset value");
      end
      foreach (unmapped[i])
        reg_check(unmapped[i], 32'h0, "unmapped address");
      reg_check(8'h01, ID_VALUE, "byte address bits ignored");
      reg_check(8'h03, ID_VALUE, "byte address bits ignored");
      reg_check(8'h06, CONTROL_RESET, "byte address bits ignored");

      // access types
      foreach (read_only[i]) begin
        reg_write(read_only[i], 32'hFFFF_FFFF);
        reg_check(read_only[i], read_only[i] == REG_ID ? ID_VALUE : (read_only[i] == REG_STATUS ? expected_status(1, 0) : 32'h0),
                  "read-only register written");
      end
      reg_write(8'h38, 32'hFFFF_FFFF);
      reg_check(8'h38, 32'h0, "write to an unmapped address");
      reg_write(REG_CONTROL, 32'h00AB_0A01);
      reg_check(REG_CONTROL, 32'h00AB_0A01, "CONTROL read back", CONTROL_FIELDS);
      reg_write(REG_CONTROL, 32'hFFFF_FFFF);
      reg_check(REG_CONTROL, CONTROL_FIELDS, "CONTROL all ones", CONTROL_FIELDS);
      reg_write(8'h07, 32'h0005_0C03);
      reg_check(REG_CONTROL, 32'h0005_0C03, "CONTROL written at byte address 7", CONTROL_FIELDS);
      reg_write(REG_CONTROL, CONTROL_RESET);
      reg_write(REG_INJECT, 32'h0013_3F05);
      reg_check(REG_INJECT, 32'h0013_3F05, "INJECT read back", INJECT_FIELDS);
      reg_write(REG_INJECT, 32'h0);
      reg_check(REG_INJECT, 32'h0, "INJECT cleared");
      reg_write(REG_VOTER, 32'hFFFF_FFFF);
      reg_check(REG_VOTER, 32'h0, "VOTER ones written over zeros");
      for (logic [7:0] address = REG_ROB_CORRECTED; address <= REG_SCRUB_PASSES; address += 4) begin
        reg_write(address, 32'hFFFF_FFFF);
        reg_check(address, 32'h0, "counter written");
      end
      reg_write(REG_LOG_STATUS, 32'hFFFF_FFFF);
      reg_check(REG_LOG_STATUS, 32'h0, "LOG_STATUS written");

      // read-write registers keep their values while every other register is written
      reg_write(REG_CONTROL, 32'h00AB_0A01);
      reg_write(REG_INJECT, 32'h0013_3F05);
      for (logic [7:0] address = REG_VOTER; address <= REG_LOG_POP; address += 4)
        if (address != REG_INJECT)
          reg_write(address, 32'hFFFF_FFFF);
      reg_check(REG_CONTROL, 32'h00AB_0A01, "CONTROL after writes elsewhere", CONTROL_FIELDS);
      reg_check(REG_INJECT, 32'h0013_3F05, "INJECT after writes elsewhere", INJECT_FIELDS);
      reg_write(REG_INJECT, 32'h0);
      reg_write(REG_CONTROL, CONTROL_RESET);

      // counters count and clear on any write
      for (int i = 0; i < 3; i++) begin
        read = masters[i % 2].read(make_request(4'(i), 32'h0160_0000 + i * 256, 16));
        wait_done(read, 400, "protocol error count");
      end
      counter_check(REG_PROTOCOL_ERRORS, 3, "three rejected reads");
      reg_write(REG_PROTOCOL_ERRORS, 32'h0000_5A5A);
      counter_check(REG_PROTOCOL_ERRORS, 0, "counter cleared by a write");
      reg_write(REG_CONTROL, 32'h0000_0C02);
      flip(CTL, 0, ON_ANY, mask_of(ON_ANY), 5);
      wait_flip(CTL, 0, 50, "disagreement count");
      wait_cycles(4);
      counter_check(REG_VOTE_DISAGREEMENTS, 5, "five cycles of disagreement");
      reg_write(REG_VOTE_DISAGREEMENTS, 32'h1);
      counter_check(REG_VOTE_DISAGREEMENTS, 0, "counter cleared by a write");
      reg_write(REG_VOTER, flag_bit(CTL, 0));
      reg_check(REG_VOTER, 32'h0, "flag cleared by writing 1");
      reg_write(REG_CONTROL, CONTROL_RESET);
      log_clear();

      // log order, overflow and pop: ten protocol errors, one at a time
      for (int i = 0; i < 10; i++)
        addresses[i] = 32'h0170_0000 + i * 32'h100;
      for (int i = 0; i < 10; i++) begin
        if (i == 3) begin
          write = masters[i % 2].write(make_request(4'(i), addresses[i], 20), $urandom());
          wait_write_done(write, 400, "log order");
        end else begin
          read = masters[i % 2].read(make_request(4'(i), addresses[i], i == 6 ? 0 : 17, i == 6 ? 3 : 2));
          wait_done(read, 400, "log order");
        end
      end
      reg_check(REG_LOG_STATUS, 32'h108, "log full with overflow");
      for (int i = 0; i < 8; i++)
        log_expect($sformatf("log entry %0d", i), CAUSE_PROTOCOL, i % 2, i == 3, i, -1, -1, -1, addresses[i], 1);
      reg_check(REG_LOG_STATUS, 32'h100, "overflow kept after the entries are popped");
      reg_write(REG_LOG_POP, 32'h0);
      reg_check(REG_LOG_STATUS, 32'h100, "pop of an empty log");
      reg_write(REG_LOG_STATUS, 32'h0FF);
      reg_check(REG_LOG_STATUS, 32'h100, "only bit 8 clears the overflow");
      reg_write(REG_LOG_STATUS, 32'h100);
      reg_check(REG_LOG_STATUS, 32'h0, "overflow cleared");
      counter_check(REG_PROTOCOL_ERRORS, 10, "ten protocol errors");

      // core reset while a register read waits for its acknowledge
      for (int delay = 0; delay < 2; delay++) begin
        reg_write(REG_CONTROL, 32'h0005_0C01);
        post(0, REG_CONTROL, 32'h0);
        wait_reg_state(TRANSFER_WAIT_ACK, 20, "read across a core reset");
        repeat (delay) @(posedge vif.reg_clk);
        assert_core_reset();
        wait_cycles(20);
        release_core_reset();
        wait_reg_done(100, "read across a core reset");
        waiting = acknowledge_time > core_assert_time;
        if (transfer_result != (waiting ? CONTROL_RESET : 32'h0005_0C01))
          board.error($sformatf("read across a core reset returned %h, expected %h", transfer_result,
                                waiting ? CONTROL_RESET : 32'h0005_0C01));
        wait_init();
      end

      // a read in the first reg_clk cycle after a core reset, during store initialisation
      assert_core_reset();
      wait_cycles(20);
      post(0, REG_STATUS, 32'h0, 1, 1);
      release_core_reset();
      wait_reg_done(100, "read after a core reset");
      if (request_time - core_release_time > REG_PERIOD)
        board.error("register read after a core reset did not start in the first reg_clk cycle");
      if (transfer_result != expected_status(0, 0))
        board.error($sformatf("STATUS read during initialisation returned %h, expected %h", transfer_result,
                              expected_status(0, 0)));
      wait_init();
      reg_check(REG_STATUS, expected_status(1, 0), "initialisation done");
      reg_check(REG_CONTROL, CONTROL_RESET, "CONTROL after a core reset");
    endtask

    task test_resets();
      write_txn writes [$];
      read_txn first [2];
      logic [31:0] value;

      reg_write(REG_CONTROL, 32'h0003_0A01);
      for (int m = 0; m < 2; m++) begin
        masters[m].ar_gap_percent = 20;
        masters[m].aw_gap_percent = 20;
        random_traffic(m, 40, 50, 4, 5, 20, writes);
      end
      wait_cycles(300);
      reg_check(REG_ID, ID_VALUE, "register read during traffic");

      // core reset in the middle of traffic, with an access in the first cycle after it
      assert_core_reset();
      wait_cycles(25);
      for (int m = 0; m < 2; m++)
        first[m] = masters[m].read(make_request(4'd1, 32'h1800_0000 + m * 4096, 3));
      post(0, REG_STATUS, 32'h0, 1, 1);
      release_core_reset();
      wait_reg_done(100, "read after a core reset");
      if (request_time - core_release_time > REG_PERIOD)
        board.error("register read after a core reset did not start in the first reg_clk cycle");
      if (transfer_result != expected_status(0, 0))
        board.error($sformatf("STATUS read during initialisation returned %h, expected %h", transfer_result,
                              expected_status(0, 0)));
      wait_init();
      wait_done(first[CTL], 300, "read presented in the first cycle after a core reset");
      wait_done(first[DMA], 300, "read presented in the first cycle after a core reset");
      reg_check(REG_CONTROL, CONTROL_RESET, "CONTROL after a core reset");
      reg_check(REG_VOTER, 32'h0, "VOTER after a core reset");
      reg_check(REG_LOG_STATUS, 32'h0, "LOG_STATUS after a core reset");
      for (logic [7:0] address = REG_ROB_CORRECTED; address <= REG_SCRUB_PASSES; address += 4)
        if (address != REG_SCRUB_PASSES)
          counter_check(address, 0, "counter after a core reset");
      check_quiescent("after the core reset");

      // register-port reset alone, in the middle of traffic
      writes.delete();
      write_region = 3'd1;
      for (int m = 0; m < 2; m++)
        random_traffic(m, 40, 50, 4, 5, 20, writes);
      wait_cycles(100);
      post(1, REG_CONTROL, 32'h0000_0A03);
      wait_reg_state(TRANSFER_WAIT_RELEASE, 40, "write before a register reset");
      reg_rst_n_value = 0;
      repeat (3) @(posedge vif.reg_clk);
      post(0, REG_CONTROL, 32'h0, 1, 0);
      reg_rst_n_value = 1;
      wait_reg_done(100, "read after a register reset");
      if (request_time - reg_release_time > REG_PERIOD)
        board.error("register read after a register reset did not start in the first reg_clk cycle");
      if (transfer_result != 32'h0000_0A03)
        board.error($sformatf("CONTROL reads %h after a register reset, expected the acknowledged write 00000a03",
                              transfer_result));
      board.iso_threshold = 4'd10;

      // a write abandoned before its acknowledge is either taken or not
      post(1, REG_CONTROL, 32'h0000_0B03);
      wait_reg_state(TRANSFER_WAIT_ACK, 40, "write abandoned by a register reset");
      reg_rst_n_value = 0;
      repeat (3) @(posedge vif.reg_clk);
      reg_rst_n_value = 1;
      reg_read(REG_CONTROL, value);
      if (value != 32'h0000_0A03 && value != 32'h0000_0B03)
        board.error($sformatf("CONTROL reads %h after an abandoned write, expected 00000a03 or 00000b03", value));
      board.iso_threshold = value[11:8];
      wait_idle(8000, "traffic through a register reset");
      check_memory(writes, "traffic through a register reset");
      scrub_after_core_reset();
      check_quiescent("resets");
    endtask

    // a rejected write with no other write of its master outstanding, answered after its W beats
    task lone_rejected_write(int master, request_t request, string what);
      write_txn txn = masters[master].write(request, $urandom());
      wait_write_done(txn, 400, what);
      log_expect(what, CAUSE_PROTOCOL, master, 1, request.id, -1, -1, -1, request.addr, 1);
      log_empty(what);
    endtask

    task test_protocol();
      read_txn reads [$];
      write_txn writes [$];
      write_txn writes_in_order [$];
      read_txn rejected_reads [$];
      write_txn rejected_writes [$];
      write_txn held_rejected [$];
      logic [31:0] info;
      logic [31:0] address;

      // rejected writes as the first writes of each master after reset
      lone_rejected_write(CTL, make_request(4'd6, 32'h2800_0000, 20), "rejected write first after reset");
      lone_rejected_write(DMA, make_request(4'd6, 32'h2800_1000, 2, 3), "rejected write first after reset");

      // reads of one stream around rejected reads
      memory.read_hold_rule[32'h1900_0000] = 0;
      reads.push_back(masters[CTL].read(make_request(4'd3, 32'h1900_0000, 3)));
      reads.push_back(masters[CTL].read(make_request(4'd3, 32'h1900_1000, 16)));
      reads.push_back(masters[CTL].read(make_request(4'd3, 32'h1900_2000, 1)));
      reads.push_back(masters[CTL].read(make_request(4'd3, 32'h1900_3000, 0, 3)));
      reads.push_back(masters[CTL].read(make_request(4'd3, 32'h1900_4000, 0)));
      reads.push_back(masters[DMA].read(make_request(4'd3, 32'h1A00_0000, 255)));
      reads.push_back(masters[DMA].read(make_request(4'd3, 32'h1A00_1000, 15, 7)));
      reads.push_back(masters[DMA].read(make_request(4'd3, 32'h1A00_2000, 2)));
      wait_cycles(60);
      if (reads[1].done || reads[2].done)
        board.error("read answered ahead of an earlier read of its stream");
      memory.read_hold_rule.delete(32'h1900_0000);
      memory.release_reads(32'h1900_0000);

      // W beats of rejected bursts are drained and never become the next burst's data
      writes.push_back(masters[CTL].write(make_request(4'd2, 32'h2600_0000, 3), $urandom()));
      writes.push_back(masters[CTL].write(make_request(4'd2, 32'h2600_1000, 20), $urandom()));
      writes.push_back(masters[CTL].write(make_request(4'd2, 32'h2600_2000, 3), $urandom()));
      writes.push_back(masters[CTL].write(make_request(4'd2, 32'h2600_3000, 1, 3), $urandom()));
      writes.push_back(masters[CTL].write(make_request(4'd2, 32'h2600_4000, 0), $urandom()));
      masters[DMA].hold_w = 1;
      writes.push_back(masters[DMA].write(make_request(4'd5, 32'h2700_0000, 31), $urandom()));
      writes.push_back(masters[DMA].write(make_request(4'd5, 32'h2700_1000, 3), $urandom()));
      wait_accepted(DMA, 1, 2, 200, "rejected write ahead of its W data");
      wait_cycles(10);
      masters[DMA].hold_w = 0;
      wait_idle(4000, "protocol errors");
      check_memory(writes, "protocol errors");
      foreach (writes[i])
        if (!writes[i].rejected && writes[i].up_bresp != OKAY)
          board.error($sformatf("%s answered %s", writes[i].name(), response_name(writes[i].up_bresp)));
      counter_check(REG_PROTOCOL_ERRORS, board.protocol_errors, "protocol errors");

      // one log entry per rejected request; the order is kept within each master and direction
      foreach (reads[i])
        if (reads[i].rejected)
          rejected_reads.push_back(reads[i]);
      foreach (writes[i])
        if (writes[i].rejected)
          rejected_writes.push_back(writes[i]);
      repeat (rejected_reads.size() + rejected_writes.size()) begin
        reg_read(REG_LOG_INFO, info);
        reg_read(REG_LOG_ADDRESS, address);
        reg_write(REG_LOG_POP, 32'h0);
        match_rejected(info, address, rejected_reads, rejected_writes);
      end
      log_empty("protocol error log");

      // rejected writes alone again, now that valid and rejected writes have gone before them
      for (int m = 0; m < 2; m++) begin
        lone_rejected_write(m, make_request(4'd7, 32'h2800_2000 + m * 32'h1000, m == CTL ? 3 : 17, m == CTL ? 4 : 2),
                            "rejected write after earlier writes");
        writes.push_back(masters[m].write(make_request(4'd7, 32'h2800_4000 + m * 32'h1000, 1), $urandom()));
        wait_idle(400, "valid write after a lone rejected write");
      end
      check_memory(writes, "writes after lone rejected writes");

      // responses of rejected writes waiting while bready is low behind responses of valid writes
      masters[CTL].bready_percent = 0;
      for (int i = 0; i < 6; i++) begin
        request_t request = make_request(4'(8 + i), 32'h2800_8000 + i * 64, i % 2 == 0 ? 1 : 18);
        write_txn txn = masters[CTL].write(request, $urandom());
        writes.push_back(txn);
        if (i % 2 == 1)
          held_rejected.push_back(txn);
      end
      wait_cycles(150);
      masters[CTL].bready_percent = 100;
      wait_idle(1000, "rejected writes behind held responses");
      check_memory(writes, "rejected writes behind held responses");
      foreach (held_rejected[i])
        log_expect("rejected writes behind held responses", CAUSE_PROTOCOL, CTL, 1, held_rejected[i].aw.id, -1, -1, -1,
                   held_rejected[i].aw.addr, 1);
      log_empty("rejected writes behind held responses");
      counter_check(REG_PROTOCOL_ERRORS, board.protocol_errors, "protocol errors at the end");
      check_quiescent("protocol");
    endtask

    // a protocol-error log entry must be the oldest unlogged rejected request of its master and direction
    function void match_rejected(logic [31:0] info, logic [31:0] address, ref read_txn reads [$],
                                 ref write_txn writes [$]);
      log_fields_t fields = decode_log(info);
      bit matched = 0;
      if (fields.cause != CAUSE_PROTOCOL) begin
        board.error($sformatf("protocol error log: entry %h has cause %0d", info, fields.cause));
        return;
      end
      if (fields.write) begin
        foreach (writes[i])
          if (writes[i].master == fields.master) begin
            matched = writes[i].aw.id == fields.id && writes[i].aw.addr == address;
            if (matched)
              writes.delete(i);
            break;
          end
      end else begin
        foreach (reads[i])
          if (reads[i].master == fields.master) begin
            matched = reads[i].ar.id == fields.id && reads[i].ar.addr == address;
            if (matched)
              reads.delete(i);
            break;
          end
      end
      if (!matched)
        board.error($sformatf("protocol error log: entry %h address %h is not the next rejected %s of %s", info,
                              address, fields.write ? "write" : "read", master_name(fields.master)));
    endfunction

    // the stream bus alone, through both resets; the core is not needed
    task test_stream();
      int start = vif.stream_checked;
      wait_cycles(300);
      reg_rst_n_value = 0;
      assert_core_reset();
      wait_cycles(20);
      reg_rst_n_value = 1;
      release_core_reset();
      wait_cycles(480);
      if (vif.stream_checked - start < 500)
        board.error($sformatf("stream bus checked on %0d cycles only", vif.stream_checked - start));
    endtask

    // a new request of a stream linked near the cycle in which the stream's only entry retires
    task test_tail();
      int lowest = 1000;
      int highest = -1000;
      memory.read_latency_min = 2;
      memory.read_latency_max = 2;
      memory.write_latency_min = 2;
      memory.write_latency_max = 2;
      for (int offset = -3; offset <= 12; offset++) begin
        int master = (offset + 3) % 2;
        logic [31:0] address = 32'h1B00_0000 + (offset + 3) * 4096;
        read_txn tail;
        read_txn linked;
        write_txn tail_write;
        write_txn linked_write;
        string what = $sformatf("request linked %0d cycles from the tail's last beat", offset);

        memory.read_hold_rule[address] = 0;
        tail = masters[master].read(make_request(4'd7, address, offset % 3 == 0 ? 3 : 0));
        wait_held(address, 200, what);
        memory.read_hold_rule.delete(address);
        if (offset < 0) begin
          linked = masters[master].read(make_request(4'd7, address + 2048, 0));
          wait_cycles(-offset);
          memory.release_reads(address);
        end else begin
          memory.release_reads(address);
          wait_cycles(offset);
          linked = masters[master].read(make_request(4'd7, address + 2048, 0));
        end
        wait_done(linked, 300, what);

        memory.write_hold_rule[address] = 1;
        tail_write = masters[master].write(make_request(4'd8, address, 0), $urandom());
        begin
          int waited = 0;
          while (!memory.response_held(address) && waited < 200) begin
            @(cycle_end);
            waited++;
          end
        end
        memory.write_hold_rule.delete(address);
        if (offset < 0) begin
          linked_write = masters[master].write(make_request(4'd8, address + 2048, 0), $urandom());
          wait_cycles(-offset);
          memory.release_responses(address);
        end else begin
          memory.release_responses(address);
          wait_cycles(offset);
          linked_write = masters[master].write(make_request(4'd8, address + 2048, 0), $urandom());
        end
        wait_write_done(linked_write, 300, what);

        // kept after the waits: Verilator 5.046 reads a loop's results stale
        // when the loop body ends in a call that waits
        if (tail.done && linked.done) begin
          int spread = linked.accept_cycle - tail.down_cycle[tail.ar.len];
          lowest = spread < lowest ? spread : lowest;
          highest = spread > highest ? spread : highest;
        end
      end
      if (lowest > 0 || highest < 8)
        board.error($sformatf("linked reads accepted %0d to %0d cycles from the tail's last beat, expected 0 to 8 covered",
                              lowest, highest));

      // back-to-back same-ID requests with immediate answers
      memory.read_latency_min = 0;
      memory.read_latency_max = 1;
      memory.write_latency_min = 0;
      memory.write_latency_max = 1;
      for (int i = 0; i < 12; i++) begin
        void'(masters[CTL].read(make_request(4'd6, 32'h1C00_0000 + i * 64, i % 3 == 0 ? 2 : 0)));
        void'(masters[DMA].write(make_request(4'd6, 32'h2C00_0000 + i * 64, i % 2), $urandom()));
      end
      wait_idle(2000, "back-to-back same-ID requests");
      check_quiescent("tail");
    endtask

    // Each general entry in turn holds a rejected read and is then given to a valid read. The free
    // entries leave in the order they came back, so the writes between the two, one fewer than the
    // pool, bring the rejected read's entry round next, and no other read meets it on the way.
    task test_reuse();
      write_txn writes [$];
      bit reused [int];
      int general = board.general_entries;
      memory.read_latency_min = 2;
      memory.read_latency_max = 2;
      memory.write_latency_min = 2;
      memory.write_latency_max = 2;
      for (int round = 0; round < general; round++) begin
        read_txn rejected;
        read_txn valid;
        string what = $sformatf("read in the entry of a rejected read, round %0d", round);

        rejected = masters[CTL].read(make_request(4'd9, 32'h1E00_0000 + round * 4096, 0, 3));
        wait_done(rejected, 200, what);
        for (int i = 0; i < general - 1; i++)
          writes.push_back(masters[CTL].write(make_request(4'd9, 32'h2E00_0000 + round * 4096 + i * 64, 0),
                                              $urandom()));
        wait_idle(4000, what);
        valid = masters[CTL].read(make_request(4'd9, 32'h1E00_0000 + round * 4096 + 64, 1));
        wait_done(valid, 200, what);
        if (valid.issued)
          reused[valid.arid] = 1;
      end
      if (reused.num() != general)
        board.error($sformatf("reads after a rejected read reached %0d of the %0d general entries", reused.num(),
                              general));
      check_memory(writes, "writes between rejected and valid reads");
      log_clear();
      check_quiescent("reuse");
    endtask
  endclass

endpackage
