module scheduler (
  input  logic            clk,
  input  logic            reset,
  input  logic            start_valid,
  input  logic [3:0]      start_slot,
  input  logic [3:0]      start_depth,
  input  logic            issue_enable,
  input  logic            hold_frames,
  output logic            issue_valid,
  output logic [3:0]      issue_slot,
  output logic [1:0]      issue_kind,
  output logic [2:0]      issue_level,
  output logic [1:0]      issue_steps,
  output logic [2:0]      issue_first_octant,
  output logic [2:0]      issue_second_octant,
  output logic [3:0]      issue_lane_level,
  output logic            issue_record,
  input  logic            finish_valid,
  input  logic [3:0]      finish_slot,
  input  logic [1:0]      finish_kind,
  input  logic [2:0]      finish_octant,
  input  logic            finish_record,
  input  logic [7:0]      finish_mask,
  input  logic [12*6-1:0] partition_count,
  input  logic [3:0]      oldest_slot,
  output logic            done_valid,
  output logic [3:0]      done_slot
);

  localparam int Slots = 12;
  localparam int PartitionSize = 40;

  localparam logic [1:0] KindRoot = 2'd0;
  localparam logic [1:0] KindFrame = 2'd1;
  localparam logic [1:0] KindFanout = 2'd2;
  localparam logic [1:0] KindLeafParent = 2'd3;

  localparam logic [2:0] PhaseIdle = 3'd0;
  localparam logic [2:0] PhaseRoot = 3'd1;
  localparam logic [2:0] PhaseWait = 3'd2;
  localparam logic [2:0] PhaseDescend = 3'd3;
  localparam logic [2:0] PhaseFanout = 3'd4;
  localparam logic [2:0] PhaseCollect = 3'd5;
  localparam logic [2:0] PhaseLeafParent = 3'd6;
  localparam logic [2:0] PhaseEnd = 3'd7;

  logic [Slots-1:0] eligible;
  logic [Slots-1:0] grant;
  logic [Slots-1:0] done_hit;
  logic [1:0]       slot_kind [Slots];
  logic [2:0]       slot_level [Slots];
  logic [1:0]       slot_steps [Slots];
  logic [2:0]       slot_first [Slots];
  logic [2:0]       slot_second [Slots];
  logic [3:0]       slot_lane_level [Slots];
  logic             slot_record [Slots];

  for (genvar s = 0; s < Slots; s++) begin : g_slot
    logic [2:0]  phase;
    logic [3:0]  depth;
    logic [2:0]  level;
    logic [7:0]  current;
    logic [7:0]  saved [6];
    logic [63:0] leaf_bits;
    logic [3:0]  fanout_pending;
    logic [2:0]  in_flight;
    logic [2:0]  records_in_flight;
    logic        room;

    logic        start_hit;
    logic        grant_hit;
    logic        finish_hit;
    logic [7:0]  current_lowest;
    logic [2:0]  current_index;
    logic [7:0]  leaf_rows;
    logic [7:0]  row_lowest;
    logic [2:0]  row_index;
    logic [7:0]  row_bits;
    logic [7:0]  column_lowest;
    logic [2:0]  column_index;
    logic [63:0] leaf_lowest;
    logic        leaf_last;
    logic        pop_found;
    logic [2:0]  pop_level;
    logic [7:0]  pop_mask;

    assign start_hit = start_valid && (start_slot == 4'(s));
    assign grant_hit = grant[s];
    assign finish_hit = finish_valid && (finish_slot == 4'(s));

    // next child, lowest octant first
    assign current_lowest = current & (~current + 8'd1);

    // leaf parents are picked as the lowest row of the table, then the lowest octant in it
    for (genvar y = 0; y < 8; y++) begin : g_row
      assign leaf_rows[y] = leaf_bits[8*y +: 8] != 8'd0;
      for (genvar w = 0; w < 8; w++) begin : g_column
        assign leaf_lowest[8*y+w] = row_lowest[y] && column_lowest[w];
      end
    end

    assign row_lowest = leaf_rows & (~leaf_rows + 8'd1);
    assign column_lowest = row_bits & (~row_bits + 8'd1);
    assign leaf_last = (leaf_rows & ~row_lowest) == 8'd0 && (row_bits & ~column_lowest) == 8'd0;

    always_comb begin
      current_index = '0;
      for (int o = 0; o < 8; o++) begin
        if (current_lowest[o])
          current_index = current_index | 3'(o);
      end
    end

    always_comb begin
      row_index = '0;
      row_bits = '0;
      column_index = '0;
      for (int y = 0; y < 8; y++) begin
        if (row_lowest[y]) begin
          row_index = row_index | 3'(y);
          row_bits = row_bits | leaf_bits[8*y +: 8];
        end
      end
      for (int w = 0; w < 8; w++) begin
        if (column_lowest[w])
          column_index = column_index | 3'(w);
      end
    end

    // deepest frame below the current one that still has children to visit
    always_comb begin
      pop_found = 1'b0;
      pop_level = '0;
      pop_mask = '0;
      for (int l = 0; l < 6; l++) begin
        if (3'(l) < level && saved[l] != 8'd0) begin
          pop_found = 1'b1;
          pop_level = 3'(l);
          pop_mask = saved[l];
        end
      end
    end

    // issue request
    always_comb begin
      eligible[s] = 1'b0;
      slot_kind[s] = KindRoot;
      slot_level[s] = level;
      slot_steps[s] = 2'd1;
      slot_first[s] = current_index;
      slot_second[s] = '0;
      slot_lane_level[s] = {1'b0, level} + 4'd2;
      slot_record[s] = 1'b0;
      case (phase)
        PhaseRoot: begin
          eligible[s] = (depth != 4'd1) || room;
          slot_level[s] = '0;
          slot_steps[s] = 2'd0;
          slot_first[s] = '0;
          slot_lane_level[s] = 4'd1;
          slot_record[s] = depth == 4'd1;
        end
        PhaseDescend: begin
          eligible[s] = !hold_frames;
          slot_kind[s] = KindFrame;
        end
        PhaseFanout: begin
          eligible[s] = 1'b1;
          slot_kind[s] = KindFanout;
        end
        PhaseLeafParent: begin
          eligible[s] = room;
          slot_kind[s] = KindLeafParent;
          slot_lane_level[s] = depth;
          slot_record[s] = 1'b1;
          // depth 2 descends one level from the root frame, deeper jobs two from the frame at D-3
          if (depth == 4'd2) begin
            slot_first[s] = column_index;
          end else begin
            slot_steps[s] = 2'd2;
            slot_first[s] = row_index;
            slot_second[s] = column_index;
          end
        end
        default: ;
      endcase
    end

    // slot state
    logic [2:0]  next_phase;
    logic [2:0]  next_level;
    logic [7:0]  next_current;
    logic [63:0] next_leaf_bits;
    logic        save_enable;
    logic [3:0]  next_fanout_pending;
    logic [2:0]  next_in_flight;
    logic [2:0]  next_records_in_flight;

    always_comb begin
      next_phase = phase;
      next_level = level;
      next_current = current;
      next_leaf_bits = leaf_bits;
      save_enable = 1'b0;

      if (grant_hit) begin
        case (phase)
          PhaseRoot: begin
            next_phase = PhaseWait;
          end
          PhaseDescend: begin
            next_current = current & ~current_lowest;
            next_phase = PhaseWait;
          end
          PhaseFanout: begin
            next_current = current & ~current_lowest;
            if (next_current == 8'd0)
              next_phase = PhaseCollect;
          end
          PhaseLeafParent: begin
            next_leaf_bits = leaf_bits & ~leaf_lowest;
            if (leaf_last) begin
              if (pop_found) begin
                next_level = pop_level;
                next_current = pop_mask;
                next_phase = PhaseDescend;
              end else begin
                next_phase = PhaseEnd;
              end
            end
          end
          default: ;
        endcase
      end

      if (finish_hit) begin
        case (finish_kind)
          KindRoot: begin
            if (depth == 4'd1) begin
              next_phase = PhaseEnd;
            end else if (finish_mask == 8'd0) begin
              next_phase = PhaseEnd;
            end else if (depth == 4'd2) begin
              next_leaf_bits = {56'd0, finish_mask};
              next_phase = PhaseLeafParent;
            end else begin
              next_level = '0;
              next_current = finish_mask;
              next_phase = (depth == 4'd3) ? PhaseFanout : PhaseDescend;
            end
          end
          KindFrame: begin
            if (finish_mask != 8'd0) begin
              save_enable = 1'b1;
              next_level = level + 3'd1;
              next_current = finish_mask;
              next_phase = ({1'b0, level} + 4'd4 == depth) ? PhaseFanout : PhaseDescend;
            end else if (current != 8'd0) begin
              next_phase = PhaseDescend;
            end else if (pop_found) begin
              next_level = pop_level;
              next_current = pop_mask;
              next_phase = PhaseDescend;
            end else begin
              next_phase = PhaseEnd;
            end
          end
          KindFanout: begin
            // constant selects; verilator misreads a variable one in the yosys netlist
            for (int o = 0; o < 8; o++) begin
              if (finish_octant == 3'(o))
                next_leaf_bits[8*o +: 8] = finish_mask;
            end
            if (phase == PhaseCollect && fanout_pending == 4'd1) begin
              if (leaf_bits != 64'd0 || finish_mask != 8'd0) begin
                next_phase = PhaseLeafParent;
              end else if (pop_found) begin
                next_level = pop_level;
                next_current = pop_mask;
                next_phase = PhaseDescend;
              end else begin
                next_phase = PhaseEnd;
              end
            end
          end
          default: ;
        endcase
      end

      next_fanout_pending = fanout_pending
                          + {3'd0, grant_hit && phase == PhaseFanout}
                          - {3'd0, finish_hit && finish_kind == KindFanout};
      next_in_flight = in_flight + {2'd0, grant_hit} - {2'd0, finish_hit};
      next_records_in_flight = records_in_flight
                             + {2'd0, grant_hit && slot_record[s]}
                             - {2'd0, finish_hit && finish_record};

      // the walk ends at the write-back of its last expansion
      done_hit[s] = finish_hit && next_phase == PhaseEnd && next_in_flight == 3'd0;
      if (done_hit[s])
        next_phase = PhaseIdle;
    end

    // leaf-queue credit for the next cycle, counting a leaf parent issued in this one
    logic [6:0] records_held;
    logic       room_now;
    logic       room_after_issue;

    assign records_held = {1'b0, partition_count[6*s +: 6]} + {4'd0, records_in_flight};
    assign room_now = records_held < 7'(PartitionSize);
    assign room_after_issue = records_held < 7'(PartitionSize - 1);

    always_ff @(posedge clk) begin
      if (reset) begin
        phase <= PhaseIdle;
        fanout_pending <= '0;
        in_flight <= '0;
        records_in_flight <= '0;
        room <= 1'b0;
      end else if (start_hit) begin
        phase <= PhaseRoot;
        fanout_pending <= '0;
        in_flight <= '0;
        records_in_flight <= '0;
        room <= room_now;
      end else begin
        phase <= next_phase;
        fanout_pending <= next_fanout_pending;
        in_flight <= next_in_flight;
        records_in_flight <= next_records_in_flight;
        room <= (grant_hit && slot_record[s]) ? room_after_issue : room_now;
      end
    end

    always_ff @(posedge clk) begin
      if (start_hit) begin
        depth <= start_depth;
        level <= '0;
        leaf_bits <= '0;
      end else begin
        level <= next_level;
        leaf_bits <= next_leaf_bits;
      end
      current <= next_current;
      if (save_enable)
        saved[level] <= current;
    end
  end

  // oldest first: slots from oldest_slot up to 11, then from 0
  logic [Slots-1:0] upper;
  logic [Slots-1:0] preferred;
  logic [Slots-1:0] candidates;

  for (genvar s = 0; s < Slots; s++) begin : g_age
    assign upper[s] = 4'(s) >= oldest_slot;
  end

  assign preferred = eligible & upper;
  assign candidates = (preferred != '0) ? preferred : eligible;
  assign grant = issue_enable ? candidates & (~candidates + 12'd1) : '0;
  assign issue_valid = grant != '0;

  always_comb begin
    issue_slot = '0;
    issue_kind = '0;
    issue_level = '0;
    issue_steps = '0;
    issue_first_octant = '0;
    issue_second_octant = '0;
    issue_lane_level = '0;
    issue_record = 1'b0;
    for (int s = 0; s < Slots; s++) begin
      if (grant[s]) begin
        issue_slot = issue_slot | 4'(s);
        issue_kind = issue_kind | slot_kind[s];
        issue_level = issue_level | slot_level[s];
        issue_steps = issue_steps | slot_steps[s];
        issue_first_octant = issue_first_octant | slot_first[s];
        issue_second_octant = issue_second_octant | slot_second[s];
        issue_lane_level = issue_lane_level | slot_lane_level[s];
        issue_record = issue_record | slot_record[s];
      end
    end
  end

  // one write-back a cycle, so at most one slot finishes in a cycle
  always_ff @(posedge clk) begin
    if (reset)
      done_valid <= 1'b0;
    else
      done_valid <= done_hit != '0;
  end

  always_ff @(posedge clk) begin
    done_slot <= finish_slot;
  end

endmodule
