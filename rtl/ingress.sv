module ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  input  logic         queue_full_next,
  input  logic         queue_nearly_full_next,
  output logic         write_valid,
  output logic         write_word,
  output logic [255:0] write_data,
  output logic         commit,

  output logic [1:0]   drop_increment
);

  localparam logic [2:0] KIND_JOB = 3'd0;
  localparam logic [2:0] KIND_WRITE = 3'd1;
  localparam logic [2:0] KIND_READ = 3'd2;

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_BEAT1,
    FRAME_BEAT2
  } frame_t;

  logic         ready_q;
  logic         accept;
  logic         might_commit;
  logic         beat_valid_q;
  logic         beat_start_q;
  logic [1:0]   beat_index_q;
  logic [2:0]   beat_kind_q;
  logic [119:0] beat_payload_q;
  logic [107:0] rotation_q;
  logic         beat_clk;
  logic         rotation_clk;
  frame_t       frame_q;
  frame_t       frame_next;
  logic         hold_rotation;
  logic         write_accepted;
  logic [7:0]   write_address;
  logic [31:0]  write_value;

  // header bits 121:120 are reserved and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] reserved_bits;
  assign reserved_bits = in_data[121:120];
  /* verilator lint_on UNUSEDSIGNAL */

  // flow control
  assign in_ready = ready_q && !reset;
  assign accept = in_valid && in_ready;

  // a beat that may complete a packet reserves the last free entry
  assign might_commit = in_data[127] ? (in_data[124:122] == KIND_WRITE || in_data[124:122] == KIND_READ)
                                     : (in_data[126:125] == 2'd2);

  always_ff @(posedge clk) begin
    if (reset)
      ready_q <= 1'b1;
    else if (accept && might_commit)
      ready_q <= !queue_nearly_full_next;
    else
      ready_q <= !queue_full_next;
  end

  // beat register
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_start_q <= in_data[127];
    beat_index_q <= in_data[126:125];
    beat_kind_q <= in_data[124:122];
    beat_payload_q <= in_data[119:0];
  end

  always_ff @(posedge clk) begin
    if (reset)
      beat_valid_q <= 1'b0;
    else
      beat_valid_q <= accept;
  end

  // configuration write check
  assign write_address = beat_payload_q[119:112];
  assign write_value = beat_payload_q[31:0];
  assign write_accepted = write_address < 8'h03
                       || (write_address == 8'h03 && write_value >= 32'd1 && write_value <= 32'd9);

  // framing
  always_comb begin
    frame_next = frame_q;
    write_valid = 1'b0;
    write_word = 1'b0;
    commit = 1'b0;
    hold_rotation = 1'b0;
    drop_increment = 2'd0;

    if (beat_valid_q) begin
      if (beat_start_q) begin
        frame_next = FRAME_IDLE;
        if (frame_q != FRAME_IDLE)
          drop_increment = 2'd1;

        if (beat_index_q != 2'd0 || beat_kind_q > KIND_READ) begin
          drop_increment = drop_increment + 2'd1;
        end else if (beat_kind_q == KIND_JOB) begin
          write_valid = 1'b1;
          frame_next = FRAME_BEAT1;
        end else if (beat_kind_q == KIND_WRITE && !write_accepted) begin
          drop_increment = drop_increment + 2'd1;
        end else begin
          write_valid = 1'b1;
          commit = 1'b1;
        end
      end else if (frame_q == FRAME_BEAT1) begin
        if (beat_index_q == 2'd1 && beat_kind_q == KIND_JOB) begin
          hold_rotation = 1'b1;
          frame_next = FRAME_BEAT2;
        end else begin
          drop_increment = 2'd1;
          frame_next = FRAME_IDLE;
        end
      end else if (frame_q == FRAME_BEAT2) begin
        frame_next = FRAME_IDLE;
        if (beat_index_q == 2'd2 && beat_kind_q == KIND_JOB) begin
          write_valid = 1'b1;
          write_word = 1'b1;
          commit = 1'b1;
        end else begin
          drop_increment = 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      frame_q <= FRAME_IDLE;
    else
      frame_q <= frame_next;
  end

  // rotation rows of beat 1 wait here for beat 2
  clock_gate u_rotation_gate (
    .clk         (clk),
    .enable      (hold_rotation),
    .test_enable (scan_en),
    .gated_clk   (rotation_clk)
  );

  always_ff @(posedge rotation_clk) begin
    rotation_q <= beat_payload_q[107:0];
  end

  // word 0 holds beat 0 and the kind, word 1 the rotation
  always_comb begin
    write_data = '0;
    if (write_word) begin
      write_data[107:0] = rotation_q;
      write_data[161:108] = beat_payload_q[53:0];
    end else begin
      write_data[119:0] = beat_payload_q;
      write_data[121:120] = beat_kind_q[1:0];
    end
  end

endmodule
