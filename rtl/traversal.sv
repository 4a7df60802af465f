module traversal #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              reset,
  // no clock gate in this unit: its wide registers load nearly every cycle
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              start_valid,
  output logic              start_ready,
  input  logic [3:0]        start_slot,
  input  logic [3:0]        start_depth,
  input  logic [15*18-1:0]  start_root,
  input  logic [15*18-1:0]  start_radius,
  input  logic [9*18-1:0]   start_rotation,
  output logic              record_valid,
  output logic [3:0]        record_slot,
  output logic [31:0]       record_data,
  output logic              done_valid,
  output logic [3:0]        done_slot,
  input  logic [12*6-1:0]   partition_count,
  input  logic [11:0]       oldest_upper,
  output logic              expansion_issued
);

  // four or eight lanes, and any other count fails elaboration on a missing module
  if (LANES != 4 && LANES != 8) begin : g_lanes_unsupported
    traversal_lanes_must_be_4_or_8 u_unsupported ();
  end

  localparam logic [1:0] KindFrame = 2'd1;

  // stage numbers after issue
  localparam int Read = 1;
  localparam int Descend = 2;
  localparam int Carry = 3;
  localparam int Add = 4;
  localparam int WriteBack = 6;

  logic       issue_valid;
  logic [3:0] issue_slot;
  logic [1:0] issue_kind;
  logic [2:0] issue_level;
  logic [1:0] issue_steps;
  logic [2:0] issue_first_octant;
  logic [2:0] issue_second_octant;
  logic [3:0] issue_lane_level;
  logic       issue_record;
  logic       bubble;
  logic       issue_enable;

  logic       stage_valid [1:6];
  logic [3:0] stage_slot [1:6];
  logic [1:0] stage_kind [1:6];
  logic [2:0] stage_level [1:6];
  logic [1:0] stage_steps [1:6];
  logic [2:0] stage_first_octant [1:6];
  logic [2:0] stage_second_octant [1:6];
  logic [3:0] stage_lane_level [1:6];
  logic       stage_record [1:6];
  logic [23:0] stage_key [Carry:6];

  logic        push_valid;
  logic [6:0]  push_address;
  logic [23:0] frame_prefix;
  logic [23:0] descend_key;
  logic [293:0] stack_read_frame;
  logic [293:0] stack_write_frame;
  logic [431:0] job_word;
  logic [299:0] carry_sum;
  logic [299:0] carry_carry;
  logic [619:0] carry_step;
  logic [29:0]  carry_wrap;
  logic [LANES/4-1:0][299:0] node_projection;
  logic [619:0] lane_step;
  logic [161:0] lane_entry;
  logic [299:0] bound;
  logic [7:0]   survivor;
  logic [7:0]   finish_mask;

  // local copy of the reset for the issue and setup handshakes
  // The synchronized reset has a fanout of thousands and would otherwise start the issue pick's path.
  // The copy runs a cycle late: an issue or a setup start in the first cycle of a reset is cleared
  // at the next edge with everything else, and setup waits one more cycle after the reset ends.
  (* keep *) logic handshake_reset;

  always_ff @(posedge clk) begin
    handshake_reset <= reset;
  end

  // setup bubble
  // the root frame takes the stack write port, so the bubble waits out a frame push
  // the push flag is registered a stage ahead, so that it can select the stack's write word directly
  always_ff @(posedge clk) begin
    if (reset)
      push_valid <= 1'b0;
    else
      push_valid <= stage_valid[Carry] && stage_kind[Carry] == KindFrame;
  end

  assign push_address = {stage_slot[Add], stage_level[Add] + 3'd1};
  assign start_ready = !handshake_reset && !push_valid;
  assign bubble = start_valid && start_ready;

  // four lanes take two cycles for an expansion, so an issue never follows another
  if (LANES == 4) begin : g_issue_alternate
    assign issue_enable = !handshake_reset && !bubble && !stage_valid[Read];
  end else begin : g_issue_every
    assign issue_enable = !handshake_reset && !bubble;
  end

  // a setup kept waiting by a push stops further frame issues from the next cycle, so the stack port frees
  // within five cycles

  // issue
  scheduler u_scheduler (
    .clk                 (clk),
    .reset               (reset),
    .start_valid         (bubble),
    .start_slot          (start_slot),
    .start_depth         (start_depth),
    .issue_enable        (issue_enable),
    .hold_frames_next    (start_valid && !start_ready),
    .issue_valid         (issue_valid),
    .issue_slot          (issue_slot),
    .issue_kind          (issue_kind),
    .issue_level         (issue_level),
    .issue_steps         (issue_steps),
    .issue_first_octant  (issue_first_octant),
    .issue_second_octant (issue_second_octant),
    .issue_lane_level    (issue_lane_level),
    .issue_record        (issue_record),
    .finish_next_valid   (stage_valid[WriteBack-1]),
    .finish_next_slot    (stage_slot[WriteBack-1]),
    .finish_next_kind    (stage_kind[WriteBack-1]),
    .finish_next_octant  (stage_first_octant[WriteBack-1]),
    .finish_next_record  (stage_record[WriteBack-1]),
    .finish_mask         (finish_mask),
    .partition_count     (partition_count),
    .oldest_upper        (oldest_upper),
    .done_valid          (done_valid),
    .done_slot           (done_slot)
  );

  // control pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 1; i <= 6; i++)
        stage_valid[i] <= 1'b0;
    end else begin
      stage_valid[1] <= issue_valid;
      for (int i = 2; i <= 6; i++)
        stage_valid[i] <= stage_valid[i-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_slot[1] <= issue_slot;
    stage_kind[1] <= issue_kind;
    stage_level[1] <= issue_level;
    stage_steps[1] <= issue_steps;
    stage_first_octant[1] <= issue_first_octant;
    stage_second_octant[1] <= issue_second_octant;
    stage_lane_level[1] <= issue_lane_level;
    stage_record[1] <= issue_record;
    for (int i = 2; i <= 6; i++) begin
      stage_slot[i] <= stage_slot[i-1];
      stage_kind[i] <= stage_kind[i-1];
      stage_level[i] <= stage_level[i-1];
      stage_steps[i] <= stage_steps[i-1];
      stage_first_octant[i] <= stage_first_octant[i-1];
      stage_second_octant[i] <= stage_second_octant[i-1];
      stage_lane_level[i] <= stage_lane_level[i-1];
      stage_record[i] <= stage_record[i-1];
    end
    stage_key[Carry] <= descend_key;
    for (int i = Carry + 1; i <= 6; i++)
      stage_key[i] <= stage_key[i-1];
  end

  assign expansion_issued = stage_valid[Read];

  // node key: the frame's key followed by the octants of the descend steps
  always_comb begin
    case (stage_steps[Descend])
      2'd0:    descend_key = frame_prefix;
      2'd1:    descend_key = {frame_prefix[20:0], stage_first_octant[Descend]};
      default: descend_key = {frame_prefix[17:0], stage_first_octant[Descend], stage_second_octant[Descend]};
    endcase
  end

  // memories
  job_table u_job_table (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_request (bubble),
    .write_slot    (start_slot),
    .write_word    ({start_radius, start_rotation}),
    .read_request  (issue_valid),
    .read_slot     (issue_slot),
    .read_word     (job_word)
  );

  logic [269:0] push_projection;

  for (genvar k = 0; k < 15; k++) begin : g_push
    assign push_projection[18*k +: 18] = node_projection[0][20*k +: 18];
  end

  assign stack_write_frame = push_valid ? {stage_key[Add], push_projection} : {24'd0, start_root};

  frame_stack u_frame_stack (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_request (bubble || push_valid),
    .write_address (push_valid ? push_address : {start_slot, 3'd0}),
    .write_frame   (stack_write_frame),
    .read_request  (issue_valid),
    .read_address  ({issue_slot, issue_level}),
    .read_frame    (stack_read_frame)
  );

  // loop datapath
  loop_datapath #(
    .GROUPS (LANES / 4)
  ) u_loop (
    .clk              (clk),
    .frame            (stack_read_frame),
    .job_word         (job_word),
    .read_level       (stage_level[Read]),
    .read_steps       (stage_steps[Read]),
    .read_lane_level  (stage_lane_level[Read]),
    .descend_level    (stage_level[Descend]),
    .descend_steps    (stage_steps[Descend]),
    .first_octant     (stage_first_octant[Descend]),
    .second_octant    (stage_second_octant[Descend]),
    .descend_lane_level (stage_lane_level[Descend]),
    .carry_valid      (stage_valid[Carry]),
    .carry_lane_level (stage_lane_level[Carry]),
    .carry_frame_node (stage_kind[Carry] == KindFrame),
    .frame_prefix     (frame_prefix),
    .carry_sum        (carry_sum),
    .carry_carry      (carry_carry),
    .carry_step       (carry_step),
    .carry_wrap       (carry_wrap),
    .node_projection  (node_projection),
    .lane_step        (lane_step),
    .lane_entry       (lane_entry),
    .bound            (bound)
  );

  lane_array #(
    .LANES (LANES)
  ) u_lanes (
    .clk             (clk),
    .carry_valid     (stage_valid[Carry]),
    .carry_sum       (carry_sum),
    .carry_carry     (carry_carry),
    .carry_step      (carry_step),
    .carry_wrap      (carry_wrap),
    .node_projection (node_projection),
    .lane_step       (lane_step),
    .lane_entry      (lane_entry),
    .bound           (bound),
    .survivor        (survivor)
  );

  write_back u_write_back (
    .valid        (stage_valid[WriteBack]),
    .record       (stage_record[WriteBack]),
    .slot         (stage_slot[WriteBack]),
    .key          (stage_key[WriteBack]),
    .survivor     (survivor),
    .mask         (finish_mask),
    .record_valid (record_valid),
    .record_slot  (record_slot),
    .record_data  (record_data)
  );

endmodule
