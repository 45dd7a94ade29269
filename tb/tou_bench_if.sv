interface tou_bench_if (
  input logic clk,
  input logic reg_clk
);

  import tou_master_model::*;
  import tou_memory_model::*;

  // block outputs, read by the bench classes
  port_side_t port_out [2][3];
  memory_side_t mem_out;
  logic reg_ack;
  logic [31:0] reg_rdata;

  int stream_checked;

endinterface
