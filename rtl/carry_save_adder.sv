module carry_save_adder #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  assign sum = first ^ second ^ third;

  // carries out of the top bit are dropped: every sum is taken modulo 2^WIDTH
  assign carry[0] = 1'b0;
  assign carry[WIDTH-1:1] = (first[WIDTH-2:0] & second[WIDTH-2:0])
                          | (first[WIDTH-2:0] & third[WIDTH-2:0])
                          | (second[WIDTH-2:0] & third[WIDTH-2:0]);

endmodule
