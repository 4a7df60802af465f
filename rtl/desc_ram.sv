module desc_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_request,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_request,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data
);

  logic [5:0] address;

  assign address = write_request ? write_address : read_address;

  // scan shift scrambles the requests, so the port is held off while the enable is high
  logic write_enable;
  logic read_enable;

  assign write_enable = write_request && !scan_en;
  assign read_enable = read_request && !scan_en;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (write_enable || read_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // the arbiter in front never grants both requests of the single port
  always_ff @(posedge clk) begin
    assert ((write_request && read_request) !== 1'b1);
  end

endmodule
