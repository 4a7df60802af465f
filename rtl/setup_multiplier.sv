module setup_multiplier (
  input  logic        clk,
  input  logic [19:0] multiplicand,
  input  logic [17:0] multiplier,
  input  logic        negate,
  input  logic        accumulate,
  output logic [33:0] total_sum,
  output logic [33:0] total_carry
);

  // sums are only needed modulo 2^34, so every row is cut to 34 bits
  localparam int WIDTH = 34;
  localparam int DIGITS = 9;

  logic [WIDTH-1:0] extended;
  logic [DIGITS:0][WIDTH-1:0] rows;
  logic [6:0][WIDTH-1:0] level1;
  logic [4:0][WIDTH-1:0] level2;
  logic [4:0][WIDTH-1:0] stage1_q;
  logic [3:0][WIDTH-1:0] level3;
  logic [2:0][WIDTH-1:0] level4;
  logic [1:0][WIDTH-1:0] level5;
  logic [1:0][WIDTH-1:0] stage2_q;
  logic accumulate_stage1_q;
  logic accumulate_stage2_q;
  logic [WIDTH-1:0] previous_sum;
  logic [WIDTH-1:0] previous_carry;
  logic [WIDTH-1:0] level6_sum;
  logic [WIDTH-1:0] level6_carry;

  function automatic logic [WIDTH-1:0] carry_of(input logic [WIDTH-1:0] a,
                                                input logic [WIDTH-1:0] b,
                                                input logic [WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  assign extended = {{(WIDTH-20){multiplicand[19]}}, multiplicand};

  // radix-4 booth rows and a last row with the +1 of every negated row. The negate
  // input flips the sign of every digit, which negates the product.
  always_comb begin
    rows[DIGITS] = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [2:0] triplet;
      logic negative;
      logic [WIDTH-1:0] magnitude;
      if (digit == 0)
        triplet = {multiplier[1:0], 1'b0};
      else
        triplet = multiplier[2*digit+1 -: 3];
      case (triplet)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = extended;
        3'b011, 3'b100: magnitude = {extended[WIDTH-2:0], 1'b0};
        default: magnitude = '0;
      endcase
      negative = triplet[2] ^ negate;
      if (negative)
        magnitude = ~magnitude;
      rows[digit] = magnitude << (2 * digit);
      rows[DIGITS][2*digit] = negative;
    end
  end

  // stage 1: ten rows to five
  always_comb begin
    for (int group = 0; group < 3; group++) begin
      level1[2*group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
      level1[2*group+1] = carry_of(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    level1[6] = rows[9];
    for (int group = 0; group < 2; group++) begin
      level2[2*group] = level1[3*group] ^ level1[3*group+1] ^ level1[3*group+2];
      level2[2*group+1] = carry_of(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end
    level2[4] = level1[6];
  end

  always_ff @(posedge clk) begin
    stage1_q <= level2;
    accumulate_stage1_q <= accumulate;
  end

  // stage 2: five rows to two
  always_comb begin
    level3[0] = stage1_q[0] ^ stage1_q[1] ^ stage1_q[2];
    level3[1] = carry_of(stage1_q[0], stage1_q[1], stage1_q[2]);
    level3[2] = stage1_q[3];
    level3[3] = stage1_q[4];
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = carry_of(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = carry_of(level4[0], level4[1], level4[2]);
  end

  always_ff @(posedge clk) begin
    stage2_q <= level5;
    accumulate_stage2_q <= accumulate_stage1_q;
  end

  // stage 3, the running total in carry-save form
  assign previous_sum = accumulate_stage2_q ? total_sum : '0;
  assign previous_carry = accumulate_stage2_q ? total_carry : '0;
  assign level6_sum = stage2_q[0] ^ stage2_q[1] ^ previous_sum;
  assign level6_carry = carry_of(stage2_q[0], stage2_q[1], previous_sum);

  always_ff @(posedge clk) begin
    total_sum <= level6_sum ^ level6_carry ^ previous_carry;
    total_carry <= carry_of(level6_sum, level6_carry, previous_carry);
  end

endmodule
