`timescale 1ns/1ps

module tou_reg_port_tb;

  // the register clock runs slightly off 20 MHz so that its phase against
  // the core clock sweeps through every offset during the run.
  logic reg_clk = 1'b0;
  logic clk = 1'b0;

  always #24.9 reg_clk = ~reg_clk;
  always #6.25 clk = ~clk;

  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic rst_n = 1'b1;
  logic scan_mode = 1'b0;
  logic access_valid;
  logic access_write;
  logic [7:0] access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  tou_reg_port dut (.*);

  int errors = 0;
  string phase = "reset";

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t, %s: %s", $time, phase, text);
  endtask

  // register file behind the port
  logic [31:0] memory [64];
  int access_count = 0;
  int accesses_since_core_reset = 0;
  int core_resets = 0;
  realtime core_reset_time = 0;
  logic [31:0] last_read;
  logic previous_access_valid = 1'b0;
  logic current_write;
  logic [7:0] current_address;
  logic [31:0] current_wdata;

  function automatic logic [31:0] reset_word(input int index);
    return 32'hC0DE_0000 | 32'(index);
  endfunction

  // the port takes the core reset through a synchronizer, so an acknowledge already on its way
  // may still complete at the first two reg_clk edges after rst_n falls
  localparam realtime REG_PERIOD = 49.8;

  always @(negedge rst_n) begin
    core_resets++;
    core_reset_time = $realtime;
    accesses_since_core_reset = 0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 64; i++) begin
        memory[i] <= reset_word(i);
      end
      access_rdata <= '0;
      previous_access_valid <= 1'b0;
    end else begin
      previous_access_valid <= access_valid;
      if (access_valid) begin
        if (previous_access_valid) begin
          fail("access_valid high in two consecutive cycles");
        end
        if (access_write !== current_write || access_address !== current_address ||
            (current_write && access_wdata !== current_wdata)) begin
          fail($sformatf("access %b 0x%02h 0x%08h differs from the request %b 0x%02h 0x%08h", access_write,
                         access_address, access_wdata, current_write, current_address, current_wdata));
        end
        access_count++;
        accesses_since_core_reset++;
        access_rdata <= memory[access_address[7:2]];
        last_read = memory[access_address[7:2]];
        if (access_write) begin
          memory[access_address[7:2]] <= access_wdata;
        end
      end
    end
  end

  // acknowledge and read data rules at the port
  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;
  logic rdata_locked = 1'b0;
  logic [31:0] locked_rdata;

  always @(posedge reg_ack) begin
    if (!rst_n && $realtime - core_reset_time > 2 * REG_PERIOD) begin
      fail("reg_ack rose while the core was in reset, after the second reg_clk edge");
    end
  end

  always @(posedge reg_clk) begin
    previous_ack <= reg_ack;
    previous_req <= reg_req;
    if (reg_ack && !reg_rst_n) begin
      fail("reg_ack high in register-port reset");
    end
    if (reg_rst_n && previous_ack && previous_req && !reg_ack) begin
      fail("reg_ack fell while reg_req was high");
    end
    if (reg_rst_n && !previous_ack && reg_ack && !previous_req) begin
      fail("reg_ack rose without a request");
    end
    if (!reg_rst_n) begin
      rdata_locked <= 1'b0;
    end else if (reg_ack && !previous_ack) begin
      rdata_locked <= 1'b1;
      locked_rdata <= reg_rdata;
    end else if (reg_req && !reg_ack) begin
      rdata_locked <= 1'b0;
    end
    if (rdata_locked && reg_rst_n && reg_rdata !== locked_rdata) begin
      fail("reg_rdata changed before the next request");
    end
  end

  // requester
  logic reg_reset_seen = 1'b0;
  int transfers = 0;
  realtime ack_time;
  logic early_completion = 1'b0;

  always @(posedge reg_ack) begin
    ack_time = $realtime;
  end

  always @(negedge reg_rst_n) begin
    reg_reset_seen = 1'b1;
  end

  task automatic wait_ns(input int count);
    repeat (count) #1;
  endtask

  task automatic reg_tick(input int count = 1);
    repeat (count) @(posedge reg_clk);
    #1;
  endtask

  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                          output logic completed);
    int start_count;
    int start_resets;
    logic acknowledged;

    reg_reset_seen = 1'b0;
    current_write = write;
    current_address = address;
    current_wdata = wdata;
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    start_count = access_count;
    start_resets = core_resets;
    acknowledged = 1'b0;
    completed = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 100 && !acknowledged; wait_cycles++) begin
      reg_tick();
      if (reg_reset_seen) begin
        reg_req = 1'b0;
        return;
      end
      acknowledged = reg_ack;
    end
    if (!acknowledged) begin
      fail("no acknowledge");
      reg_req = 1'b0;
      return;
    end

    // an acknowledge that completes after rst_n fell without an access since then belongs to the
    // access made before the reset, and is allowed only at the first two reg_clk edges after the fall
    early_completion = core_resets != start_resets && accesses_since_core_reset == 0;
    if (early_completion) begin
      if (ack_time - core_reset_time > 2 * REG_PERIOD) begin
        fail($sformatf("acknowledged %0.1f ns after rst_n fell without an access after the reset",
                       ack_time - core_reset_time));
      end
      if (!write && reg_rdata !== last_read) begin
        fail($sformatf("read 0x%02h acknowledged across a core reset gave 0x%08h, expected 0x%08h", address,
                       reg_rdata, last_read));
      end
    end else if (!write && reg_rdata !== memory[address[7:2]]) begin
      fail($sformatf("read 0x%02h gave 0x%08h, expected 0x%08h", address, reg_rdata, memory[address[7:2]]));
    end
    if (core_resets != start_resets && !early_completion) begin
      if (accesses_since_core_reset != 1) begin
        fail($sformatf("%0d accesses after the core reset, expected 1", accesses_since_core_reset));
      end
    end else if (access_count - start_count != 1) begin
      fail($sformatf("%0d accesses for one transfer", access_count - start_count));
    end

    // the requester is reset with the port, so it lowers its request when
    // the port reset comes after the acknowledge.
    transfers++;
    completed = 1'b1;
    repeat ($urandom % 6) begin
      reg_tick();
      if (reg_reset_seen) begin
        break;
      end
    end
    reg_req = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 10 && reg_ack; wait_cycles++) begin
      reg_tick();
    end
    if (reg_ack) begin
      fail("reg_ack stayed high after the request fell");
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] wdata);
    logic completed;
    transfer(1'b1, address, wdata, completed);
    if (!completed) begin
      fail("write not completed");
    end
  endtask

  task automatic read_register(input logic [7:0] address);
    logic completed;
    transfer(1'b0, address, $urandom, completed);
    if (!completed) begin
      fail("read not completed");
    end
  endtask

  task automatic random_transfers(input int count);
    repeat (count) begin
      if ($urandom % 2 == 1) begin
        write_register(8'($urandom), $urandom);
      end else begin
        read_register(8'($urandom));
      end
      reg_tick($urandom % 3);
    end
  endtask

  logic completed;
  logic abandoned_write;
  logic [7:0] abandoned_address;
  logic [31:0] abandoned_wdata;
  int before_count;

  initial begin
    // reset values
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #2;
    if (reg_ack !== 1'b0 || reg_rdata !== '0 || access_valid !== 1'b0) begin
      fail("outputs in reset");
    end
    #200;
    rst_n = 1'b1;
    #37;
    reg_rst_n = 1'b1;

    // an access in the first cycle after the register-port reset ends
    phase = "first access after reset";
    reg_tick();
    read_register(8'h10);

    // ordinary traffic
    phase = "ordinary traffic";
    random_transfers(300);

    // core reset at every point of a transfer, reads and writes
    phase = "core reset in mid-transfer";
    for (int delay = 0; delay < 500; delay += 7) begin
      fork
        begin
          logic write;
          write = delay % 14 == 0;
          transfer(write, 8'(4 * ($urandom % 64)), $urandom, completed);
          if (!completed) begin
            fail("transfer not completed after a core reset");
          end
        end
        begin
          wait_ns(delay);
          rst_n = 1'b0;
          wait_ns(10 + $urandom % 150);
          rst_n = 1'b1;
        end
      join
      reg_tick(4);
      if (early_completion && accesses_since_core_reset != 0) begin
        fail("transfer performed again after it was acknowledged across a core reset");
      end
      read_register(current_address);
      reg_tick($urandom % 3);
    end

    // an access in the first cycle after a core reset ends
    phase = "first access after core reset";
    repeat (20) begin
      reg_tick();
      wait_ns($urandom % 40);
      rst_n = 1'b0;
      wait_ns(20 + $urandom % 200);
      rst_n = 1'b1;
      reg_tick();
      random_transfers(1);
    end

    // register-port reset at every point of a transfer: the transfer is
    // abandoned and performed at most once, and the next transfer starts in
    // the first cycle after the reset
    phase = "register-port reset in mid-transfer";
    for (int delay = 0; delay < 300; delay += 5) begin
      before_count = access_count;
      abandoned_write = delay % 10 == 0;
      abandoned_address = 8'(4 * ($urandom % 64));
      abandoned_wdata = $urandom;
      fork
        begin
          transfer(abandoned_write, abandoned_address, abandoned_wdata, completed);
        end
        begin
          wait_ns(delay);
          reg_rst_n = 1'b0;
          wait_ns(60 + $urandom % 100);
          reg_rst_n = 1'b1;
        end
      join
      if (reg_ack) begin
        fail("reg_ack high after a register-port reset");
      end
      if (!completed) begin
        if (access_count - before_count > 1) begin
          fail("an abandoned transfer was performed more than once");
        end
      end
      @(posedge reg_clk);
      #1;
      read_register(abandoned_address);
      reg_tick($urandom % 3);
    end

    // both resets together in mid-transfer
    phase = "both resets";
    repeat (20) begin
      fork
        begin
          transfer($urandom % 2 == 1, 8'($urandom), $urandom, completed);
        end
        begin
          wait_ns($urandom % 300);
          rst_n = 1'b0;
          reg_rst_n = 1'b0;
          wait_ns(60 + $urandom % 100);
          reg_rst_n = 1'b1;
          wait_ns($urandom % 100);
          rst_n = 1'b1;
        end
      join
      reg_tick();
      random_transfers(2);
    end

    // core in reset for long: the port waits and completes afterwards
    phase = "long core reset";
    fork
      begin
        read_register(8'h2C);
      end
      begin
        reg_tick(2);
        rst_n = 1'b0;
        #2000;
        rst_n = 1'b1;
      end
    join

    random_transfers(50);

    $display("register port: %0d transfers, %0d core accesses, %0d core resets", transfers, access_count, core_resets);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
