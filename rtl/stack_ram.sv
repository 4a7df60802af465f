module stack_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_request,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_request,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // scan shift scrambles the requests, so the ports are held off while the enable is high
  logic write_enable;
  logic read_enable;

  assign write_enable = write_request && !scan_en;
  assign read_enable = read_request && !scan_en;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
