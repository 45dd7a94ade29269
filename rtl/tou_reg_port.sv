module tou_reg_port (
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,

  output logic access_valid,
  output logic access_write,
  output logic [7:0] access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // register-port reset
  logic port_rst_n;

  tou_reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (port_rst_n)
  );

  // core ready falls as soon as the core reset is asserted and rises two
  // reg_clk edges after it is released. an acknowledge still in its
  // synchronizer when the core resets is thereby ignored, and the request
  // is performed again once the core is back.
  logic core_ready;

  tou_sync u_core_ready (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_ready)
  );

  // acknowledge from the core
  logic core_ack;
  logic ack_sync;

  tou_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (port_rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // four-phase handshake
  logic request;
  logic hold_write;
  logic [7:0] hold_address;
  logic [31:0] hold_wdata;
  logic start_transfer;
  logic finish_transfer;

  assign start_transfer = reg_req & ~request & ~reg_ack & ~ack_sync;
  assign finish_transfer = request & ack_sync & core_ready;

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start_transfer) begin
        request <= 1'b1;
      end else if (finish_transfer) begin
        request <= 1'b0;
      end
      if (finish_transfer) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // the held request has no reset, so that a register-port reset cannot
  // change it while the core may still be capturing an abandoned request.
  always_ff @(posedge reg_clk) begin
    if (start_transfer) begin
      hold_write   <= reg_we;
      hold_address <= reg_addr;
      hold_wdata   <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reg_rdata <= '0;
    end else if (finish_transfer) begin
      reg_rdata <= access_rdata;
    end
  end

  // request into the core
  logic request_sync;
  logic request_seen;
  logic access_start;

  tou_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign access_start = request_sync & ~request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
      core_ack     <= 1'b0;
    end else begin
      request_seen <= request_sync;
      access_valid <= access_start;
      core_ack     <= access_valid | (core_ack & request_sync);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write   <= 1'b0;
      access_address <= '0;
      access_wdata   <= '0;
    end else if (access_start) begin
      access_write   <= hold_write;
      access_address <= hold_address;
      access_wdata   <= hold_wdata;
    end
  end

endmodule
