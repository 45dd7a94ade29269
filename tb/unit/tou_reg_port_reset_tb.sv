`timescale 1ns/1ps

// leaf delays and the reset time are set per trial and may be zero
// verilator lint_off ZERODLY

module tou_reg_port_reset_tb;

  localparam realtime REG_PERIOD = 50.0;
  localparam realtime CLK_PERIOD = 12.5;
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h04;
  localparam logic [31:0] ID_VALUE = 32'h544F5501;
  localparam logic [31:0] CONTROL_RESET = 32'h00000C03;
  localparam logic [31:0] CONTROL_BEFORE = 32'h00AB0F01;
  localparam logic [31:0] CONTROL_AFTER = 32'h00CD0E00;
  // reg_clk edges after rst_n falls at which an acknowledge already on its way may still complete,
  // one more where the first of them comes within NEAR_EDGE of the fall
  localparam int ACK_WINDOW_EDGES = 2;
  localparam realtime NEAR_EDGE = 1.0;

  // the core clock is a quarter of reg_clk and keeps one phase to it, so every trial repeats the
  // calibration run exactly until rst_n falls
  logic reg_clk = 1'b0;
  logic clk = 1'b0;

  initial begin
    #5.0;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2);
    end
  end

  initial begin
    #3.1;
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2);
    end
  end

  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_mode = 1'b0;
  logic access_valid;
  logic access_write;
  logic [7:0] access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  // core reset tree: the root, the port's leaf and the register file's leaf
  logic core_root_n = 1'b0;
  logic rst_n = 1'b0;
  logic regs_rst_n = 1'b0;
  realtime port_leaf = 0.0;
  realtime regs_leaf = 0.0;

  always @(core_root_n) begin
    rst_n <= #(port_leaf) core_root_n;
    regs_rst_n <= #(regs_leaf) core_root_n;
  end

  tou_reg_port dut (.*);

  int errors = 0;
  string trial = "calibration";

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t, %s: %s", $realtime, trial, text);
    end
  endtask

  // register file as tou_regs builds it: access_rdata and CONTROL cleared at the register file's leaf
  logic [31:0] control;

  typedef struct {
    realtime at;
    logic write;
    logic [7:0] address;
    logic [31:0] wdata;
  } access_t;

  access_t accesses [$];

  always @(posedge clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      access_rdata <= '0;
      control <= CONTROL_RESET;
    end else if (access_valid) begin
      accesses.push_back('{$realtime, access_write, access_address, access_wdata});
      case (access_address[7:2])
        ID[7:2]: access_rdata <= ID_VALUE;
        CONTROL[7:2]: access_rdata <= control;
        default: access_rdata <= '0;
      endcase
      if (access_write && access_address[7:2] == CONTROL[7:2]) begin
        control <= access_wdata;
      end
    end
  end

  // acknowledges at the port, with the data present once the edge has settled
  realtime ack_times [$];
  logic [31:0] ack_data [$];

  always @(posedge reg_ack) begin
    #0.01;
    ack_times.push_back($realtime - 0.01);
    ack_data.push_back(reg_rdata);
  end

  realtime edges [$];

  always @(posedge reg_clk) begin
    edges.push_back($realtime);
  end

  realtime read_request;

  // four-phase requester: inputs 10 ns after a reg_clk edge, reg_ack read 1 ns after each edge
  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                          output logic done);
    done = 1'b0;
    @(posedge reg_clk);
    #10;
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    if (!write) begin
      read_request = $realtime;
    end
    for (int i = 0; i < 60 && !done; i++) begin
      @(posedge reg_clk);
      #1;
      done = reg_ack;
    end
    @(posedge reg_clk);
    #10;
    reg_req = 1'b0;
    for (int i = 0; i < 10 && reg_ack; i++) begin
      @(posedge reg_clk);
      #1;
    end
    if (reg_ack) begin
      fail("reg_ack stayed high after reg_req fell");
    end
  endtask

  // Both resets, CONTROL written, then a read of address and a write of CONTROL. With fall_at
  // positive, the core reset root falls at that time and rises on a clk edge 200 ns later.
  realtime trial_start;
  realtime fall_time;
  realtime fall_target;
  realtime rise_time;
  logic read_done;
  logic write_done;

  task automatic run_trial(input logic [7:0] address, input realtime fall_at);
    logic done;
    core_root_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (3) @(posedge reg_clk);
    #10;
    reg_rst_n = 1'b1;
    @(posedge clk);
    #1;
    core_root_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    trial_start = $realtime;
    accesses.delete();
    ack_times.delete();
    ack_data.delete();
    edges.delete();
    fall_time = -1.0;
    rise_time = -1.0;

    transfer(1'b1, CONTROL, CONTROL_BEFORE, done);
    if (!done) begin
      fail("CONTROL write before the reset not acknowledged");
    end
    fall_target = trial_start + fall_at;
    if (fall_at > 0.0) begin
      fork
        begin
          #(fall_target - $realtime);
          core_root_n = 1'b0;
          fall_time = $realtime;
          #200;
          @(posedge clk);
          #1;
          core_root_n = 1'b1;
          rise_time = $realtime;
        end
      join_none
    end
    transfer(1'b0, address, 32'h0, read_done);
    transfer(1'b1, CONTROL, CONTROL_AFTER, write_done);
    repeat (4) @(posedge reg_clk);
  endtask

  // outcome of one trial against the rule for a register access while rst_n is low
  task automatic check_trial(input logic [7:0] address);
    realtime first_leaf = fall_time + (port_leaf < regs_leaf ? port_leaf : regs_leaf);
    realtime last_leaf = rise_time + (port_leaf > regs_leaf ? port_leaf : regs_leaf);
    logic [31:0] before_value = address == ID ? ID_VALUE : CONTROL_BEFORE;
    logic [31:0] after_value = address == ID ? ID_VALUE : CONTROL_RESET;
    int reads_before = 0;
    int reads_after = 0;
    int writes_after = 0;
    int late_reads = 0;
    int edge_count = 0;
    int window_edges = ACK_WINDOW_EDGES;
    realtime write_access = -1.0;

    if (ack_times.size() != 3 || !read_done || !write_done) begin
      fail($sformatf("%0d acknowledges for three transfers, read done %0d, write done %0d", ack_times.size(),
                     read_done, write_done));
      return;
    end
    foreach (accesses[i]) begin
      if (accesses[i].at < first_leaf && !accesses[i].write && accesses[i].address == address) begin
        reads_before++;
      end
      if (accesses[i].at > last_leaf && !accesses[i].write && accesses[i].address == address) begin
        reads_after++;
      end
      if (accesses[i].at > last_leaf && accesses[i].write) begin
        writes_after++;
        if (accesses[i].address != CONTROL || accesses[i].wdata != CONTROL_AFTER) begin
          fail($sformatf("write access to 0x%02h with 0x%08h after the reset", accesses[i].address,
                         accesses[i].wdata));
        end
        write_access = accesses[i].at;
      end
    end
    foreach (accesses[i]) begin
      if (write_access >= 0.0 && accesses[i].at > write_access) begin
        late_reads++;
      end
    end
    foreach (edges[i]) begin
      if (edges[i] > fall_time && edges[i] <= ack_times[1]) begin
        edge_count++;
      end
      if (edges[i] > fall_time && edges[i] <= fall_time + NEAR_EDGE) begin
        window_edges = ACK_WINDOW_EDGES + 1;
      end
    end

    // the read: acknowledged before the reset, in the window with the data read before it,
    // or after the core left reset with one access made then
    if (ack_times[1] < first_leaf || (ack_times[1] < last_leaf && edge_count <= window_edges)) begin
      if (ack_data[1] !== before_value) begin
        fail($sformatf("read of 0x%02h acknowledged %0.2f ns after rst_n fell with 0x%08h, expected 0x%08h read before the reset",
                       address, ack_times[1] - fall_time, ack_data[1], before_value));
      end
      if (reads_before != 1 || reads_after != 0) begin
        fail($sformatf("read of 0x%02h acknowledged across the reset was performed %0d times before and %0d after it, expected once before",
                       address, reads_before, reads_after));
      end
    end else if (ack_times[1] < last_leaf) begin
      fail($sformatf("reg_ack rose %0.2f ns after rst_n fell, at reg_clk edge %0d of the core reset", ack_times[1] - fall_time,
                     edge_count));
    end else begin
      if (ack_data[1] !== after_value) begin
        fail($sformatf("read of 0x%02h acknowledged after the reset with 0x%08h, expected 0x%08h", address,
                       ack_data[1], after_value));
      end
      if (reads_after != 1) begin
        fail($sformatf("read of 0x%02h not acknowledged at the reset performed %0d times after it, expected once",
                       address, reads_after));
      end
    end

    // the CONTROL write that follows is performed once after the reset, and nothing after it
    if (writes_after != 1 || late_reads != 0 || control !== CONTROL_AFTER) begin
      fail($sformatf("CONTROL write after the reset performed %0d times with %0d accesses after it, CONTROL 0x%08h, expected once and 0x%08h",
                     writes_after, late_reads, control, CONTROL_AFTER));
    end
    if (write_access >= 0.0 && ack_times[2] < write_access) begin
      fail("CONTROL write acknowledged before it was performed");
    end
  endtask

  realtime read_edge;
  realtime read_start;
  int trials = 0;
  int window_acks = 0;
  int after_acks = 0;

  // leaf delays of the port and of the register file
  logic [7:0] addresses [2] = '{ID, CONTROL};
  realtime skews [3][2] = '{'{0.5, 0.0}, '{0.0, 0.0}, '{0.0, 0.5}};
  string names [3] = '{"register file 0.5 ns ahead of the port", "leaves together",
                       "port 0.5 ns ahead of the register file"};
  realtime coarse_first;
  realtime offset;

  initial begin

    // the reg_clk edge at which the read completes without a reset
    run_trial(ID, -1.0);
    read_edge = ack_times.size() == 3 ? ack_times[1] - trial_start : 0.0;
    read_start = read_request - trial_start;
    if (ack_times.size() != 3 || ack_data[1] !== ID_VALUE) begin
      fail($sformatf("read of ID without a reset gave 0x%08h, expected 0x%08h",
                     ack_data.size() > 1 ? ack_data[1] : 32'h0, ID_VALUE));
    end
    $display("read requested %0.1f ns and completed at the reg_clk edge %0.1f ns into the trial", read_start,
             read_edge);

    // rst_n fine around that edge for each skew, then coarse over the whole transfer
    foreach (skews[s]) begin
      foreach (addresses[a]) begin
        for (int step = -30; step <= 10; step++) begin
          port_leaf = skews[s][0];
          regs_leaf = skews[s][1];
          trial = $sformatf("%s, read 0x%02h, rst_n %0.1f ns from the edge", names[s], addresses[a], step * 0.1);
          run_trial(addresses[a], read_edge + step * 0.1);
          check_trial(addresses[a]);
          trials++;
          window_acks += int'(ack_times.size() == 3 && ack_times[1] > fall_time && ack_times[1] < rise_time);
          after_acks += int'(ack_times.size() == 3 && ack_times[1] > rise_time);
        end
      end
    end
    coarse_first = read_start - read_edge;
    foreach (addresses[a]) begin
      for (int step = 0; coarse_first + step * 2.5 <= 50.0; step++) begin
        offset = coarse_first + step * 2.5;
        port_leaf = 0.5;
        regs_leaf = 0.0;
        trial = $sformatf("%s, read 0x%02h, rst_n %0.1f ns from the edge", names[0], addresses[a], offset);
        run_trial(addresses[a], read_edge + offset);
        check_trial(addresses[a]);
        trials++;
        window_acks += int'(ack_times.size() == 3 && ack_times[1] > fall_time && ack_times[1] < rise_time);
        after_acks += int'(ack_times.size() == 3 && ack_times[1] > rise_time);
      end
    end

    $display("%0d trials, %0d reads acknowledged after rst_n fell and before it rose, %0d after it rose, %0d errors",
             trials, window_acks, after_acks, errors);
    if (window_acks == 0 || after_acks == 0) begin
      fail("the sweep never reached both outcomes");
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
