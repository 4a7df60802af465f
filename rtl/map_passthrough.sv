module map_passthrough (
  input  logic         clk,
  input  logic         reset,
  input  logic [271:0] map_in,
  output logic [271:0] map_out
);

  logic [271:0] stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage <= '0;
      map_out <= '0;
    end else begin
      stage <= map_in;
      map_out <= stage;
    end
  end

endmodule
