`timescale 1ns / 1ps

module reset_x_tb;

  `include "tou_ports.svh"

  // functional clocks
  localparam real CLK_NS = 12.5;
  localparam real STREAM_NS = 16.0;
  localparam real REG_NS = 50.0;

  // both resets are held for four register clock cycles and released off every clock edge. The
  // check starts halfway through the reset, once the stream stages have taken three known
  // words, and runs past the 1,024 cycles of store initialisation.
  localparam real CHECK_FROM_NS = 100.0;
  localparam real CORE_RELEASE_NS = 203.0;
  localparam real REG_RELEASE_NS = 211.0;
  localparam int CYCLES_AFTER = 1200;

  int unknown;
  int changed;
  int samples;

  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2) clk = !clk;
  end

  // the offsets keep every edge of the other clocks off the falling edge of clk, where the
  // outputs are sampled
  initial begin
    stream_clk = 1'b0;
    #1.1;
    forever #(STREAM_NS / 2) stream_clk = !stream_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #3.3;
    forever #(REG_NS / 2) reg_clk = !reg_clk;
  end

  initial begin
    rst_n = 1'b0;
    #CORE_RELEASE_NS;
    rst_n = 1'b1;
  end

  initial begin
    reg_rst_n = 1'b0;
    #REG_RELEASE_NS;
    reg_rst_n = 1'b1;
  end

  // idle inputs: valids low, readies high, functional mode
  initial begin
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hold_idle();
  end

  initial begin
    unknown = 0;
    changed = 0;
    samples = 0;
    #CHECK_FROM_NS;
    @(negedge clk);
    while ($realtime < CORE_RELEASE_NS + CYCLES_AFTER * CLK_NS) begin
      check_known(unknown);
      note_changes(samples == 0, changed);
      samples++;
      @(negedge clk);
    end
    $display("reset-x: %0d outputs checked at %0d samples from %0.1f ns to %0.1f ns, %0d unknown, %0d changed",
             OUTPUTS, samples, CHECK_FROM_NS, $realtime, unknown, changed);
    if (unknown) begin
      $display("RESET-X FAIL");
    end else begin
      $display("RESET-X PASS");
    end
    $finish;
  end

endmodule
