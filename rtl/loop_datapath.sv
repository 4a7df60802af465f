module loop_datapath #(
  parameter int GROUPS = 2
) (
  input  logic               clk,
  input  logic [293:0]       frame,
  input  logic [431:0]       job_word,
  input  logic [2:0]         read_level,
  input  logic [2:0]         descend_level,
  input  logic [1:0]         read_steps,
  input  logic [1:0]         descend_steps,
  input  logic [2:0]         first_octant,
  input  logic [2:0]         second_octant,
  input  logic [3:0]         read_lane_level,
  input  logic [3:0]         descend_lane_level,
  // only a single lane group holds its bounds
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               carry_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]         carry_lane_level,
  input  logic               carry_frame_node,
  output logic [23:0]        frame_prefix,
  output logic [299:0]       carry_sum,
  output logic [299:0]       carry_carry,
  output logic [619:0]       carry_step,
  output logic [29:0]        carry_wrap,
  output logic [GROUPS-1:0][299:0] node_projection,
  output logic [619:0]       lane_step,
  output logic [161:0]       lane_entry,
  output logic [299:0]       bound
);

  // rotation entry 3i+j of R[i][j] for component m of axis k, 9 for the unit, -1 for none
  function automatic int component_entry(int axis, int m);
    int i;
    int j;
    if (axis < 3)
      return (m == axis) ? 9 : -1;
    if (axis < 6)
      return 3 * m + axis - 3;
    i = (axis - 6) / 3;
    j = (axis - 6) % 3;
    if (m == (i + 1) % 3)
      return 3 * ((i + 2) % 3) + j;
    if (m == (i + 2) % 3)
      return 3 * ((i + 1) % 3) + j;
    return -1;
  endfunction

  function automatic bit component_negative(int axis, int m);
    if (axis < 6)
      return 1'b0;
    return m == ((axis - 6) / 3 + 1) % 3;
  endfunction

  // read stage

  logic signed [17:0] rotation [9];
  logic signed [17:0] read_rotation [9];
  logic signed [17:0] read_shifted [9];
  logic signed [17:0] read_lane_rotation [9];
  logic [4:0]         read_margin;
  logic [17:0]        read_projection [15];
  logic [269:0]       read_radius;

  for (genvar e = 0; e < 9; e++) begin : g_rotation
    assign rotation[e] = job_word[18*e +: 18];
  end

  // the first step level is the frame level plus one, a fixed shift after the variable one
  always_ff @(posedge clk) begin
    for (int e = 0; e < 9; e++) begin
      read_rotation[e] <= rotation[e];
      read_shifted[e] <= (rotation[e] >>> read_level) >>> 1;
      read_lane_rotation[e] <= ((rotation[e] >>> read_level) >>> 1) >>> read_steps;
    end
    read_margin <= {read_lane_level, 1'b0} + {1'b0, read_lane_level} + 5'd3;
    for (int k = 0; k < 15; k++)
      read_projection[k] <= frame[18*k +: 18];
    read_radius <= job_word[431:162];
    frame_prefix <= frame[293:270];
  end

  // descend stage

  logic [3:0]         first_level;
  logic [19:0]        unit_first;
  logic [19:0]        unit_second;
  logic               use_first;
  logic               use_second;
  logic signed [17:0] lane_rotation [9];
  logic [19:0]        step_entry [9];
  logic [619:0]       step_value;
  logic [19:0]        node_sum [15];
  logic [19:0]        node_carry [15];
  logic [19:0]        norm [12];
  logic [299:0]       base_bound;
  logic [19:0]        descend_sum [15];
  logic [19:0]        descend_carry [15];
  logic [19:0]        descend_norm [12];
  logic [619:0]       descend_step;
  logic [299:0]       descend_base_bound;

  assign first_level = {1'b0, descend_level} + 4'd1;
  assign unit_first = 20'h10000 >> first_level;
  assign unit_second = unit_first >> 1;
  assign use_first = descend_steps != 2'd0;
  assign use_second = descend_steps == 2'd2;

  for (genvar k = 0; k < 15; k++) begin : g_axis
    logic [19:0] row [8];
    logic [2:0]  flip_first;
    logic [2:0]  flip_second;
    logic [19:0] partial_sum [4];
    logic [19:0] partial_carry [4];

    assign row[0] = {{2{read_projection[k][17]}}, read_projection[k]};

    for (genvar m = 0; m < 3; m++) begin : g_component
      localparam int Entry = component_entry(k, m);
      localparam bit Negative = component_negative(k, m);

      if (Entry < 0) begin : g_zero
        assign flip_first[m] = 1'b0;
        assign flip_second[m] = 1'b0;
        assign row[1+m] = '0;
        assign row[4+m] = '0;
      end else begin : g_term
        logic [19:0] first_value;
        logic [19:0] second_value;

        if (Entry == 9) begin : g_unit
          assign first_value = unit_first;
          assign second_value = unit_second;
        end else begin : g_entry
          logic signed [17:0] second_entry;
          assign second_entry = read_shifted[Entry] >>> 1;
          assign first_value = {{2{read_shifted[Entry][17]}}, read_shifted[Entry]};
          assign second_value = {{2{second_entry[17]}}, second_entry};
        end

        // the step is subtracted, so a term is negated where its coefficient s*sigma is +1
        assign flip_first[m] = use_first && (first_octant[m] != Negative);
        assign flip_second[m] = use_second && (second_octant[m] != Negative);
        assign row[1+m] = use_first ? first_value ^ {20{flip_first[m]}} : '0;
        assign row[4+m] = use_second ? second_value ^ {20{flip_second[m]}} : '0;
      end
    end

    // the +1 of every negated term
    assign row[7] = {17'd0, 3'({2'd0, flip_first[0]} + {2'd0, flip_first[1]} + {2'd0, flip_first[2]}
                               + {2'd0, flip_second[0]} + {2'd0, flip_second[1]} + {2'd0, flip_second[2]})};

    carry_save_adder u_compress_a (
      .first  (row[0]),
      .second (row[1]),
      .third  (row[2]),
      .sum    (partial_sum[0]),
      .carry  (partial_carry[0])
    );

    carry_save_adder u_compress_b (
      .first  (row[3]),
      .second (row[4]),
      .third  (row[5]),
      .sum    (partial_sum[1]),
      .carry  (partial_carry[1])
    );

    carry_save_adder u_compress_c (
      .first  (partial_sum[0]),
      .second (partial_carry[0]),
      .third  (partial_sum[1]),
      .sum    (partial_sum[2]),
      .carry  (partial_carry[2])
    );

    carry_save_adder u_compress_d (
      .first  (partial_carry[1]),
      .second (row[6]),
      .third  (row[7]),
      .sum    (partial_sum[3]),
      .carry  (partial_carry[3])
    );

    logic [19:0] merge_sum;
    logic [19:0] merge_carry;

    carry_save_adder u_compress_e (
      .first  (partial_sum[2]),
      .second (partial_carry[2]),
      .third  (partial_sum[3]),
      .sum    (merge_sum),
      .carry  (merge_carry)
    );

    carry_save_adder u_compress_f (
      .first  (merge_sum),
      .second (merge_carry),
      .third  (partial_carry[3]),
      .sum    (node_sum[k]),
      .carry  (node_carry[k])
    );

    // axis norm as a sum of magnitudes, a magnitude being x ^ sign plus sign
    if (k >= 3) begin : g_norm
      logic [19:0] magnitude [3];
      logic [2:0]  negative;
      logic [19:0] correction;
      logic [19:0] magnitude_sum;
      logic [19:0] magnitude_carry;
      logic [19:0] norm_sum;
      logic [19:0] norm_carry;

      for (genvar m = 0; m < 3; m++) begin : g_magnitude
        localparam int Entry = component_entry(k, m);

        if (Entry < 0) begin : g_zero
          assign negative[m] = 1'b0;
          assign magnitude[m] = '0;
        end else begin : g_entry
          assign negative[m] = read_rotation[Entry][17];
          assign magnitude[m] = {{2{read_rotation[Entry][17]}}, read_rotation[Entry]} ^ {20{negative[m]}};
        end
      end

      assign correction = {18'd0, 2'({1'b0, negative[0]} + {1'b0, negative[1]} + {1'b0, negative[2]})};

      carry_save_adder u_norm_a (
        .first  (magnitude[0]),
        .second (magnitude[1]),
        .third  (magnitude[2]),
        .sum    (magnitude_sum),
        .carry  (magnitude_carry)
      );

      carry_save_adder u_norm_b (
        .first  (magnitude_sum),
        .second (magnitude_carry),
        .third  (correction),
        .sum    (norm_sum),
        .carry  (norm_carry)
      );

      assign norm[k-3] = norm_sum + norm_carry;
    end

    // radius plus margin, the shifted norm follows in the carry stage
    assign base_bound[20*k +: 20] = {2'd0, read_radius[18*k +: 18]} + {15'd0, read_margin};
  end


  // lane steps, each a signed sum of shifted rotation entries; the shift by the descend steps is done in RD
  for (genvar e = 0; e < 9; e++) begin : g_lane_rotation
    assign lane_rotation[e] = read_lane_rotation[e];
    assign step_entry[e] = {{2{lane_rotation[e][17]}}, lane_rotation[e]};
  end

  // box axis j: R[0][j] plus or minus R[1][j] plus or minus R[2][j], at index 4j+p
  // one carry-save level and one add: a negated entry is its complement plus one, which enters the free
  // low bit of the carry, and a - b - c is formed as the complement of ~a + b + c
  for (genvar j = 0; j < 3; j++) begin : g_box_step
    for (genvar p = 0; p < 4; p++) begin : g_sign
      localparam bit NegateFirst = p == 3;
      localparam bit NegateSecond = p == 1;
      localparam bit NegateThird = p == 2;

      logic [19:0] partial_sum;
      logic [19:0] partial_carry;
      logic [19:0] total;

      carry_save_adder u_box_sum (
        .first  (NegateFirst ? ~step_entry[j] : step_entry[j]),
        .second (NegateSecond ? ~step_entry[3+j] : step_entry[3+j]),
        .third  (NegateThird ? ~step_entry[6+j] : step_entry[6+j]),
        .sum    (partial_sum),
        .carry  (partial_carry)
      );

      assign total = partial_sum + (partial_carry | 20'(NegateSecond || NegateThird));
      assign step_value[20*(4*j+p) +: 20] = NegateFirst ? ~total : total;
    end
  end

  // cross axis (i, j): R[i+1][j] minus or plus R[i+2][j], at index 12+2(3i+j)+q
  for (genvar i = 0; i < 3; i++) begin : g_cross_row
    for (genvar j = 0; j < 3; j++) begin : g_cross_step
      assign step_value[20*(12+2*(3*i+j)) +: 20] = step_entry[3*((i+1)%3)+j] - step_entry[3*((i+2)%3)+j];
      assign step_value[20*(13+2*(3*i+j)) +: 20] = step_entry[3*((i+1)%3)+j] + step_entry[3*((i+2)%3)+j];
    end
  end

  assign step_value[20*30 +: 20] = 20'h10000 >> descend_lane_level;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 15; k++) begin
      descend_sum[k] <= node_sum[k];
      descend_carry[k] <= node_carry[k];
    end
    for (int n = 0; n < 12; n++)
      descend_norm[n] <= norm[n];
    descend_step <= step_value;
    descend_base_bound <= base_bound;
  end

  // carry stage

  logic [299:0] node;
  logic [299:0] bound_value;

  // a node that gets a frame tests its children from the 18 bits the frame keeps
  for (genvar k = 0; k < 15; k++) begin : g_node
    logic [19:0] full;
    assign full = descend_sum[k] + descend_carry[k];
    assign node[20*k +: 20] = carry_frame_node ? {{2{full[17]}}, full[17:0]} : full;
    assign carry_sum[20*k +: 20] = descend_sum[k];
    assign carry_carry[20*k +: 20] = descend_carry[k];

    // what the frame wrap adds to bits 19:18 of a sum formed from the carry-save form
    assign carry_wrap[2*k +: 2] = carry_frame_node ? {2{full[17]}} - full[19:18] : 2'd0;
  end

  // norms stay below 2^19 and the lane level is at least 1, so 18 bits hold the shifted norm
  for (genvar k = 0; k < 15; k++) begin : g_bound
    logic [19:0] norm_term;

    if (k < 3) begin : g_world
      assign norm_term = descend_step[20*30 +: 20];
    end else begin : g_rotated
      /* verilator lint_off UNUSEDSIGNAL */
      logic [19:0] shifted;
      /* verilator lint_on UNUSEDSIGNAL */

      assign shifted = descend_norm[k-3] >> carry_lane_level;
      assign norm_term = {2'd0, shifted[17:0]};
    end

    assign bound_value[20*k +: 20] = descend_base_bound[20*k +: 20] + norm_term;
  end

  assign carry_step = descend_step;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++)
      node_projection[g] <= node;
    lane_step <= descend_step;
  end

  // with one lane group the bounds serve both halves of an expansion, so they hold over the bubble behind it
  // the second half also takes the shifted rotation entries
  if (GROUPS == 1) begin : g_hold_bound
    logic [161:0] descend_entry;

    always_ff @(posedge clk) begin
      for (int e = 0; e < 9; e++)
        descend_entry[18*e +: 18] <= lane_rotation[e];
      lane_entry <= descend_entry;
      if (carry_valid)
        bound <= bound_value;
    end
  end else begin : g_bound_register
    assign lane_entry = '0;

    always_ff @(posedge clk) begin
      bound <= bound_value;
    end
  end

endmodule
