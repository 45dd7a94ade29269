module tou_rob (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,

  // store initialisation after reset
  output logic init_done,
  output logic init_active,
  output logic [9:0] init_row,

  // downstream R
  input  logic [5:0] mem_rid,
  input  logic [31:0] mem_rdata,
  input  logic [1:0] mem_rresp,
  input  logic mem_rlast,
  input  logic mem_rvalid,
  output logic mem_rready,

  // beat arriving, one cycle after acceptance
  output logic beat_valid,
  output logic [5:0] beat_entry,
  output logic [63:0] beat_select,
  output logic [63:0] beat_release_select,
  output logic beat_last,
  output logic [1:0] beat_resp,
  input  logic [63:0][4:0] entry_received,
  output logic beat_write_valid,
  output logic [9:0] beat_write_row,

  // error injection
  input  logic inject_armed,
  input  logic inject_store,
  input  logic [63:0] inject_flip,
  output logic inject_done,

  // release read
  input  logic release_read,
  input  logic [9:0] release_row,

  // scrub access
  input  logic scrub_read_request,
  input  logic [9:0] scrub_read_row,
  output logic scrub_read_taken,
  input  logic scrub_write_request,
  input  logic [9:0] scrub_write_row,
  input  logic [39:0] scrub_write_word,
  output logic scrub_write_done,

  // captured word, decoded, two cycles after the read address
  output logic result_release,
  output logic result_scrub,
  output logic result_dropped,
  output logic [31:0] result_data,
  output logic result_poison,
  output logic [39:0] result_word,
  output logic result_single,
  output logic result_double
);

  // initialisation
  logic [10:0] init_count;

  assign init_active = !init_count[10];
  assign init_done = init_count[10];
  assign init_row = init_count[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= '0;
    end else if (init_active) begin
      init_count <= init_count + 11'd1;
    end
  end

  // acceptance
  logic accept;
  logic [63:0] accept_select;
  logic accept_follows;
  logic [4:0] accept_received;
  logic [9:0] accept_row;
  logic [5:0] beat_entry_rob;

  // mem_ R input register: the port's signals land in flops with no logic ahead of them, and a
  // beat counts as accepted in the cycle after its handshake, from the registered valid and ready.
  logic in_valid;
  logic in_ready;
  logic [5:0] in_rid;
  logic [31:0] in_rdata;
  logic [1:0] in_rresp;
  logic in_rlast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
      in_rid   <= '0;
      in_rdata <= '0;
      in_rresp <= '0;
      in_rlast <= 1'b0;
    end else begin
      in_valid <= mem_rvalid;
      in_ready <= mem_rready;
      in_rid   <= mem_rid;
      in_rdata <= mem_rdata;
      in_rresp <= mem_rresp;
      in_rlast <= mem_rlast;
    end
  end

  assign accept = in_valid && in_ready;

  tou_decode u_accept_decode (
    .enable (accept),
    .index  (in_rid),
    .select (accept_select)
  );

  // The row is taken at acceptance. The beat written in this cycle is not yet in the tracker's
  // count, so a beat of the same entry is added here. A response is accepted three cycles after its
  // issue at the earliest, so the count is never cleared in the cycle of an acceptance.
  assign accept_follows = beat_valid && beat_entry_rob == in_rid;
  assign accept_received = entry_received[in_rid] + 5'(accept_follows);
  assign accept_row = {in_rid, accept_received[3:0]};

  // beat register
  logic [31:0] beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rready <= 1'b0;
      beat_valid <= 1'b0;
      beat_data  <= '0;
      beat_resp  <= '0;
      beat_last  <= 1'b0;
    end else begin
      mem_rready <= init_done;
      beat_valid <= accept;
      if (accept) begin
        beat_data <= in_rdata;
        beat_resp <= in_rresp;
        beat_last <= in_rlast;
      end
    end
  end

  // Each consumer of the arriving entry has a register of its own, placed beside it. The blocks
  // carry keep so that synthesis does not merge the equal registers again.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_select <= '0;
    end else begin
      beat_select <= accept_select;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_release_select <= '0;
      beat_entry          <= '0;
    end else begin
      beat_release_select <= accept_select;
      if (accept) begin
        beat_entry <= in_rid;
      end
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_entry_rob <= '0;
    end else if (accept) begin
      beat_entry_rob <= in_rid;
    end
  end

  // beat encode, the poison bit marking a downstream error response
  logic [6:0] beat_check;
  logic [39:0] beat_word;
  logic beat_inject;

  tou_secded_encode #(
    .DATA_BITS (tou_pkg::BEAT_BITS)
  ) u_encode (
    .data  ({beat_resp[1], beat_data}),
    .check (beat_check)
  );

  assign beat_inject = beat_valid && inject_armed && !inject_store;
  assign beat_word = {beat_resp[1], beat_check, beat_data} ^ (beat_inject ? inject_flip[39:0] : 40'd0);
  assign inject_done = beat_inject;

  // port 1 request, decided one cycle ahead of the macro read: release reads first, scrub reads
  // in idle slots
  logic next_read;
  logic next_scrub;
  logic [9:0] next_row;
  logic next_dropped;
  logic read_enable;
  logic read_scrub;
  logic read_dropped;

  assign scrub_read_taken = scrub_read_request && !release_read && init_done;
  assign next_read = release_read || scrub_read_taken;
  assign next_scrub = !release_read && scrub_read_taken;
  assign next_row = release_read ? release_row : scrub_read_row;

  // A scrub read is dropped when port 0 writes a row of the same entry in the cycle of the read.
  assign next_dropped = next_scrub && accept && in_rid == scrub_read_row[9:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      read_scrub   <= 1'b0;
      read_dropped <= 1'b0;
    end else begin
      read_enable  <= next_read;
      read_scrub   <= next_scrub;
      read_dropped <= next_dropped;
    end
  end

  // port 0 request, decided one cycle ahead of the macro write: initialisation, beat writes,
  // scrub write-back
  logic init_follows;
  logic write_beat;
  logic [9:0] write_row;
  logic [39:0] write_word;

  // A write-back is written in the next cycle. It waits while a beat is written now or next,
  // and while port 1 reads the same row next, whose data would be undefined.
  assign scrub_write_done = scrub_write_request && init_done && !beat_valid && !accept &&
                            !(release_read && release_row == scrub_write_row) &&
                            !(scrub_read_taken && scrub_read_row == scrub_write_row);
  assign init_follows = init_active && init_row != 10'h3ff;

  // scrubber copy, and the data register shared by both groups
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_beat <= 1'b0;
      write_row  <= '0;
      write_word <= '0;
    end else if (init_follows) begin
      write_beat <= 1'b0;
      write_row  <= init_row + 10'd1;
      write_word <= '0;
    end else begin
      write_beat <= accept;
      write_row  <= accept ? accept_row : scrub_write_row;
      write_word <= scrub_write_word;
    end
  end

  assign beat_write_valid = write_beat;
  assign beat_write_row = write_row;

  // Each macro group, lane 0 in the west and lanes 1 to 4 in the east, has its own copy of the
  // port registers, kept apart in synthesis.
  logic [1:0] group_write;
  logic [1:0] group_beat;
  logic [1:0][9:0] group_write_row;
  logic [1:0] group_read;
  logic [1:0][9:0] group_read_row;

  for (genvar group = 0; group < 2; group++) begin : g_group
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_write[group]     <= 1'b1;
        group_beat[group]      <= 1'b0;
        group_write_row[group] <= '0;
        group_read[group]      <= 1'b0;
        group_read_row[group]  <= '0;
      end else begin
        group_write[group] <= init_follows || accept || scrub_write_done;
        group_beat[group]  <= !init_follows && accept;
        if (init_follows) begin
          group_write_row[group] <= init_row + 10'd1;
        end else begin
          group_write_row[group] <= accept ? accept_row : scrub_write_row;
        end
        group_read[group] <= next_read && !next_dropped;
        if (next_read) begin
          group_read_row[group] <= next_row;
        end
      end
    end
  end

  // macros
  logic [4:0][7:0] lane_read;

  for (genvar lane = 0; lane < 5; lane++) begin : g_lane
    localparam int GROUP = lane == 0 ? 0 : 1;

    tou_sram_1024x8 u_rob (
      .clk          (clk),
      .scan_mode    (scan_mode),
      .write_enable (group_write[GROUP]),
      .read_enable0 (1'b0),
      .address0     (group_write_row[GROUP]),
      .write_data   (group_beat[GROUP] ? beat_word[lane*8 +: 8] : write_word[lane*8 +: 8]),
      .read_data0   (),
      .read_enable1 (group_read[GROUP]),
      .address1     (group_read_row[GROUP]),
      .read_data1   (lane_read[lane])
    );
  end

  // capture beside the macros, one cycle after the read
  logic macro_release;
  logic macro_scrub;
  logic macro_dropped;
  logic [39:0] captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_release  <= 1'b0;
      macro_scrub    <= 1'b0;
      macro_dropped  <= 1'b0;
      result_release <= 1'b0;
      result_scrub   <= 1'b0;
      result_dropped <= 1'b0;
    end else begin
      macro_release  <= read_enable && !read_scrub;
      macro_scrub    <= read_scrub;
      macro_dropped  <= read_dropped;
      result_release <= macro_release;
      result_scrub   <= macro_scrub;
      result_dropped <= macro_dropped;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else if (macro_release || (macro_scrub && !macro_dropped)) begin
      captured <= lane_read;
    end
  end

  // decode
  logic [32:0] corrected_data;
  logic [6:0] corrected_check;

  tou_secded_decode #(
    .DATA_BITS (tou_pkg::BEAT_BITS)
  ) u_decode (
    .data            ({captured[39], captured[31:0]}),
    .check           (captured[38:32]),
    .corrected_data  (corrected_data),
    .corrected_check (corrected_check),
    .single_error    (result_single),
    .double_error    (result_double)
  );

  assign result_data = corrected_data[31:0];
  assign result_poison = corrected_data[32];
  assign result_word = {corrected_data[32], corrected_check, corrected_data[31:0]};

endmodule
