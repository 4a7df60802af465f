module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [256];

  // a write leaves the read port undefined, so data is only good after a read
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      assert (!$isunknown(we_in) && !$isunknown(addr_in))
        else $error("fakeram7_256x32: unknown we_in or addr_in with ce_in high");
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
