module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      assert (!$isunknown(waddr_in) && !$isunknown(wmask_in))
        else $error("fakeregfile_128x64: unknown waddr_in or wmask_in with wen_in high");
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read and write of one address in a cycle is a collision, not a bypass
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      assert (!$isunknown(raddr_in))
        else $error("fakeregfile_128x64: unknown raddr_in with ren_in high");
      assert (!(wen_in === 1'b1 && raddr_in == waddr_in))
        else $error("fakeregfile_128x64: read and write of address %0d in one cycle", raddr_in);
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
