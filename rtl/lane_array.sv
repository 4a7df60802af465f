module lane_array #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               carry_valid,
  input  logic [299:0]       carry_sum,
  input  logic [299:0]       carry_carry,
  input  logic [619:0]       carry_step,
  input  logic [29:0]        carry_wrap,
  input  logic [LANES/4-1:0][299:0] node_projection,
  input  logic [619:0]       lane_step,
  input  logic [161:0]       lane_entry,
  input  logic [299:0]       bound,
  output logic [7:0]         survivor
);

  localparam int Groups = LANES / 4;
  localparam int Halves = 8 / LANES;

  (* keep *) logic [Groups-1:0][299:0] lane_bound;
  logic [LANES-1:0]         survive;

  // eight lanes: one registered copy of the bounds for each group of four
  // four lanes: the carry stage's bounds, held for the second half
  if (Halves == 1) begin : g_bound_copy
    always_ff @(posedge clk) begin
      for (int g = 0; g < Groups; g++)
        lane_bound[g] <= bound;
    end
  end else begin : g_bound_direct
    assign lane_bound[0] = bound;
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    test_lane #(
      .OCTANT (i),
      .HALVES (Halves)
    ) u_lane (
      .clk             (clk),
      .first_half      (carry_valid),
      .carry_sum       (carry_sum),
      .carry_carry     (carry_carry),
      .carry_step      (carry_step),
      .carry_wrap      (carry_wrap),
      .node_projection (node_projection[i/4]),
      .lane_step       (lane_step),
      .lane_entry      (lane_entry),
      .bound           (lane_bound[i/4]),
      .survive         (survive[i])
    );
  end

  // four lanes test octants 0 to 3 in the carry stage and 4 to 7 one cycle later
  if (Halves == 1) begin : g_one_half
    assign survivor = survive;
  end else begin : g_two_halves
    logic [3:0] survive_first;

    always_ff @(posedge clk) begin
      survive_first <= survive;
    end

    assign survivor = {survive, survive_first};
  end

endmodule
