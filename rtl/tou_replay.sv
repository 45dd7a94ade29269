module tou_replay (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic init_active,
  input  logic [9:0] init_row,

  // header write at allocation
  input  logic header_write_valid,
  input  logic [5:0] header_write_entry,
  input  logic [55:0] header_write_data,
  output logic header_written,
  output logic [7:0] header_written_row,

  // error injection
  input  logic inject_armed,
  input  logic inject_store,
  input  logic [63:0] inject_flip,
  output logic inject_done,

  // tracker
  input  logic [63:0] entry_valid,
  input  logic [63:0] entry_master,
  input  logic [63:0] entry_iso,
  input  logic [63:0][3:0] entry_id,
  input  logic [63:0] entry_synthetic,
  input  logic [63:0] entry_issued,
  input  logic [63:0][7:0] entry_sent,
  input  logic [63:0] entry_reissue_pending,
  output logic [63:0] reissue_start_select,
  output logic header_fail_valid,
  output logic [5:0] header_fail_entry,

  // reissue to the issue unit
  output logic reissue_valid,
  output logic [5:0] reissue_entry,
  output logic reissue_iso,
  output logic [55:0] reissue_header,
  input  logic reissue_accept,
  output logic replay_corrected,
  output logic replay_uncorrectable,

  // release errors, logged with the request address
  input  logic error_valid,
  input  logic [3:0] error_cause,
  input  logic [5:0] error_entry,
  input  logic [3:0] error_beat,
  input  logic error_master,
  input  logic [3:0] error_id,
  output logic [1:0] log_valid,
  output logic [1:0][22:0] log_info,
  output logic [1:0][31:0] log_address,

  // scrub access
  input  logic scrub_read_request,
  input  logic [7:0] scrub_read_row,
  output logic scrub_read_taken,
  input  logic scrub_write_request,
  input  logic [7:0] scrub_write_row,
  input  logic [63:0] scrub_write_word,
  output logic scrub_write_done,
  output logic result_scrub,
  output logic result_dropped,
  output logic [63:0] result_word,
  output logic result_single,
  output logic result_double
);

  // header encode
  logic [6:0] header_check;
  logic header_inject;
  logic [63:0] header_word;
  logic [7:0] header_write_row;

  tou_secded_encode #(
    .DATA_BITS (tou_pkg::HEADER_BITS)
  ) u_encode (
    .data  (header_write_data),
    .check (header_check)
  );

  assign header_inject = header_write_valid && inject_armed && inject_store;
  assign header_word = {1'b0, header_check, header_write_data} ^ (header_inject ? inject_flip : 64'd0);
  assign inject_done = header_inject;
  assign header_write_row = {2'd0, header_write_entry};

  // log requests wait for the header read
  logic log_queue_valid;
  logic [22:0] log_queue_head;
  logic log_queue_pop;
  logic [1:0] log_queue_free;

  tou_queue #(
    .WIDTH (23),
    .DEPTH (2)
  ) u_log_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (error_valid),
    .push_data  ({3'd0, error_beat, error_entry, error_id, 1'b0, error_master, error_cause}),
    .pop        (log_queue_pop),
    .flush      (1'b0),
    .head_valid (log_queue_valid),
    .head_data  (log_queue_head),
    .free       (log_queue_free)
  );

  // reissue pick: an entry whose previous attempt has fully arrived
  logic [63:0] reissue_ready;
  logic [63:0] pick_select;
  logic [5:0] pick_entry;
  logic next_valid;
  logic [5:0] next_entry;
  logic [63:0] next_select;
  logic reissue_busy;

  assign reissue_ready = entry_valid & entry_reissue_pending & ~entry_issued & ~entry_synthetic;

  tou_pick_staged #(
    .WIDTH (64)
  ) u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (reissue_ready),
    .found   (next_valid),
    .index   (next_entry)
  );

  // The pick is also kept decoded, so that a start reaches each tracker entry through a few gates
  // rather than through a decoder of the entry number.
  tou_decode u_pick_decode (
    .enable (next_valid),
    .index  (next_entry),
    .select (next_select)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_select <= '0;
      pick_entry  <= '0;
    end else begin
      pick_select <= next_select;
      pick_entry  <= next_entry;
    end
  end

  // port 1 request, decided one cycle ahead of the macro read: log reads, then reissue reads,
  // then scrub reads
  logic read_log;
  logic read_reissue;
  logic read_scrub;
  logic read_dropped;
  logic [7:0] read_row;
  logic [22:0] read_info;
  logic start_allowed;
  logic start_reissue;
  logic next_read;
  logic next_dropped;
  logic [7:0] next_row;

  assign log_queue_pop = log_queue_valid && !init_active;
  assign start_allowed = !log_queue_pop && !reissue_busy && !init_active;
  assign reissue_start_select = {64{start_allowed}} & pick_select & reissue_ready;
  assign start_reissue = |reissue_start_select;
  assign scrub_read_taken = !log_queue_pop && !start_reissue && scrub_read_request && !init_active;

  always_comb begin
    next_row = read_row;
    if (log_queue_pop) begin
      next_row = {2'd0, log_queue_head[15:10]};
    end else if (start_reissue) begin
      next_row = {2'd0, pick_entry};
    end else if (scrub_read_taken) begin
      next_row = scrub_read_row;
    end
  end

  // A scrub read is dropped when port 0 writes the same row in the cycle of the read.
  assign next_dropped = scrub_read_taken && header_write_valid && header_write_row == scrub_read_row;
  assign next_read = log_queue_pop || start_reissue || (scrub_read_taken && !next_dropped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_log     <= 1'b0;
      read_reissue <= 1'b0;
      read_scrub   <= 1'b0;
      read_dropped <= 1'b0;
      read_row     <= '0;
      read_info    <= '0;
    end else begin
      read_log     <= log_queue_pop;
      read_reissue <= start_reissue;
      read_scrub   <= scrub_read_taken;
      read_dropped <= next_dropped;
      read_row     <= next_row;
      if (log_queue_pop) begin
        read_info <= log_queue_head;
      end else if (start_reissue) begin
        read_info <= {3'd0, entry_sent[pick_entry][3:0], pick_entry, entry_id[pick_entry], 1'b0,
                      entry_master[pick_entry], tou_pkg::CAUSE_HEADER};
      end
    end
  end

  // port 0 request, decided one cycle ahead of the macro write: initialisation, header writes,
  // scrub write-back
  logic init_follows;
  logic [63:0] write_word;

  // A write-back is written in the next cycle. It waits while a header is written now or next,
  // and while port 1 reads the same row next.
  assign scrub_write_done = scrub_write_request && !init_active && !header_write_valid && !header_written &&
                            !(next_read && next_row == scrub_write_row);
  assign init_follows = init_active && init_row != 10'h3ff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_written     <= 1'b0;
      header_written_row <= '0;
      write_word         <= '0;
    end else begin
      header_written     <= !init_follows && header_write_valid;
      header_written_row <= header_write_row;
      if (init_follows) begin
        write_word <= '0;
      end else begin
        write_word <= header_write_valid ? header_word : scrub_write_word;
      end
    end
  end

  // macros, each half with its own copy of the port registers, kept apart in synthesis
  logic [1:0] half_write;
  logic [1:0][7:0] half_write_row;
  logic [1:0] half_read;
  logic [1:0][7:0] half_read_row;
  logic [1:0][31:0] half_read_data;

  for (genvar half = 0; half < 2; half++) begin : g_half
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_write[half]     <= 1'b1;
        half_write_row[half] <= '0;
        half_read[half]      <= 1'b0;
        half_read_row[half]  <= '0;
      end else begin
        half_write[half] <= init_follows || header_write_valid || scrub_write_done;
        if (init_follows) begin
          half_write_row[half] <= init_row[7:0] + 8'd1;
        end else begin
          half_write_row[half] <= header_write_valid ? header_write_row : scrub_write_row;
        end
        half_read[half]     <= next_read;
        half_read_row[half] <= next_row;
      end
    end

    tou_sram_256x32 u_replay (
      .clk          (clk),
      .scan_mode    (scan_mode),
      .write_enable (half_write[half]),
      .read_enable0 (1'b0),
      .address0     (half_write_row[half]),
      .write_data   (write_word[half*32 +: 32]),
      .read_data0   (),
      .read_enable1 (half_read[half]),
      .address1     (half_read_row[half]),
      .read_data1   (half_read_data[half])
    );
  end

  // capture one cycle after the read
  logic macro_log;
  logic macro_reissue;
  logic macro_scrub;
  logic macro_dropped;
  logic [5:0] macro_entry;
  logic [22:0] macro_info;
  logic captured_log;
  logic captured_reissue;
  logic captured_scrub;
  logic captured_dropped;
  logic [5:0] captured_entry;
  logic [22:0] captured_info;
  logic [63:0] captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_log        <= 1'b0;
      macro_reissue    <= 1'b0;
      macro_scrub      <= 1'b0;
      macro_dropped    <= 1'b0;
      macro_entry      <= '0;
      macro_info       <= '0;
      captured_log     <= 1'b0;
      captured_reissue <= 1'b0;
      captured_scrub   <= 1'b0;
      captured_dropped <= 1'b0;
      captured_entry   <= '0;
      captured_info    <= '0;
    end else begin
      macro_log        <= read_log;
      macro_reissue    <= read_reissue;
      macro_scrub      <= read_scrub;
      macro_dropped    <= read_dropped;
      macro_entry      <= read_row[5:0];
      macro_info       <= read_info;
      captured_log     <= macro_log;
      captured_reissue <= macro_reissue;
      captured_scrub   <= macro_scrub;
      captured_dropped <= macro_dropped;
      captured_entry   <= macro_entry;
      captured_info    <= macro_info;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else if (macro_log || macro_reissue || (macro_scrub && !macro_dropped)) begin
      captured <= half_read_data;
    end
  end

  // The 63-bit decode takes most of a cycle, so its result is registered before any use.
  logic [55:0] corrected_header;
  logic [6:0] corrected_check;
  logic single_error;
  logic double_error;

  tou_secded_decode #(
    .DATA_BITS (tou_pkg::HEADER_BITS)
  ) u_decode (
    .data            (captured[55:0]),
    .check           (captured[62:56]),
    .corrected_data  (corrected_header),
    .corrected_check (corrected_check),
    .single_error    (single_error),
    .double_error    (double_error)
  );

  logic decoded_log;
  logic decoded_reissue;
  logic [5:0] decoded_entry;
  logic [22:0] decoded_info;
  logic [55:0] decoded_header;
  logic [6:0] decoded_check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_log     <= 1'b0;
      decoded_reissue <= 1'b0;
      decoded_entry   <= '0;
      decoded_info    <= '0;
      decoded_header  <= '0;
      decoded_check   <= '0;
      result_scrub    <= 1'b0;
      result_dropped  <= 1'b0;
      result_single   <= 1'b0;
      result_double   <= 1'b0;
    end else begin
      decoded_log     <= captured_log;
      decoded_reissue <= captured_reissue;
      decoded_entry   <= captured_entry;
      decoded_info    <= captured_info;
      decoded_header  <= corrected_header;
      decoded_check   <= corrected_check;
      result_scrub    <= captured_scrub;
      result_dropped  <= captured_dropped;
      result_single   <= single_error;
      result_double   <= double_error;
    end
  end

  assign result_word = {1'b0, decoded_check, decoded_header};

  // reissue outcome
  logic reissue_good;

  assign reissue_good = decoded_reissue && !result_double;
  assign header_fail_valid = decoded_reissue && result_double;
  assign header_fail_entry = decoded_entry;
  assign replay_corrected = decoded_reissue && result_single;
  assign replay_uncorrectable = header_fail_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reissue_busy   <= 1'b0;
      reissue_valid  <= 1'b0;
      reissue_entry  <= '0;
      reissue_iso    <= 1'b0;
      reissue_header <= '0;
    end else begin
      if (start_reissue) begin
        reissue_busy <= 1'b1;
      end else if (header_fail_valid || (reissue_valid && reissue_accept)) begin
        reissue_busy <= 1'b0;
      end
      if (reissue_good) begin
        reissue_valid  <= 1'b1;
        reissue_entry  <= decoded_entry;
        reissue_iso    <= entry_iso[decoded_entry];
        reissue_header <= decoded_header;
      end else if (reissue_accept) begin
        reissue_valid <= 1'b0;
      end
    end
  end

  // log sources: 0 release errors, 1 headers uncorrectable on reissue
  assign log_valid[0] = decoded_log;
  assign log_info[0] = decoded_info;
  assign log_address[0] = result_double ? 32'd0 : decoded_header[31:0];
  assign log_valid[1] = header_fail_valid;
  assign log_info[1] = decoded_info;
  assign log_address[1] = '0;

endmodule
