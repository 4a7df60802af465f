module slot_ring (
  input  logic       clk,
  input  logic       reset,

  input  logic       allocate,
  output logic       available,
  output logic [3:0] alloc_slot,

  input  logic       advance,
  output logic       egress_valid,
  output logic [3:0] egress_slot,
  output logic [11:0] egress_onehot,
  output logic [11:0] egress_upper,
  output logic [7:0] egress_base,

  input  logic       release_slot
);

  localparam int SLOTS = 12;

  logic [3:0] busy_q;
  logic [3:0] waiting_q;

  function automatic logic [3:0] next_slot(input logic [3:0] slot);
    return slot == 4'(SLOTS - 1) ? 4'd0 : slot + 4'd1;
  endfunction

  // slots are taken by setup, passed by egress and freed after their last beat
  // the egress slot is also kept decoded (one-hot, slots from it upward, its partition base), so that the
  // issue pick and the leaf queue do not decode it in the cycle that uses it
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_slot <= '0;
      egress_slot <= '0;
      egress_onehot <= 12'd1;
      egress_upper <= '1;
      egress_base <= '0;
      busy_q <= '0;
      waiting_q <= '0;
    end else begin
      if (allocate)
        alloc_slot <= next_slot(alloc_slot);
      if (advance) begin
        egress_slot <= next_slot(egress_slot);
        egress_onehot <= {egress_onehot[10:0], egress_onehot[11]};
        egress_upper <= egress_onehot[11] ? '1 : {egress_upper[10:0], 1'b0};
        egress_base <= egress_onehot[11] ? 8'd0 : egress_base + 8'd20;
      end
      if (allocate && !release_slot)
        busy_q <= busy_q + 4'd1;
      else if (release_slot && !allocate)
        busy_q <= busy_q - 4'd1;
      if (allocate && !advance)
        waiting_q <= waiting_q + 4'd1;
      else if (advance && !allocate)
        waiting_q <= waiting_q - 4'd1;
    end
  end

  assign available = busy_q != 4'(SLOTS);
  assign egress_valid = waiting_q != 4'd0;

endmodule
