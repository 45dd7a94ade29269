module tou_stream_check (
  input  logic         stream_clk,
  output logic [263:0] stream_in,
  input  logic [263:0] stream_out,
  output int           checked,
  output int           errors
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [263:0] driven [$];

  initial begin
    stream_in = '0;
    checked = 0;
    errors = 0;
  end

  function automatic logic [263:0] random_word();
    logic [263:0] value;
    for (int i = 0; i < 9; i++)
      value[i * 32 +: 32] = $urandom();
    return value;
  endfunction

  // new data shortly after each edge, output compared before the next one
  always @(posedge stream_clk) begin
    #3.2ns;
    stream_in = random_word();
    driven.push_back(stream_in);
    #8ns;
    if (driven.size() > 4)
      void'(driven.pop_front());
    if (driven.size() == 4) begin
      checked++;
      if (stream_out !== driven[0]) begin
        errors++;
        if (errors <= 3)
          $display("ERROR stream cycle %0d (%0t): stream_out %h, expected %h (stream_in three cycles earlier)",
                   checked, $realtime, stream_out[63:0], driven[0][63:0]);
      end
    end
  end

endmodule
