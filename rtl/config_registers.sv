module config_registers #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        write_valid,
  input  logic [1:0]  write_address,
  input  logic [31:0] write_value,
  output logic [17:0] origin_x,
  output logic [17:0] origin_y,
  output logic [17:0] origin_z,
  output logic [3:0]  depth,

  input  logic [1:0]  drop_increment,
  input  logic        job_sent,
  input  logic        record_sent,
  input  logic        expansion_issued,
  input  logic [2:0]  status_index,
  output logic [31:0] status_value
);

  localparam logic [3:0] DEPTH_RESET = 4'd9;

  logic [31:0] job_count_q;
  logic [31:0] record_count_q;
  logic [31:0] drop_count_q;
  logic [31:0] expansion_count_q;
  logic        job_sent_q;
  logic        record_sent_q;
  logic [1:0]  drop_increment_q;
  logic        expansion_issued_q;
  logic [31:0] job_count_next;
  logic [31:0] record_count_next;
  logic [31:0] drop_count_next;
  logic [31:0] expansion_count_next;

  // configuration, already checked by ingress
  always_ff @(posedge clk) begin
    if (reset) begin
      origin_x <= '0;
      origin_y <= '0;
      origin_z <= '0;
      depth <= DEPTH_RESET;
    end else if (write_valid) begin
      case (write_address)
        2'd0: origin_x <= write_value[17:0];
        2'd1: origin_y <= write_value[17:0];
        2'd2: origin_z <= write_value[17:0];
        default: depth <= write_value[3:0];
      endcase
    end
  end

  // value bits above the register width are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] write_value_unused;
  assign write_value_unused = write_value[31:18];
  /* verilator lint_on UNUSEDSIGNAL */

  // events are counted one cycle late, which keeps out_ready and the decoders off the adders
  always_ff @(posedge clk) begin
    if (reset) begin
      job_sent_q <= 1'b0;
      record_sent_q <= 1'b0;
      drop_increment_q <= 2'd0;
      expansion_issued_q <= 1'b0;
    end else begin
      job_sent_q <= job_sent;
      record_sent_q <= record_sent;
      drop_increment_q <= drop_increment;
      expansion_issued_q <= expansion_issued;
    end
  end

  // status counters
  assign job_count_next = job_count_q + 32'(job_sent_q);
  assign record_count_next = record_count_q + 32'(record_sent_q);
  assign drop_count_next = drop_count_q + 32'(drop_increment_q);
  assign expansion_count_next = expansion_count_q + 32'(expansion_issued_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      job_count_q <= '0;
      record_count_q <= '0;
      drop_count_q <= '0;
      expansion_count_q <= '0;
    end else begin
      job_count_q <= job_count_next;
      record_count_q <= record_count_next;
      drop_count_q <= drop_count_next;
      expansion_count_q <= expansion_count_next;
    end
  end

  // egress samples the value that a counter has after this edge, and only in a cycle
  // without an output transfer, so the late count of transfers is already complete
  always_comb begin
    case (status_index)
      3'd0: status_value = job_count_next;
      3'd1: status_value = record_count_next;
      3'd2: status_value = drop_count_next;
      3'd3: status_value = expansion_count_next;
      3'd4: status_value = 32'(LANES);
      default: status_value = '0;
    endcase
  end

endmodule
