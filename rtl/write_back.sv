module write_back (
  input  logic        valid,
  input  logic        record,
  input  logic [3:0]  slot,
  input  logic [23:0] key,
  input  logic [7:0]  survivor,
  output logic [7:0]  mask,
  output logic        record_valid,
  output logic [3:0]  record_slot,
  output logic [31:0] record_data
);

  assign mask = survivor;
  assign record_valid = valid && record && (survivor != 8'd0);
  assign record_slot = slot;
  assign record_data = {key, survivor};

endmodule
