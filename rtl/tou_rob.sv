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

  // input register
  logic [31:0] beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rready <= 1'b0;
      beat_valid <= 1'b0;
      beat_entry <= '0;
      beat_data  <= '0;
      beat_resp  <= '0;
      beat_last  <= 1'b0;
    end else begin
      mem_rready <= init_done;
      beat_valid <= mem_rvalid && mem_rready;
      if (mem_rvalid && mem_rready) begin
        beat_entry <= mem_rid;
        beat_data  <= mem_rdata;
        beat_resp  <= mem_rresp;
        beat_last  <= mem_rlast;
      end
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
  assign beat_write_valid = beat_valid;
  assign beat_write_row = {beat_entry, entry_received[beat_entry][3:0]};

  // port 0: initialisation, beat writes, scrub write-back
  logic write_enable;
  logic [9:0] write_row;
  logic [39:0] write_word;
  logic read_enable;
  logic [9:0] read_row;

  // A write-back waits while port 1 reads the same row, whose data would be undefined.
  assign scrub_write_done = scrub_write_request && init_done && !beat_valid &&
                            !(read_enable && read_row == scrub_write_row);

  always_comb begin
    write_enable = 1'b1;
    write_row = init_row;
    write_word = '0;
    if (init_done) begin
      write_enable = beat_valid || scrub_write_done;
      write_row = beat_valid ? beat_write_row : scrub_write_row;
      write_word = beat_valid ? beat_word : scrub_write_word;
    end
  end

  // port 1 address register: release reads first, scrub reads in idle slots
  logic read_scrub;
  logic read_go;
  logic read_dropped;

  assign scrub_read_taken = scrub_read_request && !release_read && init_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_scrub  <= 1'b0;
      read_row    <= '0;
    end else begin
      read_enable <= release_read || scrub_read_taken;
      read_scrub  <= !release_read && scrub_read_taken;
      if (release_read) begin
        read_row <= release_row;
      end else if (scrub_read_taken) begin
        read_row <= scrub_read_row;
      end
    end
  end

  // A scrub read is dropped when port 0 writes a row of the same entry in that cycle.
  assign read_dropped = read_scrub && beat_valid && beat_entry == read_row[9:4];
  assign read_go = read_enable && !read_dropped;

  // macros
  logic [4:0][7:0] lane_read;

  for (genvar lane = 0; lane < 5; lane++) begin : g_lane
    tou_sram_1024x8 u_rob (
      .clk          (clk),
      .scan_mode    (scan_mode),
      .write_enable (write_enable),
      .read_enable0 (1'b0),
      .address0     (write_row),
      .write_data   (write_word[lane*8 +: 8]),
      .read_data0   (),
      .read_enable1 (read_go),
      .address1     (read_row),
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
