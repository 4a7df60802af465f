module leaf_queue (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,

  input  logic             record_valid,
  input  logic [3:0]       record_slot,
  input  logic [31:0]      record_data,
  output logic [12*6-1:0]  partition_count,

  input  logic [3:0]       oldest_slot,
  input  logic [11:0]      oldest_onehot,
  input  logic [7:0]       oldest_base,
  input  logic             advance,
  output logic             oldest_empty,
  output logic             head_valid,
  output logic [31:0]      head_data,
  input  logic             head_pop
);

  localparam int SLOTS = 12;
  localparam int PARTITION = 40;
  localparam int BUFFER = 4;

  logic [5:0]  write_index_q [SLOTS];
  logic [5:0]  count_q [SLOTS];
  logic [SLOTS-1:0] has_stored_q;
  logic [SLOTS-1:0] empty_q;

  logic        is_oldest;
  logic        bypass;
  logic        store;
  logic [5:0]  write_index;
  logic        write_valid_q;
  logic        write_odd_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;

  logic [5:0]  read_index_q;
  logic [7:0]  read_address;
  logic        read_wanted;
  logic        read_blocked;
  logic        read_issue;
  logic        read_pending_q;
  logic        read_odd_q;
  logic [31:0] read_data_even;
  logic [31:0] read_data_odd;

  logic [31:0] buffer_q [BUFFER];
  logic [1:0]  buffer_write_q;
  logic [1:0]  buffer_read_q;
  logic [2:0]  buffer_count_q;
  logic [2:0]  held_q;
  logic [2:0]  held_next;
  logic        buffer_push;
  logic [31:0] buffer_push_data;

  function automatic logic [7:0] partition_base(input logic [3:0] slot);
    return {slot, 4'b0000} + {2'b00, slot, 2'b00};
  endfunction

  function automatic logic [5:0] next_index(input logic [5:0] index);
    return index == 6'(PARTITION - 1) ? 6'd0 : index + 6'd1;
  endfunction

  // record arrival: the oldest slot skips the macros while nothing of it is stored or in flight
  assign is_oldest = record_slot == oldest_slot;
  assign bypass = record_valid && is_oldest && (has_stored_q & oldest_onehot) == '0 && !read_pending_q
               && held_q != 3'(BUFFER);
  assign store = record_valid && !bypass;
  assign write_index = write_index_q[record_slot];

  always_ff @(posedge clk) begin
    if (reset)
      write_valid_q <= 1'b0;
    else
      write_valid_q <= store;
  end

  always_ff @(posedge clk) begin
    if (store) begin
      write_odd_q <= write_index[0];
      write_address_q <= partition_base(record_slot) + {3'b000, write_index[5:1]};
      write_data_q <= record_data;
    end
  end

  // read of the oldest slot, retried in the next cycle when a write takes its macro
  assign read_address = oldest_base + {3'b000, read_index_q[5:1]};
  assign read_wanted = (has_stored_q & oldest_onehot) != '0 && held_q != 3'(BUFFER);
  assign read_blocked = write_valid_q && write_odd_q == read_index_q[0];
  assign read_issue = read_wanted && !read_blocked;

  leaf_ram u_ram_even (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_request (write_valid_q && !write_odd_q),
    .write_address (write_address_q),
    .write_data    (write_data_q),
    .read_request  (read_issue && !read_index_q[0]),
    .read_address  (read_address),
    .read_data     (read_data_even)
  );

  leaf_ram u_ram_odd (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_request (write_valid_q && write_odd_q),
    .write_address (write_address_q),
    .write_data    (write_data_q),
    .read_request  (read_issue && read_index_q[0]),
    .read_address  (read_address),
    .read_data     (read_data_odd)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_index_q <= '0;
      read_pending_q <= 1'b0;
    end else begin
      if (advance)
        read_index_q <= '0;
      else if (read_issue)
        read_index_q <= next_index(read_index_q);
      read_pending_q <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue)
      read_odd_q <= read_index_q[0];
  end

  // per-slot state, where the records of the oldest slot outside the macros are the held ones
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        write_index_q[slot] <= '0;
        count_q[slot] <= '0;
        has_stored_q[slot] <= 1'b0;
        empty_q[slot] <= 1'b1;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic arrive;
        logic stored_in;
        logic leave;
        logic [5:0] count_next;
        arrive = record_valid && record_slot == 4'(slot);
        stored_in = store && record_slot == 4'(slot);
        leave = head_pop && oldest_onehot[slot];
        count_next = count_q[slot] + 6'(arrive) - 6'(leave);
        count_q[slot] <= count_next;
        has_stored_q[slot] <= count_next != (oldest_onehot[slot] ? {3'b000, held_next} : 6'd0);
        empty_q[slot] <= count_next == 6'd0;
        if (advance && oldest_onehot[slot])
          write_index_q[slot] <= '0;
        else if (stored_in)
          write_index_q[slot] <= next_index(write_index_q[slot]);
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_count
    assign partition_count[6*slot +: 6] = count_q[slot];
  end

  assign oldest_empty = (empty_q & oldest_onehot) != '0;

  // egress buffer, fed by the bypass or by the macro read of the cycle before
  assign buffer_push = bypass || read_pending_q;
  assign buffer_push_data = read_pending_q ? (read_odd_q ? read_data_odd : read_data_even) : record_data;
  assign held_next = held_q + 3'(read_issue) + 3'(bypass) - 3'(head_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_write_q <= '0;
      buffer_read_q <= '0;
      buffer_count_q <= '0;
      held_q <= '0;
    end else begin
      if (buffer_push)
        buffer_write_q <= buffer_write_q + 2'd1;
      if (head_pop)
        buffer_read_q <= buffer_read_q + 2'd1;
      buffer_count_q <= buffer_count_q + 3'(buffer_push) - 3'(head_pop);
      held_q <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push)
      buffer_q[buffer_write_q] <= buffer_push_data;
  end

  assign head_valid = buffer_count_q != 3'd0;
  assign head_data = buffer_q[buffer_read_q];

  // traversal keeps every partition within its 40 records
  always_ff @(posedge clk) begin
    if (!reset && record_valid)
      assert (count_q[record_slot] != 6'(PARTITION));
  end

endmodule
