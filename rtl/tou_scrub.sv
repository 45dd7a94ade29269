module tou_scrub #(
  parameter int DEPTH = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic scrub_enable,
  input  logic [7:0] scrub_interval,

  // reorder buffer access
  output logic rob_read_request,
  output logic [9:0] rob_read_row,
  input  logic rob_read_taken,
  output logic rob_write_request,
  output logic [9:0] rob_write_row,
  output logic [39:0] rob_write_word,
  input  logic rob_write_done,
  input  logic rob_result_valid,
  input  logic rob_result_dropped,
  input  logic [39:0] rob_result_word,
  input  logic rob_result_single,
  input  logic rob_result_double,
  input  logic rob_port0_write,
  input  logic [9:0] rob_port0_row,

  // replay store access
  output logic replay_read_request,
  output logic [7:0] replay_read_row,
  input  logic replay_read_taken,
  output logic replay_write_request,
  output logic [7:0] replay_write_row,
  output logic [63:0] replay_write_word,
  input  logic replay_write_done,
  input  logic replay_result_valid,
  input  logic replay_result_dropped,
  input  logic [63:0] replay_result_word,
  input  logic replay_result_single,
  input  logic replay_result_double,
  input  logic replay_port0_write,
  input  logic [7:0] replay_port0_row,

  // counters and log
  output logic scrub_corrected,
  output logic scrub_uncorrectable,
  output logic scrub_pass,
  output logic log_valid,
  output logic [22:0] log_info
);

  typedef enum logic [2:0] {
    WAIT_STEP,
    READ,
    READ_CYCLE,
    CAPTURE_CYCLE,
    DECODE_CYCLE,
    RESULT,
    WRITE_BACK
  } state_t;

  state_t state;
  logic store;
  logic [9:0] row;
  logic [7:0] countdown;
  logic rewritten;
  logic [63:0] word;

  // selected store
  logic read_taken;
  logic write_done;
  logic result_valid;
  logic result_dropped;
  logic result_single;
  logic result_double;
  logic port0_hit;

  assign read_taken = store ? replay_read_taken : rob_read_taken;
  assign write_done = store ? replay_write_done : rob_write_done;
  assign result_valid = store ? replay_result_valid : rob_result_valid;
  assign result_dropped = store ? replay_result_dropped : rob_result_dropped;
  assign result_single = store ? replay_result_single : rob_result_single;
  assign result_double = store ? replay_result_double : rob_result_double;
  assign port0_hit = store ? (replay_port0_write && replay_port0_row == row[7:0])
                           : (rob_port0_write && rob_port0_row == row);

  assign rob_read_request = state == READ && !store;
  assign rob_read_row = row;
  assign rob_write_request = state == WRITE_BACK && !store && !rewritten;
  assign rob_write_row = row;
  assign rob_write_word = word[39:0];
  assign replay_read_request = state == READ && store;
  assign replay_read_row = row[7:0];
  assign replay_write_request = state == WRITE_BACK && store && !rewritten;
  assign replay_write_row = row[7:0];
  assign replay_write_word = word;

  // a step covers one reorder-buffer row, then the replay row of the same number while it exists
  logic step_end;
  logic rob_row_last;
  logic replay_row_exists;

  assign rob_row_last = row == 10'd1023;
  assign replay_row_exists = row < 10'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= WAIT_STEP;
      store     <= 1'b0;
      row       <= '0;
      countdown <= '0;
      rewritten <= 1'b0;
      word      <= '0;
    end else begin
      case (state)
        WAIT_STEP: begin
          if (countdown != '0) begin
            countdown <= countdown - 8'd1;
          end else if (scrub_enable && init_done) begin
            state <= READ;
          end
        end
        READ: begin
          rewritten <= 1'b0;
          if (read_taken) begin
            state <= READ_CYCLE;
          end
        end
        READ_CYCLE: begin
          state <= CAPTURE_CYCLE;
        end
        // the replay store registers its decode, one cycle more than the reorder buffer
        CAPTURE_CYCLE: begin
          state <= store ? DECODE_CYCLE : RESULT;
        end
        DECODE_CYCLE: begin
          state <= RESULT;
        end
        RESULT: begin
          word <= store ? replay_result_word : {24'd0, rob_result_word};
          if (!result_valid || result_dropped) begin
            state <= READ;
          end else if (result_single && !result_double) begin
            state <= WRITE_BACK;
          end else begin
            state <= WAIT_STEP;
          end
        end
        WRITE_BACK: begin
          if (write_done || rewritten) begin
            state <= WAIT_STEP;
          end
        end
        default: begin
          state <= WAIT_STEP;
        end
      endcase
      // a row written after the scrub read keeps the newer data
      if ((state == CAPTURE_CYCLE || state == DECODE_CYCLE || state == RESULT || state == WRITE_BACK) && port0_hit) begin
        rewritten <= 1'b1;
      end
      if (step_end) begin
        countdown <= scrub_interval;
        if (!store && replay_row_exists) begin
          store <= 1'b1;
        end else begin
          store <= 1'b0;
          row   <= rob_row_last ? 10'd0 : row + 10'd1;
        end
      end
    end
  end

  assign step_end = (state == RESULT && result_valid && !result_dropped && !(result_single && !result_double)) ||
                    (state == WRITE_BACK && (write_done || rewritten));

  assign scrub_corrected = state == WRITE_BACK && write_done && !rewritten;
  assign scrub_uncorrectable = state == RESULT && result_valid && !result_dropped && result_double;
  assign scrub_pass = step_end && rob_row_last && (store || !replay_row_exists);

  assign log_valid = scrub_uncorrectable;
  assign log_info = store ? {3'd0, 4'd0, row[5:0], 4'd0, 1'b0, 1'b0, tou_pkg::CAUSE_SCRUB}
                          : {3'd0, row[3:0], row[9:4], 4'd0, 1'b0, 1'b0, tou_pkg::CAUSE_SCRUB};

endmodule
