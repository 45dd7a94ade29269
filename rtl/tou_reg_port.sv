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

  // the core reset reaches the port only through core_live. The core clears it, and sets it again
  // only once the port has seen it low and the request is low, so the port sees every core reset.
  logic core_live;
  logic core_active;

  tou_sync u_core_active (
    .clk   (reg_clk),
    .rst_n (port_rst_n),
    .d     (core_live),
    .q     (core_active)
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
  logic pending;
  logic request;
  logic hold_write;
  logic [7:0] hold_address;
  logic [31:0] hold_wdata;
  logic [31:0] read_data;
  logic start_transfer;
  logic finish_transfer;

  assign start_transfer = reg_req & ~pending & ~reg_ack;
  assign finish_transfer = request & ack_sync & core_active;

  // the request is withdrawn while the core is seen in reset and raised again once the old
  // acknowledge has gone, so the core performs it once after the reset.
  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start_transfer) begin
        pending <= 1'b1;
      end else if (finish_transfer) begin
        pending <= 1'b0;
      end
      request <= (start_transfer | pending) & ~finish_transfer & core_active & (request | ~ack_sync);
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
      reg_rdata <= read_data;
    end
  end

  // request into the core. The synchronizer resets to 1, so a request still high after a core
  // reset is not taken until it has been low.
  logic request_sync;
  logic request_seen;
  logic access_start;
  logic access_loaded;
  logic data_ready;
  logic port_sees_core;

  tou_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_active),
    .q     (port_sees_core)
  );

  tou_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign access_start = request_sync & ~request_seen & core_live;

  // the read data is copied into a register without reset, and the acknowledge rises one cycle
  // after the copy, so a core reset can neither clear the data under the acknowledge nor meet an
  // acknowledge whose copy it may have disturbed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_live     <= 1'b0;
      request_seen  <= 1'b1;
      access_valid  <= 1'b0;
      access_loaded <= 1'b0;
      data_ready    <= 1'b0;
      core_ack      <= 1'b0;
    end else begin
      core_live     <= core_live | (~request_sync & ~port_sees_core);
      request_seen  <= request_sync;
      access_valid  <= access_start;
      access_loaded <= access_valid;
      data_ready    <= access_loaded;
      core_ack      <= data_ready | (core_ack & request_sync);
    end
  end

  always_ff @(posedge clk) begin
    if (access_loaded) begin
      read_data <= access_rdata;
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
