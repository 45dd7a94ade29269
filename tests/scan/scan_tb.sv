`timescale 1ns / 1ps

module scan_tb;

  `include "tou_ports.svh"

  localparam int CHAINS = 8;
  localparam int PERIOD_NS = 50;
  localparam int MAX_CYCLES = 20000;

  // pattern layout
  localparam int RUN_BITS = 32;
  localparam int PAIR_BITS = 24;
  localparam int WALK_GAPS = 7;
  localparam int WALK_BITS = WALK_GAPS * (WALK_GAPS + 3) / 2;
  localparam int RANDOM_BITS = 63;
  localparam int PATTERN_BITS = 2 * RUN_BITS + PAIR_BITS + 2 * WALK_BITS + RANDOM_BITS + 1;

  int length [CHAINS];
  logic pattern [CHAINS][PATTERN_BITS];
  logic observed [CHAINS][MAX_CYCLES];
  int mismatches [CHAINS];
  int cycles;

  // ones, zeros, pairs, a walking one, a walking zero, then bits of an LFSR seeded by the
  // chain number, so that chains of equal length cannot stand in for one another
  task automatic make_pattern(input int chain);
    int index;
    logic [15:0] lfsr;
    index = 0;
    for (int bit_index = 0; bit_index < RUN_BITS; bit_index++) begin
      pattern[chain][index++] = 1'b1;
    end
    for (int bit_index = 0; bit_index < RUN_BITS; bit_index++) begin
      pattern[chain][index++] = 1'b0;
    end
    for (int bit_index = 0; bit_index < PAIR_BITS; bit_index++) begin
      pattern[chain][index++] = bit_index[1];
    end
    for (int gap = 1; gap <= WALK_GAPS; gap++) begin
      pattern[chain][index++] = 1'b1;
      for (int bit_index = 0; bit_index < gap; bit_index++) begin
        pattern[chain][index++] = 1'b0;
      end
    end
    for (int gap = 1; gap <= WALK_GAPS; gap++) begin
      pattern[chain][index++] = 1'b0;
      for (int bit_index = 0; bit_index < gap; bit_index++) begin
        pattern[chain][index++] = 1'b1;
      end
    end
    lfsr = 16'hace1 ^ chain;
    for (int bit_index = 0; bit_index < RANDOM_BITS; bit_index++) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      pattern[chain][index++] = lfsr[0];
    end

    // a final one shows a chain that is too short, as the first one shows one that is too long
    pattern[chain][index++] = 1'b1;
  endtask

  function automatic logic expected_bit(input int chain, input int cycle);
    int offset;
    offset = cycle - length[chain];
    if (offset < PATTERN_BITS) begin
      return pattern[chain][offset];
    end
    return 1'b0;
  endfunction

  function automatic logic input_bit(input int chain, input int cycle);
    if (cycle < PATTERN_BITS) begin
      return pattern[chain][cycle];
    end
    return 1'b0;
  endfunction

  // the delay, and polarity, at which a failed chain did show its pattern
  task automatic explain(input int chain);
    for (int delay = 0; delay + PATTERN_BITS <= cycles; delay++) begin
      int same;
      int inverted;
      same = 0;
      inverted = 0;
      for (int offset = 0; offset < PATTERN_BITS; offset++) begin
        same += observed[chain][delay + offset] === pattern[chain][offset];
        inverted += observed[chain][delay + offset] === !pattern[chain][offset];
      end
      if (same == PATTERN_BITS) begin
        $display("scan: chain %0d shows its pattern after %0d cycles, not %0d", chain, delay, length[chain]);
        return;
      end
      if (inverted == PATTERN_BITS) begin
        $display("scan: chain %0d shows its pattern inverted after %0d cycles", chain, delay);
        return;
      end
    end
    $display("scan: chain %0d never shows its pattern whole", chain);
  endtask

  initial begin
    int longest;
    int failed;
    int value;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), value) || value < 1) begin
        $display("scan: no length for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      length[chain] = value;
      longest = length[chain] > longest ? length[chain] : longest;
      make_pattern(chain);
      mismatches[chain] = 0;
    end
    cycles = longest + PATTERN_BITS + 2;
    if (cycles > MAX_CYCLES) begin
      $display("scan: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $display("SCAN FAIL");
      $finish;
    end

    // shift mode, as the shift constraints hold it
    clk = 1'b0;
    stream_clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    drive_random();

    // every domain is clocked at once, and each bit goes in a quarter period after the
    // falling edge, just after the output is sampled
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        if (cycle >= length[chain] && scan_out[chain] !== expected_bit(chain, cycle)) begin
          if (mismatches[chain] < 5) begin
            $display("scan: chain %0d cycle %0d: scan_out is %b, %b expected", chain, cycle, scan_out[chain],
                     expected_bit(chain, cycle));
          end
          mismatches[chain]++;
        end
        scan_in[chain] = input_bit(chain, cycle);
      end
      drive_random();
      #(PERIOD_NS / 4.0);
      clk = 1'b1;
      stream_clk = 1'b1;
      reg_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      stream_clk = 1'b0;
      reg_clk = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain]) begin
        $display("scan: chain %0d of %0d flops FAILED with %0d wrong bits", chain, length[chain], mismatches[chain]);
        explain(chain);
        failed++;
      end else begin
        $display("scan: chain %0d of %0d flops passed %0d bits", chain, length[chain], PATTERN_BITS);
      end
    end
    $display("scan: %0d cycles at %0d ns", cycles, PERIOD_NS);
    if (failed) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
