module job_setup (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              queue_not_empty,
  output logic              read_request,
  output logic              read_word,
  input  logic              read_grant,
  input  logic [255:0]      read_data,
  output logic              pop,

  input  logic [17:0]       origin_x,
  input  logic [17:0]       origin_y,
  input  logic [17:0]       origin_z,
  input  logic [3:0]        depth,
  output logic              config_write,
  output logic [1:0]        config_address,
  output logic [31:0]       config_value,

  input  logic              slot_available,
  input  logic [3:0]        alloc_slot,
  output logic              allocate,
  output logic              slot_is_read,
  output logic [7:0]        slot_tag,
  output logic [7:0]        slot_address,
  output logic [17:0]       slot_value,

  output logic              start_valid,
  input  logic              start_ready,
  output logic [3:0]        start_slot,
  output logic [3:0]        start_depth,
  output logic [15*18-1:0]  start_root,
  output logic [15*18-1:0]  start_radius,
  output logic [9*18-1:0]   start_rotation
);

  localparam int PRODUCTS = 54;
  localparam int RESULTS = 24;

  // schedule entry with multiplicand kind and index, rotation entry, first, last and result
  localparam logic [1:0] FROM_T = 2'd0;
  localparam logic [1:0] FROM_NEGATED_T = 2'd1;
  localparam logic [1:0] FROM_HALF = 2'd2;
  localparam int ENTRY = 15;

  function automatic logic [ENTRY-1:0] entry(input logic [1:0] kind, input logic [1:0] index,
                                             input logic [3:0] rotation, input logic first, input logic last,
                                             input logic [4:0] result);
    return {kind, index, rotation, first, last, result};
  endfunction

  // projections of box axes j and cross axes (i, j), then radii of world axes i and cross axes (i, j)
  function automatic logic [PRODUCTS*ENTRY-1:0] build_schedule();
    logic [PRODUCTS*ENTRY-1:0] table_bits;
    int n;
    table_bits = '0;
    n = 0;
    for (int j = 0; j < 3; j++) begin
      for (int m = 0; m < 3; m++) begin
        table_bits[n*ENTRY +: ENTRY] = entry(FROM_T, 2'(m), 4'(3*m + j), m == 0, m == 2, 5'(j));
        n++;
      end
    end
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        table_bits[n*ENTRY +: ENTRY] = entry(FROM_NEGATED_T, 2'((i+1) % 3), 4'(3*((i+2) % 3) + j), 1'b1, 1'b0, 5'(3 + 3*i + j));
        n++;
        table_bits[n*ENTRY +: ENTRY] = entry(FROM_T, 2'((i+2) % 3), 4'(3*((i+1) % 3) + j), 1'b0, 1'b1, 5'(3 + 3*i + j));
        n++;
      end
    end
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        table_bits[n*ENTRY +: ENTRY] = entry(FROM_HALF, 2'(j), 4'(3*i + j), j == 0, j == 2, 5'(12 + i));
        n++;
      end
    end
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        table_bits[n*ENTRY +: ENTRY] = entry(FROM_HALF, 2'((j+1) % 3), 4'(3*i + (j+2) % 3), 1'b1, 1'b0, 5'(15 + 3*i + j));
        n++;
        table_bits[n*ENTRY +: ENTRY] = entry(FROM_HALF, 2'((j+2) % 3), 4'(3*i + (j+1) % 3), 1'b0, 1'b1, 5'(15 + 3*i + j));
        n++;
      end
    end
    return table_bits;
  endfunction

  localparam logic [PRODUCTS*ENTRY-1:0] SCHEDULE = build_schedule();

  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_CAPTURE0,
    SETUP_DECODE,
    SETUP_READ1,
    SETUP_CAPTURE1,
    SETUP_PREPARE,
    SETUP_MULTIPLY,
    SETUP_OFFER
  } setup_state_t;

  localparam logic [1:0] PACKET_WRITE = 2'd1;
  localparam logic [1:0] PACKET_READ = 2'd2;

  setup_state_t     state_q;
  setup_state_t     state_next;

  logic             word0_clk;
  logic             rotation_clk;
  logic             offset_clk;
  logic             product_clk;
  logic [121:0]     word0_q;
  logic [161:0]     rotation_q;
  logic [1:0]       packet_kind;
  logic [3:0]       job_slot_q;
  logic [19:0]      t_q [3];
  logic [17:0]      center [3];
  logic [17:0]      half [3];
  logic [17:0]      origin [3];
  logic [17:0]      rotation [9];

  logic [5:0]       issue_q;
  logic             issuing;
  logic             fetch_valid_q;
  logic [ENTRY-1:0] fetch_q;
  logic [1:0]       fetch_kind;
  logic [1:0]       fetch_index;
  logic [3:0]       fetch_rotation;
  logic [17:0]      fetch_entry;
  logic             operand_valid_q;
  logic [19:0]      multiplicand_q;
  logic [17:0]      multiplier_q;
  logic             negate_q;
  logic [6:0]       operand_control_q;
  logic [3:0]       product_valid_q;
  logic [6:0]       product_control_q [4];
  logic [33:0]      total_sum;
  logic [33:0]      total_carry;
  // bits 15:0 of a sum only carry into bit 16
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0]      low_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             low_carry_q;
  logic             low_bit_q;
  logic [16:0]      high_sum_q;
  logic [16:0]      high_carry_q;
  logic [17:0]      result_bits;
  logic             result_last;
  logic [4:0]       result_index;
  logic             finished;
  logic [17:0]      result_value [RESULTS];

  assign packet_kind = word0_q[121:120];

  // state machine
  always_comb begin
    state_next = state_q;
    read_request = 1'b0;
    read_word = 1'b0;
    pop = 1'b0;
    config_write = 1'b0;
    allocate = 1'b0;
    case (state_q)
      SETUP_IDLE: begin
        read_request = queue_not_empty;
        if (read_grant)
          state_next = SETUP_CAPTURE0;
      end
      SETUP_CAPTURE0: begin
        state_next = SETUP_DECODE;
      end
      SETUP_DECODE: begin
        if (packet_kind == PACKET_WRITE) begin
          config_write = 1'b1;
          pop = 1'b1;
          state_next = SETUP_IDLE;
        end else if (slot_available) begin
          allocate = 1'b1;
          if (packet_kind == PACKET_READ) begin
            pop = 1'b1;
            state_next = SETUP_IDLE;
          end else begin
            state_next = SETUP_READ1;
          end
        end
      end
      SETUP_READ1: begin
        read_request = 1'b1;
        read_word = 1'b1;
        if (read_grant)
          state_next = SETUP_CAPTURE1;
      end
      SETUP_CAPTURE1: begin
        pop = 1'b1;
        state_next = SETUP_PREPARE;
      end
      SETUP_PREPARE: begin
        state_next = SETUP_MULTIPLY;
      end
      SETUP_MULTIPLY: begin
        if (finished)
          state_next = SETUP_OFFER;
      end
      SETUP_OFFER: begin
        if (start_ready)
          state_next = SETUP_IDLE;
      end
      default: begin
        state_next = SETUP_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      state_q <= SETUP_IDLE;
    else
      state_q <= state_next;
  end

  // configuration write and slot record for egress
  assign config_address = word0_q[113:112];
  assign config_value = word0_q[31:0];

  assign slot_is_read = packet_kind == PACKET_READ;
  assign slot_tag = slot_is_read ? word0_q[111:104] : word0_q[119:112];
  assign slot_address = word0_q[119:112];

  // a register read samples the configuration here, at its place in the stream
  always_comb begin
    case (word0_q[119:112])
      8'h00: slot_value = origin_x;
      8'h01: slot_value = origin_y;
      8'h02: slot_value = origin_z;
      8'h03: slot_value = {14'd0, depth};
      default: slot_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (allocate)
      job_slot_q <= alloc_slot;
  end

  // setup registers load rarely, so each group has its own clock gate and no load enable
  clock_gate u_word0_gate (
    .clk         (clk),
    .enable      (state_q == SETUP_CAPTURE0),
    .test_enable (scan_en),
    .gated_clk   (word0_clk)
  );

  clock_gate u_rotation_gate (
    .clk         (clk),
    .enable      (state_q == SETUP_CAPTURE1),
    .test_enable (scan_en),
    .gated_clk   (rotation_clk)
  );

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (state_q == SETUP_PREPARE),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (state_q == SETUP_MULTIPLY),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // queue words
  always_ff @(posedge word0_clk) begin
    word0_q <= read_data[121:0];
  end

  always_ff @(posedge rotation_clk) begin
    rotation_q <= read_data[161:0];
  end

  // reserved upper bits of both queue words
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] read_data_unused;
  assign read_data_unused = read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // operands of the job
  assign origin[0] = origin_x;
  assign origin[1] = origin_y;
  assign origin[2] = origin_z;

  for (genvar m = 0; m < 3; m++) begin : g_axis
    assign center[m] = word0_q[18*m +: 18];
    assign half[m] = word0_q[54 + 18*m +: 18];
  end

  for (genvar index = 0; index < 9; index++) begin : g_rotation
    assign rotation[index] = rotation_q[18*index +: 18];
  end

  // t = center - origin - 65536, exact on 20 bits
  always_ff @(posedge offset_clk) begin
    for (int m = 0; m < 3; m++)
      t_q[m] <= {{2{center[m][17]}}, center[m]} - {{2{origin[m][17]}}, origin[m]} - 20'd65536;
  end

  // product issue
  assign issuing = state_q == SETUP_MULTIPLY && issue_q != 6'(PRODUCTS);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_q <= '0;
      fetch_valid_q <= 1'b0;
      operand_valid_q <= 1'b0;
      product_valid_q <= '0;
    end else begin
      if (state_q == SETUP_PREPARE)
        issue_q <= '0;
      else if (issuing)
        issue_q <= issue_q + 6'd1;
      fetch_valid_q <= issuing;
      operand_valid_q <= fetch_valid_q;
      product_valid_q <= {product_valid_q[2:0], operand_valid_q};
    end
  end

  // the product pipeline has no enables, since the products of one sum follow back to back
  always_ff @(posedge product_clk) begin
    fetch_q <= SCHEDULE[ENTRY*issue_q +: ENTRY];
  end

  // operands, where -t and |R| * half = (-half) * R for a negative entry come from negation
  assign fetch_kind = fetch_q[14:13];
  assign fetch_index = fetch_q[12:11];
  assign fetch_rotation = fetch_q[10:7];
  assign fetch_entry = rotation[fetch_rotation];

  always_ff @(posedge product_clk) begin
    multiplier_q <= fetch_entry;
    operand_control_q <= fetch_q[6:0];
    if (fetch_kind == FROM_HALF) begin
      multiplicand_q <= {2'b00, half[fetch_index]};
      negate_q <= fetch_entry[17];
    end else begin
      multiplicand_q <= t_q[fetch_index];
      negate_q <= fetch_kind == FROM_NEGATED_T;
    end
  end

  setup_multiplier u_multiplier (
    .clk          (product_clk),
    .multiplicand (multiplicand_q),
    .multiplier   (multiplier_q),
    .negate       (negate_q),
    .accumulate   (!operand_control_q[6]),
    .total_sum    (total_sum),
    .total_carry  (total_carry)
  );

  always_ff @(posedge product_clk) begin
    product_control_q[0] <= operand_control_q;
    product_control_q[1] <= product_control_q[0];
    product_control_q[2] <= product_control_q[1];
    product_control_q[3] <= product_control_q[2];
  end

  // carry-propagate add of a finished sum in two halves, keeping bits 33:16
  assign low_sum = {1'b0, total_sum[16:0]} + {1'b0, total_carry[16:0]};

  always_ff @(posedge product_clk) begin
    low_carry_q <= low_sum[17];
    low_bit_q <= low_sum[16];
    high_sum_q <= total_sum[33:17];
    high_carry_q <= total_carry[33:17];
  end

  assign result_bits = {high_sum_q + high_carry_q + 17'(low_carry_q), low_bit_q};
  assign result_last = product_control_q[3][5];
  assign result_index = product_control_q[3][4:0];
  assign finished = product_valid_q[3] && result_last && result_index == 5'(RESULTS - 1);

  // each result register loads once a job, through its own clock gate
  for (genvar result = 0; result < RESULTS; result++) begin : g_result
    logic result_clk;
    logic [17:0] value_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (product_valid_q[3] && result_last && result_index == 5'(result)),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      value_q <= result_bits;
    end

    assign result_value[result] = value_q;
  end

  // start of traversal
  assign start_valid = state_q == SETUP_OFFER;
  assign start_slot = job_slot_q;
  assign start_depth = depth;
  assign start_rotation = rotation_q;

  for (genvar k = 0; k < 3; k++) begin : g_world
    assign start_root[18*k +: 18] = t_q[k][17:0];
    assign start_radius[18*k +: 18] = result_value[12 + k];
  end

  for (genvar k = 3; k < 6; k++) begin : g_box
    assign start_root[18*k +: 18] = result_value[k - 3];
    assign start_radius[18*k +: 18] = half[k - 3];
  end

  for (genvar k = 6; k < 15; k++) begin : g_cross
    assign start_root[18*k +: 18] = result_value[k - 3];
    assign start_radius[18*k +: 18] = result_value[k + 9];
  end

endmodule
