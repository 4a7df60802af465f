module frame_stack (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_request,
  input  logic [6:0]   write_address,
  input  logic [293:0] write_frame,
  input  logic         read_request,
  input  logic [6:0]   read_address,
  output logic [293:0] read_frame
);

  localparam int Banks = 5;

  logic [Banks*64-1:0] write_full;
  logic [Banks*64-1:0] write_mask;

  // bits above the frame are masked off on write and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [Banks*64-1:0] read_full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_full = {26'd0, write_frame};
  assign write_mask = {26'd0, {294{1'b1}}};

  for (genvar i = 0; i < Banks; i++) begin : g_bank
    stack_ram u_ram (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_request (write_request),
      .write_address (write_address),
      .write_data    (write_full[64*i +: 64]),
      .write_mask    (write_mask[64*i +: 64]),
      .read_request  (read_request),
      .read_address  (read_address),
      .read_data     (read_full[64*i +: 64])
    );
  end

  assign read_frame = read_full[293:0];

endmodule
