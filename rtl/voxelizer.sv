module voxelizer #(
  parameter int LANES = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,

  input  logic         clk_fabric,
  input  logic         rst_fabric_n,
  input  logic [271:0] map_in,
  output logic [271:0] map_out,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic              reset;
  logic              reset_fabric;

  logic              queue_write_valid;
  logic              queue_write_word;
  logic [255:0]      queue_write_data;
  logic              queue_commit;
  logic              queue_full_next;
  logic              queue_nearly_full_next;
  logic              queue_not_empty;
  logic              queue_read_request;
  logic              queue_read_word;
  logic              queue_read_grant;
  logic [255:0]      queue_read_data;
  logic              queue_pop;
  logic [1:0]        drop_increment;

  logic [17:0]       origin_x;
  logic [17:0]       origin_y;
  logic [17:0]       origin_z;
  logic [3:0]        depth;
  logic              config_write;
  logic [1:0]        config_address;
  logic [31:0]       config_value;
  logic              job_sent;
  logic              record_sent;
  logic              expansion_issued;
  logic [2:0]        status_index;
  logic [31:0]       status_value;

  logic              slot_available;
  logic [3:0]        alloc_slot;
  logic              allocate;
  logic              slot_is_read;
  logic [7:0]        slot_tag;
  logic [7:0]        slot_address;
  logic [17:0]       slot_value;
  logic              egress_valid;
  logic [3:0]        egress_slot;
  logic [11:0]       egress_onehot;
  logic [11:0]       egress_upper;
  logic [7:0]        egress_base;
  logic              advance;
  logic              release_slot;

  logic              start_valid;
  logic              start_ready;
  logic [3:0]        start_slot;
  logic [3:0]        start_depth;
  logic [15*18-1:0]  start_root;
  logic [15*18-1:0]  start_radius;
  logic [9*18-1:0]   start_rotation;
  logic              record_valid;
  logic [3:0]        record_slot;
  logic [31:0]       record_data;
  logic              done_valid;
  logic [3:0]        done_slot;
  logic [12*6-1:0]   partition_count;

  logic              oldest_empty;
  logic              head_valid;
  logic [31:0]       head_data;
  logic              head_pop;

  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // resets
  sync_reset u_sync_core (
    .clk           (clk_core),
    .reset_n_async (rst_core_n),
    .reset         (reset)
  );

  // The traversal unit, the slot ring and the leaf queue hold most of the reset's loads and never meet
  // a transfer within a cycle of a reset edge, so they take a registered copy. The synchronized reset
  // then reaches the port gates and the units at the ports through a small tree.
  (* keep *) logic reset_inner;

  always_ff @(posedge clk_core) begin
    reset_inner <= reset;
  end

  sync_reset u_sync_fabric (
    .clk           (clk_fabric),
    .reset_n_async (rst_fabric_n),
    .reset         (reset_fabric)
  );

  // pass-through
  map_passthrough u_map (
    .clk     (clk_fabric),
    .reset   (reset_fabric),
    .map_in  (map_in),
    .map_out (map_out)
  );

  // input side
  ingress u_ingress (
    .clk                    (clk_core),
    .reset                  (reset),
    .scan_en                (scan_en),
    .in_valid               (in_valid),
    .in_ready               (in_ready),
    .in_data                (in_data),
    .queue_full_next        (queue_full_next),
    .queue_nearly_full_next (queue_nearly_full_next),
    .write_valid            (queue_write_valid),
    .write_word             (queue_write_word),
    .write_data             (queue_write_data),
    .commit                 (queue_commit),
    .drop_increment         (drop_increment)
  );

  descriptor_queue u_desc_queue (
    .clk              (clk_core),
    .reset            (reset),
    .scan_en          (scan_en),
    .write_valid      (queue_write_valid),
    .write_word       (queue_write_word),
    .write_data       (queue_write_data),
    .commit           (queue_commit),
    .full_next        (queue_full_next),
    .nearly_full_next (queue_nearly_full_next),
    .not_empty        (queue_not_empty),
    .read_request     (queue_read_request),
    .read_word        (queue_read_word),
    .read_grant       (queue_read_grant),
    .read_data        (queue_read_data),
    .pop              (queue_pop)
  );

  job_setup u_job_setup (
    .clk             (clk_core),
    .reset           (reset),
    .scan_en         (scan_en),
    .queue_not_empty (queue_not_empty),
    .read_request    (queue_read_request),
    .read_word       (queue_read_word),
    .read_grant      (queue_read_grant),
    .read_data       (queue_read_data),
    .pop             (queue_pop),
    .origin_x        (origin_x),
    .origin_y        (origin_y),
    .origin_z        (origin_z),
    .depth           (depth),
    .config_write    (config_write),
    .config_address  (config_address),
    .config_value    (config_value),
    .slot_available  (slot_available),
    .alloc_slot      (alloc_slot),
    .allocate        (allocate),
    .slot_is_read    (slot_is_read),
    .slot_tag        (slot_tag),
    .slot_address    (slot_address),
    .slot_value      (slot_value),
    .start_valid     (start_valid),
    .start_ready     (start_ready),
    .start_slot      (start_slot),
    .start_depth     (start_depth),
    .start_root      (start_root),
    .start_radius    (start_radius),
    .start_rotation  (start_rotation)
  );

  config_registers #(
    .LANES (LANES)
  ) u_config (
    .clk              (clk_core),
    .reset            (reset),
    .write_valid      (config_write),
    .write_address    (config_address),
    .write_value      (config_value),
    .origin_x         (origin_x),
    .origin_y         (origin_y),
    .origin_z         (origin_z),
    .depth            (depth),
    .drop_increment   (drop_increment),
    .job_sent         (job_sent),
    .record_sent      (record_sent),
    .expansion_issued (expansion_issued),
    .status_index     (status_index),
    .status_value     (status_value)
  );

  slot_ring u_slot_ring (
    .clk          (clk_core),
    .reset        (reset_inner),
    .allocate     (allocate),
    .available    (slot_available),
    .alloc_slot   (alloc_slot),
    .advance      (advance),
    .egress_valid (egress_valid),
    .egress_slot  (egress_slot),
    .egress_onehot (egress_onehot),
    .egress_upper (egress_upper),
    .egress_base  (egress_base),
    .release_slot (release_slot)
  );

  // traversal
  traversal #(
    .LANES (LANES)
  ) u_traversal (
    .clk              (clk_core),
    .reset            (reset_inner),
    .scan_en          (scan_en),
    .start_valid      (start_valid),
    .start_ready      (start_ready),
    .start_slot       (start_slot),
    .start_depth      (start_depth),
    .start_root       (start_root),
    .start_radius     (start_radius),
    .start_rotation   (start_rotation),
    .record_valid     (record_valid),
    .record_slot      (record_slot),
    .record_data      (record_data),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .partition_count  (partition_count),
    .oldest_upper     (egress_upper),
    .expansion_issued (expansion_issued)
  );

  // output side
  leaf_queue u_leaf_queue (
    .clk             (clk_core),
    .scan_en         (scan_en),
    .reset           (reset_inner),
    .record_valid    (record_valid),
    .record_slot     (record_slot),
    .record_data     (record_data),
    .partition_count (partition_count),
    .oldest_slot     (egress_slot),
    .oldest_onehot   (egress_onehot),
    .oldest_base     (egress_base),
    .advance         (advance),
    .oldest_empty    (oldest_empty),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_pop        (head_pop)
  );

  egress u_egress (
    .clk              (clk_core),
    .reset            (reset),
    .scan_en          (scan_en),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .slot_write       (allocate),
    .slot_write_index (alloc_slot),
    .slot_is_read     (slot_is_read),
    .slot_tag         (slot_tag),
    .slot_address     (slot_address),
    .slot_value       (slot_value),
    .current_valid    (egress_valid),
    .current_slot     (egress_slot),
    .advance          (advance),
    .release_slot     (release_slot),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_pop         (head_pop),
    .current_empty    (oldest_empty),
    .job_sent         (job_sent),
    .record_sent      (record_sent),
    .status_index     (status_index),
    .status_value     (status_value)
  );

endmodule
