module lane_array #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic [3:0]         lane_level,
  input  logic [1:0][299:0]  node_projection,
  input  logic [619:0]       lane_step,
  input  logic [269:0]       radius,
  input  logic [215:0]       scaled_norm,
  output logic [LANES-1:0]   survivor
);

  // bounds, formed in the add stage beside the lanes
  logic [4:0]   margin;
  logic [299:0] bound_value;
  logic [1:0][299:0] bound;

  assign margin = {lane_level, 1'b0} + {1'b0, lane_level} + 5'd3;

  for (genvar k = 0; k < 15; k++) begin : g_bound
    logic [19:0] norm_term;

    if (k < 3) begin : g_world
      assign norm_term = lane_step[20*30 +: 20];
    end else begin : g_rotated
      assign norm_term = {2'd0, scaled_norm[18*(k-3) +: 18]};
    end

    assign bound_value[20*k +: 20] = {2'd0, radius[18*k +: 18]} + norm_term + {15'd0, margin};
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++)
      bound[g] <= bound_value;
  end

  // lanes 0 to 3 and 4 to 7 each read their own copy of the projections and bounds
  // a step value feeds only two or four lanes and has one copy
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    test_lane #(
      .OCTANT (i)
    ) u_lane (
      .clk             (clk),
      .node_projection (node_projection[i/4]),
      .lane_step       (lane_step),
      .bound           (bound[i/4]),
      .survive         (survivor[i])
    );
  end

endmodule
