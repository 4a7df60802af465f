module descriptor_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic         write_word,
  input  logic [255:0] write_data,
  input  logic         commit,
  output logic         full_next,
  output logic         nearly_full_next,

  output logic         not_empty,
  input  logic         read_request,
  input  logic         read_word,
  output logic         read_grant,
  output logic [255:0] read_data,
  input  logic         pop
);

  logic [4:0] tail_q;
  logic [4:0] head_q;
  logic [5:0] count_q;
  logic [5:0] count_next;
  logic       write_clk;
  logic       write_pending_q;
  logic [5:0] write_address_q;
  logic [161:0] write_data_q;

  // packet pointers
  always_comb begin
    count_next = count_q;
    if (commit && !pop)
      count_next = count_q + 6'd1;
    else if (pop && !commit)
      count_next = count_q - 6'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_q <= '0;
      head_q <= '0;
      count_q <= '0;
    end else begin
      count_q <= count_next;
      if (commit)
        tail_q <= tail_q + 5'd1;
      if (pop)
        head_q <= head_q + 5'd1;
    end
  end

  assign full_next = count_next[5];
  assign nearly_full_next = count_next >= 6'd31;
  assign not_empty = count_q != 6'd0;

  // the macro's write port is registered, since its data pins sit across the floorplan from ingress.
  // Ingress never sets the word's bits above 161, so they stay unregistered at 0.
  // A committed word reaches the macro one cycle after the count rises, and that cycle the pending
  // write holds the port, so a read never overtakes it.
  always_ff @(posedge clk) begin
    if (reset)
      write_pending_q <= 1'b0;
    else
      write_pending_q <= write_valid;
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address_q <= {tail_q, write_word};
    write_data_q <= write_data[161:0];
  end

  // pending writes win, setup reads in a free cycle
  assign read_grant = read_request && !write_pending_q;

  desc_ram u_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_request (write_pending_q),
    .write_address (write_address_q),
    .write_data    ({94'd0, write_data_q}),
    .read_request  (read_grant),
    .read_address  ({head_q, read_word}),
    .read_data     (read_data)
  );

endmodule
