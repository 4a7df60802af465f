module job_ram (
  input  logic         clk,
  input  logic         write_request,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_request,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data
);

  logic [5:0] address;

  assign address = write_request ? write_address : read_address;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (write_request || read_request),
    .we_in   (write_request),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // single port: the setup bubble keeps the loop off the port
  always_ff @(posedge clk) begin
    assert ((write_request && read_request) !== 1'b1);
  end

endmodule
