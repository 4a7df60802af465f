module egress (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,

  input  logic        slot_write,
  input  logic [3:0]  slot_write_index,
  input  logic        slot_is_read,
  input  logic [7:0]  slot_tag,
  input  logic [7:0]  slot_address,
  input  logic [17:0] slot_value,

  input  logic        current_valid,
  input  logic [3:0]  current_slot,
  output logic        advance,
  output logic        release_slot,

  input  logic        done_valid,
  input  logic [3:0]  done_slot,

  input  logic        head_valid,
  input  logic [31:0] head_data,
  output logic        head_pop,
  input  logic        current_empty,

  output logic        job_sent,
  output logic        record_sent,
  output logic [2:0]  status_index,
  input  logic [31:0] status_value
);

  localparam int SLOTS = 12;
  localparam logic [1:0] BEAT_RECORD = 2'd0;
  localparam logic [1:0] BEAT_END = 2'd1;
  localparam logic [1:0] BEAT_REGISTER = 2'd2;

  // output entry with the beat, its last flag and the status counter to fill in
  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic        status;
    logic [2:0]  status_index;
  } entry_t;

  logic             is_read [SLOTS];
  logic [7:0]       tag [SLOTS];
  logic [7:0]       address [SLOTS];
  logic [17:0]      value [SLOTS];
  logic [SLOTS-1:0] done_q;

  logic             current_is_read;
  logic [7:0]       current_tag;
  logic [7:0]       current_address;
  logic [17:0]      current_value;
  logic             current_done;
  logic [24:0]      record_count_q;
  logic             popped_q;
  logic [24:0]      record_count;
  logic             any_record_q;

  logic             stale_q;
  logic             room;
  logic             push;
  entry_t           push_entry;
  entry_t           skid_q;
  logic             skid_valid_q;
  logic             head_valid_q;
  logic             head_last_q;
  logic             transfer;
  logic             head_open;
  logic             source_valid;
  logic             load;
  entry_t           load_entry;
  logic [63:0]      load_data;

  // per-slot response information, written by setup when the slot is taken
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_info
    logic info_clk;
    logic is_read_stored;
    logic [7:0] tag_stored;
    logic [7:0] address_stored;
    logic [17:0] value_stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write && slot_write_index == 4'(slot)),
      .test_enable (scan_en),
      .gated_clk   (info_clk)
    );

    always_ff @(posedge info_clk) begin
      is_read_stored <= slot_is_read;
      tag_stored <= slot_tag;
      address_stored <= slot_address;
      value_stored <= slot_value;
    end

    assign is_read[slot] = is_read_stored;
    assign tag[slot] = tag_stored;
    assign address[slot] = address_stored;
    assign value[slot] = value_stored;
  end

  // traversal finished flags
  always_ff @(posedge clk) begin
    if (reset) begin
      done_q <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (done_valid && done_slot == 4'(slot))
          done_q[slot] <= 1'b1;
        else if (advance && current_slot == 4'(slot))
          done_q[slot] <= 1'b0;
      end
    end
  end

  // the current slot's information is registered; it is stale for one cycle after the
  // slot moves on or is written, and formatting waits for that cycle
  always_ff @(posedge clk) begin
    current_is_read <= is_read[current_slot];
    current_tag <= tag[current_slot];
    current_address <= address[current_slot];
    current_value <= value[current_slot];
  end

  always_ff @(posedge clk) begin
    if (reset)
      stale_q <= 1'b1;
    else
      stale_q <= advance || (slot_write && slot_write_index == current_slot);
  end
  assign current_done = done_q[current_slot];

  // response formatting
  assign room = !skid_valid_q && !stale_q;

  always_comb begin
    push = 1'b0;
    advance = 1'b0;
    head_pop = 1'b0;
    push_entry = '0;
    push_entry.data[47:40] = current_tag;
    if (room && current_valid) begin
      if (current_is_read) begin
        push = 1'b1;
        advance = 1'b1;
        push_entry.data[63:62] = BEAT_REGISTER;
        push_entry.data[61] = 1'b1;
        push_entry.data[55:48] = current_address;
        push_entry.data[31:0] = {{14{current_value[17]}}, current_value};
        push_entry.last = 1'b1;
        push_entry.status = current_address[7:3] == 5'b00010 && current_address[2:0] <= 3'd4;
        push_entry.status_index = current_address[2:0];
      end else if (head_valid) begin
        push = 1'b1;
        head_pop = 1'b1;
        push_entry.data[63:62] = BEAT_RECORD;
        push_entry.data[61] = !any_record_q;
        push_entry.data[31:0] = head_data;
      end else if (current_done && current_empty) begin
        push = 1'b1;
        advance = 1'b1;
        push_entry.data[63:62] = BEAT_END;
        push_entry.data[61] = !any_record_q;
        push_entry.data[31:0] = {7'd0, record_count};
        push_entry.last = 1'b1;
      end
    end
  end

  // records of the current job, with each pop added one cycle late to keep it off the adder
  always_ff @(posedge clk) begin
    if (reset || advance) begin
      record_count_q <= '0;
      popped_q <= 1'b0;
      any_record_q <= 1'b0;
    end else begin
      record_count_q <= record_count_q + 25'(popped_q);
      popped_q <= head_pop;
      if (head_pop)
        any_record_q <= 1'b1;
    end
  end

  assign record_count = record_count_q + 25'(popped_q);

  // output register with a skid entry, so out_ready reaches only this stage
  assign out_valid = head_valid_q && !reset;
  assign transfer = out_valid && out_ready;
  assign head_open = !head_valid_q || out_ready;
  assign source_valid = skid_valid_q || push;
  assign load_entry = skid_valid_q ? skid_q : push_entry;

  // a status response enters only an empty output register, so no beat is taken in that
  // cycle and the counters it samples do not depend on out_ready
  assign load = source_valid && (load_entry.status ? !head_valid_q : head_open);
  assign status_index = load_entry.status_index;

  always_comb begin
    load_data = load_entry.data;
    if (load_entry.status)
      load_data[31:0] = status_value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (head_open)
        head_valid_q <= load;
      if (skid_valid_q && load)
        skid_valid_q <= 1'b0;
      else if (push && !load)
        skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= load_data;
      head_last_q <= load_entry.last;
    end
    if (push && !load)
      skid_q <= push_entry;
  end

  // counters count beats taken, and a slot is freed once its last beat is taken
  assign job_sent = transfer && out_data[63:62] == BEAT_END;
  assign record_sent = transfer && out_data[63:62] == BEAT_RECORD;

  always_ff @(posedge clk) begin
    if (reset)
      release_slot <= 1'b0;
    else
      release_slot <= transfer && head_last_q;
  end

endmodule
