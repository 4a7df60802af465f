module job_table (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_request,
  input  logic [3:0]   write_slot,
  input  logic [431:0] write_word,
  input  logic         read_request,
  input  logic [3:0]   read_slot,
  output logic [431:0] read_word
);

  logic [511:0] write_full;

  // the spare bits above the radii are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [511:0] read_full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_full = {80'd0, write_word};

  job_ram u_ram_lo (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_request (write_request),
    .write_address ({2'd0, write_slot}),
    .write_data    (write_full[255:0]),
    .read_request  (read_request),
    .read_address  ({2'd0, read_slot}),
    .read_data     (read_full[255:0])
  );

  job_ram u_ram_hi (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_request (write_request),
    .write_address ({2'd0, write_slot}),
    .write_data    (write_full[511:256]),
    .read_request  (read_request),
    .read_address  ({2'd0, read_slot}),
    .read_data     (read_full[511:256])
  );

  assign read_word = read_full[431:0];

endmodule
