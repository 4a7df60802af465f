module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // a write leaves the read port undefined, so data is only good after a read
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      assert (!$isunknown(we_in) && !$isunknown(addr_in))
        else $error("fakeram7_64x256: unknown we_in or addr_in with ce_in high");
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
