module test_lane #(
  parameter int OCTANT = 0
) (
  input  logic         clk,
  input  logic [299:0] node_projection,
  // each octant reads only its own step values
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [619:0] lane_step,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [299:0] bound,
  output logic         survive
);

  function automatic bit octant_bit(int m);
    return ((OCTANT >> m) & 1) == 1;
  endfunction

  // which precomputed step value axis k of this octant takes
  function automatic int step_index(int axis);
    int i;
    int j;
    if (axis < 3)
      return 30;
    if (axis < 6) begin
      j = axis - 3;
      if (octant_bit(0))
        return 4 * j + (octant_bit(1) ? 0 : 1) + (octant_bit(2) ? 0 : 2);
      return 4 * j + (octant_bit(1) ? 1 : 0) + (octant_bit(2) ? 2 : 0);
    end
    i = (axis - 6) / 3;
    j = (axis - 6) % 3;
    return 12 + 2 * (3 * i + j) + ((octant_bit((i + 1) % 3) == octant_bit((i + 2) % 3)) ? 0 : 1);
  endfunction

  // whether the step value is subtracted from the node projection or added to it
  function automatic bit step_subtract(int axis);
    if (axis < 3)
      return octant_bit(axis);
    if (axis < 6)
      return octant_bit(0);
    return octant_bit(((axis - 6) / 3 + 2) % 3);
  endfunction

  // add stage

  logic [19:0] child [15];

  for (genvar k = 0; k < 15; k++) begin : g_add
    localparam int Index = step_index(k);
    localparam bit Subtract = step_subtract(k);

    always_ff @(posedge clk) begin
      if (Subtract)
        child[k] <= node_projection[20*k +: 20] - lane_step[20*Index +: 20];
      else
        child[k] <= node_projection[20*k +: 20] + lane_step[20*Index +: 20];
    end
  end

  // compare stage

  logic [14:0] in_bound;

  // |p| <= bound is bound + p >= 0 for negative p and bound + ~p + 1 >= 0 otherwise
  for (genvar k = 0; k < 15; k++) begin : g_compare
    logic [19:0] folded;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [20:0] slack;
    /* verilator lint_on UNUSEDSIGNAL */

    assign folded = child[k] ^ {20{!child[k][19]}};
    assign slack = {1'b0, bound[20*k +: 20]} + {folded[19], folded} + {20'd0, !child[k][19]};
    assign in_bound[k] = !slack[20];
  end

  always_ff @(posedge clk) begin
    survive <= &in_bound;
  end

endmodule
