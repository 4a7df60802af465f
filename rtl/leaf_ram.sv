module leaf_ram (
  input  logic        clk,
  input  logic        write_request,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [7:0] address;

  assign address = write_request ? write_address : read_address;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (write_request || read_request),
    .we_in   (write_request),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // the arbiter in front never grants both requests of the single port
  always_ff @(posedge clk) begin
    assert ((write_request && read_request) !== 1'b1);
  end

endmodule
