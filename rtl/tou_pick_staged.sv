module tou_pick_staged #(
  parameter int WIDTH = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] request,
  output logic found,
  output logic [5:0] index
);

  // The first request of each group of eight is registered, and the first group is chosen in
  // the next cycle, so that no cycle holds the whole 64-way pick. The result belongs to the
  // request vector of the previous cycle.
  localparam int GROUPS = (WIDTH + 7) / 8;

  logic [GROUPS*8-1:0] padded;
  logic [GROUPS-1:0] group_found;
  logic [GROUPS-1:0][2:0] group_first;

  assign padded = (GROUPS * 8)'(request);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_any;
    logic [5:0] group_index;

    tou_pick_first #(
      .WIDTH (8)
    ) u_group (
      .request (padded[g*8 +: 8]),
      .found   (group_any),
      .index   (group_index)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_found[g] <= 1'b0;
        group_first[g] <= '0;
      end else begin
        group_found[g] <= group_any;
        group_first[g] <= group_index[2:0];
      end
    end
  end

  logic [5:0] group;
  logic [7:0][2:0] first_of_group;

  for (genvar g = 0; g < 8; g++) begin : g_first
    if (g < GROUPS) begin : g_used
      assign first_of_group[g] = group_first[g];
    end else begin : g_unused
      assign first_of_group[g] = '0;
    end
  end

  tou_pick_first #(
    .WIDTH (GROUPS)
  ) u_groups (
    .request (group_found),
    .found   (found),
    .index   (group)
  );

  assign index = {group[2:0], first_of_group[group[2:0]]};

endmodule
