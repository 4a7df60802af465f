module test_lane #(
  parameter int OCTANT = 0,
  parameter int HALVES = 1
) (
  input  logic         clk,
  // the carry-save inputs serve only a lane that tests two octants
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         first_half,
  input  logic [299:0] carry_sum,
  input  logic [299:0] carry_carry,
  input  logic [619:0] carry_step,
  input  logic [29:0]  carry_wrap,
  input  logic [161:0] lane_entry,
  // a lane that tests two octants takes the node from the carry-save form and its own first child
  input  logic [299:0] node_projection,
  // each octant reads only its own step values
  input  logic [619:0] lane_step,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [299:0] bound,
  output logic         survive
);

  function automatic bit octant_bit(int octant, int m);
    return ((octant >> m) & 1) == 1;
  endfunction

  // which precomputed step value axis k of an octant takes
  function automatic int step_index(int octant, int axis);
    int i;
    int j;
    if (axis < 3)
      return 30;
    if (axis < 6) begin
      j = axis - 3;
      if (octant_bit(octant, 0))
        return 4 * j + (octant_bit(octant, 1) ? 0 : 1) + (octant_bit(octant, 2) ? 0 : 2);
      return 4 * j + (octant_bit(octant, 1) ? 1 : 0) + (octant_bit(octant, 2) ? 2 : 0);
    end
    i = (axis - 6) / 3;
    j = (axis - 6) % 3;
    return 12 + 2 * (3 * i + j) + ((octant_bit(octant, (i + 1) % 3) == octant_bit(octant, (i + 2) % 3)) ? 0 : 1);
  endfunction

  // rotation entry whose z term separates octants o and o+4 on axis k, 9 for the unit, -1 for none
  function automatic int rise_entry(int axis);
    if (axis < 2)
      return -1;
    if (axis == 2)
      return 9;
    if (axis < 6)
      return 6 + axis - 3;
    if (axis < 9)
      return 3 + axis - 6;
    if (axis < 12)
      return axis - 9;
    return -1;
  endfunction

  // octant o+4 has child o minus twice the z term, which is minus the entry except on cross axes (1, j)
  function automatic bit rise_negative(int axis);
    return !(axis >= 9 && axis < 12);
  endfunction

  // whether the step value is subtracted from the node projection or added to it
  function automatic bit step_subtract(int octant, int axis);
    if (axis < 3)
      return octant_bit(octant, axis);
    if (axis < 6)
      return octant_bit(octant, 0);
    return octant_bit(octant, ((axis - 6) / 3 + 2) % 3);
  endfunction

  // add stage

  logic [19:0] child [15];

  for (genvar k = 0; k < 15; k++) begin : g_add
    localparam int Index = step_index(OCTANT, k);
    localparam bit Subtract = step_subtract(OCTANT, k);

    if (HALVES == 1) begin : g_single
      always_ff @(posedge clk) begin
        if (Subtract)
          child[k] <= node_projection[20*k +: 20] - lane_step[20*Index +: 20];
        else
          child[k] <= node_projection[20*k +: 20] + lane_step[20*Index +: 20];
      end
    end else begin : g_double
      localparam int Rise = rise_entry(k);
      localparam bit RiseNegative = rise_negative(k);

      logic [19:0] sum;
      // bit 0 of a carry-save carry is always zero
      /* verilator lint_off UNUSEDSIGNAL */
      logic [19:0] carry;
      /* verilator lint_on UNUSEDSIGNAL */

      // first half: the carry-save node plus the octant's step, and the frame wrap on bits 19:18
      // a subtracted step enters inverted, with its +1 in the free carry bit
      carry_save_adder u_compress (
        .first  (carry_sum[20*k +: 20]),
        .second (carry_carry[20*k +: 20]),
        .third  (carry_step[20*Index +: 20] ^ {20{Subtract}}),
        .sum    (sum),
        .carry  (carry)
      );

      if (Rise < 0) begin : g_hold
        logic [19:0] first_total;

        assign first_total = sum + {carry[19:1], Subtract};

        always_ff @(posedge clk) begin
          if (first_half)
            child[k] <= {first_total[19:18] + carry_wrap[2*k +: 2], first_total[17:0]};
        end
      end else begin : g_rise
        logic [19:0] rise;
        logic [19:0] augend;
        logic [19:0] addend;
        logic        carry_in;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [20:0] total;
        /* verilator lint_on UNUSEDSIGNAL */

        // second half: the first child minus twice its z term, negated by inversion and a carry in
        if (Rise == 9) begin : g_unit
          assign rise = {lane_step[20*30 +: 19], 1'b0};
        end else begin : g_entry
          assign rise = {lane_entry[18*Rise+17], lane_entry[18*Rise +: 18], 1'b0};
        end

        assign augend = first_half ? sum : child[k];
        assign addend = first_half ? {carry[19:1], 1'b0} : rise ^ {20{RiseNegative}};
        assign carry_in = first_half ? Subtract : RiseNegative;
        assign total = {augend, 1'b1} + {addend, carry_in};

        always_ff @(posedge clk) begin
          child[k] <= {total[20:19] + (first_half ? carry_wrap[2*k +: 2] : 2'd0), total[18:1]};
        end
      end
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
