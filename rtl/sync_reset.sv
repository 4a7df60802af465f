module sync_reset (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic reset_meta;

  always_ff @(posedge clk) begin
    reset_meta <= !reset_n_async;
    reset <= reset_meta;
  end

endmodule
