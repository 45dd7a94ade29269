module tou_regs #(
  parameter int TRACKER_DEPTH = 64
) (
  input  logic clk,
  input  logic rst_n,

  input  logic access_valid,
  input  logic access_write,
  input  logic [7:0] access_address,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  output logic auto_mask,
  output logic scrub_enable,
  output logic [3:0] iso_threshold,
  output logic [7:0] scrub_interval,

  input  logic [2:0] ctl_masked,
  input  logic ctl_fenced,
  input  logic [2:0] ctl_flagged,
  input  logic [2:0] dma_masked,
  input  logic dma_fenced,
  input  logic [2:0] dma_flagged,
  output logic [2:0] ctl_clear_mask,
  output logic ctl_clear_fence,
  output logic [2:0] ctl_clear_flagged,
  output logic [2:0] dma_clear_mask,
  output logic dma_clear_fence,
  output logic [2:0] dma_clear_flagged,

  input  logic init_done,
  input  logic [6:0] entries_in_use,

  input  logic rob_corrected,
  input  logic rob_uncorrectable,
  input  logic reissue,
  input  logic replay_corrected,
  input  logic replay_uncorrectable,
  input  logic scrub_corrected,
  input  logic scrub_uncorrectable,
  input  logic vote_disagreement,
  input  logic protocol_error,
  input  logic scrub_pass,

  output logic inject_armed,
  output logic inject_store,
  output logic [63:0] inject_flip,
  input  logic inject_done,

  input  logic [7:0] log_valid,
  input  logic [7:0][22:0] log_info,
  input  logic [7:0][31:0] log_address
);

  // word addresses
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CONTROL = 6'h01;
  localparam logic [5:0] WORD_VOTER = 6'h02;
  localparam logic [5:0] WORD_STATUS = 6'h03;
  localparam logic [5:0] WORD_FIRST_COUNTER = 6'h04;
  localparam logic [5:0] WORD_INJECT = 6'h10;
  localparam logic [5:0] WORD_LOG_STATUS = 6'h12;
  localparam logic [5:0] WORD_LOG_INFO = 6'h13;
  localparam logic [5:0] WORD_LOG_ADDRESS = 6'h14;
  localparam logic [5:0] WORD_LOG_POP = 6'h15;

  localparam logic [31:0] BLOCK_ID = 32'h544F5501;
  localparam int COUNTERS = 10;
  localparam int SOURCES = 8;
  localparam int LOG_DEPTH = 8;

  logic [5:0] word;
  logic write_strobe;

  assign word = access_address[7:2];
  assign write_strobe = access_valid & access_write;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      auto_mask      <= 1'b1;
      scrub_enable   <= 1'b1;
      iso_threshold  <= 4'd12;
      scrub_interval <= 8'd0;
    end else if (write_strobe && word == WORD_CONTROL) begin
      auto_mask      <= access_wdata[0];
      scrub_enable   <= access_wdata[1];
      iso_threshold  <= access_wdata[11:8];
      scrub_interval <= access_wdata[23:16];
    end
  end

  // voter clears
  logic voter_write;

  assign voter_write = write_strobe && word == WORD_VOTER;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_clear_mask    <= '0;
      ctl_clear_fence   <= 1'b0;
      dma_clear_mask    <= '0;
      dma_clear_fence   <= 1'b0;
      ctl_clear_flagged <= '0;
      dma_clear_flagged <= '0;
    end else begin
      ctl_clear_mask    <= access_wdata[2:0] & {3{voter_write}};
      ctl_clear_fence   <= access_wdata[3] & voter_write;
      dma_clear_mask    <= access_wdata[6:4] & {3{voter_write}};
      dma_clear_fence   <= access_wdata[7] & voter_write;
      ctl_clear_flagged <= access_wdata[10:8] & {3{voter_write}};
      dma_clear_flagged <= access_wdata[14:12] & {3{voter_write}};
    end
  end

  // counters
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0][15:0] counter;

  assign counter_event = {scrub_pass, protocol_error, vote_disagreement, scrub_uncorrectable, scrub_corrected,
                          replay_uncorrectable, replay_corrected, reissue, rob_uncorrectable, rob_corrected};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (write_strobe && word == WORD_FIRST_COUNTER + 6'(i)) begin
        counter[i] <= '0;
      end else if (counter_event[i] && counter[i] != 16'hFFFF) begin
        counter[i] <= counter[i] + 16'd1;
      end
    end
  end

  // injection
  logic [5:0] inject_first;
  logic [5:0] inject_second;
  logic inject_first_enable;
  logic inject_second_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_first         <= '0;
      inject_second        <= '0;
      inject_first_enable  <= 1'b0;
      inject_second_enable <= 1'b0;
      inject_store         <= 1'b0;
      inject_armed         <= 1'b0;
    end else if (write_strobe && word == WORD_INJECT) begin
      inject_first         <= access_wdata[5:0];
      inject_second        <= access_wdata[13:8];
      inject_first_enable  <= access_wdata[16];
      inject_second_enable <= access_wdata[17];
      inject_store         <= access_wdata[20];
      inject_armed         <= access_wdata[31];
    end else if (inject_done) begin
      inject_armed <= 1'b0;
    end
  end

  // a beat is 40 bits wide, so mask bits 40 to 63 matter only to the replay
  // store, where the core applies all 64.
  always_comb begin
    inject_flip = '0;
    if (inject_first_enable) begin
      inject_flip[inject_first] = 1'b1;
    end
    if (inject_second_enable) begin
      inject_flip[inject_second] = 1'b1;
    end
  end

  // log holding registers
  logic [SOURCES-1:0] held_valid;
  logic [SOURCES-1:0][22:0] held_info;
  logic [SOURCES-1:0][31:0] held_address;
  logic [2:0] pick;
  logic [3:0] log_count;
  logic log_full;
  logic log_push;
  logic log_pop;
  logic [SOURCES-1:0] transfer;
  logic [SOURCES-1:0] accept;
  logic log_drop;

  always_comb begin
    pick = '0;
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (held_valid[i]) begin
        pick = 3'(i);
      end
    end
  end

  assign log_full = log_count == 4'(LOG_DEPTH);
  assign log_push = |held_valid & !log_full;
  assign log_pop = write_strobe && word == WORD_LOG_POP && log_count != '0;

  // a source whose held event moves to the log in this cycle can take a new
  // one, so that a source firing every cycle loses nothing while there is room.
  for (genvar i = 0; i < SOURCES; i++) begin : g_source
    assign transfer[i] = log_push && pick == 3'(i);
    assign accept[i] = log_valid[i] & !log_full & (~held_valid[i] | transfer[i]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_valid[i] <= 1'b0;
      end else begin
        held_valid[i] <= accept[i] | (held_valid[i] & ~transfer[i]);
      end
    end

    always_ff @(posedge clk) begin
      if (accept[i]) begin
        held_info[i]    <= log_info[i];
        held_address[i] <= log_address[i];
      end
    end
  end

  assign log_drop = |(log_valid & ~accept);

  // log queue
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [LOG_DEPTH-1:0][22:0] entry_info;
  logic [LOG_DEPTH-1:0][31:0] entry_address;
  logic log_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      log_count     <= '0;
    end else begin
      if (log_push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (log_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      log_count <= log_count + 4'(log_push) - 4'(log_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (log_push) begin
      entry_info[write_pointer]    <= held_info[pick];
      entry_address[write_pointer] <= held_address[pick];
    end
  end

  // a drop in the same cycle as the clearing write keeps the overflow bit set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_overflow <= 1'b0;
    end else begin
      log_overflow <= log_drop | (log_overflow & ~(write_strobe && word == WORD_LOG_STATUS && access_wdata[8]));
    end
  end

  // read data
  logic [31:0] read_value;
  logic log_empty;

  assign log_empty = log_count == '0;

  always_comb begin
    read_value = '0;
    case (word)
      WORD_ID: begin
        read_value = BLOCK_ID;
      end
      WORD_CONTROL: begin
        read_value = {8'd0, scrub_interval, 4'd0, iso_threshold, 6'd0, scrub_enable, auto_mask};
      end
      WORD_VOTER: begin
        read_value = {17'd0, dma_flagged, 1'b0, ctl_flagged, dma_fenced, dma_masked, ctl_fenced, ctl_masked};
      end
      WORD_STATUS: begin
        read_value = {8'd0, 8'(TRACKER_DEPTH), 1'b0, entries_in_use, 7'd0, init_done};
      end
      WORD_INJECT: begin
        read_value = {inject_armed, 10'd0, inject_store, 2'd0, inject_second_enable, inject_first_enable,
                      2'd0, inject_second, 2'd0, inject_first};
      end
      WORD_LOG_STATUS: begin
        read_value = {23'd0, log_overflow, 4'd0, log_count};
      end
      WORD_LOG_INFO: begin
        read_value = log_empty ? '0 : {9'd0, entry_info[read_pointer]};
      end
      WORD_LOG_ADDRESS: begin
        read_value = log_empty ? '0 : entry_address[read_pointer];
      end
      default: begin
        if (word >= WORD_FIRST_COUNTER && word < WORD_FIRST_COUNTER + 6'(COUNTERS)) begin
          read_value = {16'd0, counter[word - WORD_FIRST_COUNTER]};
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_rdata <= '0;
    end else if (access_valid) begin
      access_rdata <= read_value;
    end
  end

endmodule
