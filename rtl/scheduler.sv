module scheduler (
  input  logic            clk,
  input  logic            reset,
  input  logic            start_valid,
  input  logic [3:0]      start_slot,
  input  logic [3:0]      start_depth,
  input  logic            issue_enable,
  input  logic            hold_frames_next,
  output logic            issue_valid,
  output logic [3:0]      issue_slot,
  output logic [1:0]      issue_kind,
  output logic [2:0]      issue_level,
  output logic [1:0]      issue_steps,
  output logic [2:0]      issue_first_octant,
  output logic [2:0]      issue_second_octant,
  output logic [3:0]      issue_lane_level,
  output logic            issue_record,
  input  logic            finish_next_valid,
  input  logic [3:0]      finish_next_slot,
  input  logic [1:0]      finish_next_kind,
  input  logic [2:0]      finish_next_octant,
  input  logic            finish_next_record,
  input  logic [7:0]      finish_mask,
  input  logic [12*6-1:0] partition_count,
  input  logic [11:0]     oldest_upper,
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

  // the issue fields that a slot offers, registered one cycle ahead of its grant
  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] steps;
    logic [2:0] first;
    logic [2:0] second;
    logic [3:0] lane_level;
    logic       record;
  } ticket_t;

  // a slot's issue request, from its state in the cycle of the request
  function automatic logic wants_issue(logic [2:0] phase, logic [3:0] depth, logic room, logic hold_frames);
    case (phase)
      PhaseRoot:       return (depth != 4'd1) || room;
      PhaseDescend:    return !hold_frames;
      PhaseFanout:     return 1'b1;
      PhaseLeafParent: return room;
      default:         return 1'b0;
    endcase
  endfunction

  function automatic logic [2:0] lowest_index(logic [7:0] mask);
    logic [2:0] index;
    index = '0;
    for (int o = 7; o >= 0; o--) begin
      if (mask[o])
        index = 3'(o);
    end
    return index;
  endfunction

  // leaf parents go by the lowest row of the table, then the lowest octant in it
  // every row's lowest octant is encoded beside the row pick, which then selects one of them
  function automatic logic [5:0] leaf_pick(logic [63:0] bits);
    logic [7:0] rows;
    logic [7:0] first_row;
    logic [2:0] octant;
    for (int y = 0; y < 8; y++)
      rows[y] = bits[8*y +: 8] != 8'd0;
    first_row = rows & (~rows + 8'd1);
    octant = '0;
    for (int y = 0; y < 8; y++) begin
      if (first_row[y])
        octant = octant | lowest_index(bits[8*y +: 8]);
    end
    return {lowest_index(rows), octant};
  endfunction

  function automatic ticket_t make_ticket(logic [2:0] phase, logic [3:0] depth, logic [2:0] level,
                                          logic [7:0] current, logic [5:0] pick);
    ticket_t ticket;
    ticket.kind = KindRoot;
    ticket.steps = 2'd1;
    ticket.first = lowest_index(current);
    ticket.second = '0;
    ticket.lane_level = {1'b0, level} + 4'd2;
    ticket.record = 1'b0;
    case (phase)
      PhaseRoot: begin
        ticket.steps = 2'd0;
        ticket.first = '0;
        ticket.lane_level = 4'd1;
        ticket.record = depth == 4'd1;
      end
      PhaseDescend: begin
        ticket.kind = KindFrame;
      end
      PhaseFanout: begin
        ticket.kind = KindFanout;
      end
      PhaseLeafParent: begin
        ticket.kind = KindLeafParent;
        ticket.lane_level = depth;
        ticket.record = 1'b1;
        // depth 2 descends one level from the root frame, deeper jobs two from the frame at D-3
        if (depth == 4'd2) begin
          ticket.first = pick[2:0];
        end else begin
          ticket.steps = 2'd2;
          ticket.first = pick[5:3];
          ticket.second = pick[2:0];
        end
      end
      default: ;
    endcase
    return ticket;
  endfunction

  logic [Slots-1:0] eligible;
  logic [Slots-1:0] grant;
  logic [Slots-1:0] done_hit;
  logic [2:0]       slot_level [Slots];
  ticket_t [Slots-1:0] slot_ticket;

  for (genvar s = 0; s < Slots; s++) begin : g_slot
    logic [2:0]  phase;
    logic [3:0]  depth;
    logic [2:0]  level;
    logic [7:0]  current;
    logic [7:0]  saved [6];
    logic [63:0] leaf_bits;
    logic [5:0]  leaf_head;
    logic        leaf_found;
    logic [3:0]  fanout_pending;
    logic [2:0]  in_flight;
    logic [2:0]  records_in_flight;
    logic        room;
    ticket_t     ticket;

    logic        start_hit;
    logic        grant_hit;
    logic [7:0]  current_lowest;
    logic [63:0] leaf_lowest;
    logic        leaf_last;
    logic        pop_found;
    logic [2:0]  pop_level;
    logic [7:0]  pop_mask;

    assign start_hit = start_valid && (start_slot == 4'(s));
    assign grant_hit = grant[s];

    // write-back fields decoded a stage ahead, one copy a slot, so that no lane result or write-back
    // field drives all twelve slots' next-state logic through one buffer tree
    (* keep *) logic       finish_hit;
    (* keep *) logic [3:0] finish_kinds;
    (* keep *) logic [7:0] finish_row;
    (* keep *) logic [2:0] finish_octant;
    (* keep *) logic       finish_record;

    always_ff @(posedge clk) begin
      if (reset)
        finish_hit <= 1'b0;
      else
        finish_hit <= finish_next_valid && (finish_next_slot == 4'(s));
    end

    always_ff @(posedge clk) begin
      finish_kinds <= 4'd1 << finish_next_kind;
      finish_row <= 8'd1 << finish_next_octant;
      finish_octant <= finish_next_octant;
      finish_record <= finish_next_record;
    end

    // the registered ticket names the child that an issue takes, and the table head the leaf parent
    assign current_lowest = 8'd1 << ticket.first;
    assign leaf_lowest = 64'd1 << leaf_head;

    // leaf bits left after the issue of the registered leaf parent
    logic [63:0] leaf_rest;
    logic [5:0]  rest_pick;

    assign leaf_rest = leaf_bits & ~leaf_lowest;
    assign leaf_last = leaf_rest == 64'd0;
    assign rest_pick = leaf_pick(leaf_rest);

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

    assign slot_level[s] = level;
    assign slot_ticket[s] = ticket;

    // slot state after a write-back alone
    logic [2:0]  finish_phase;
    logic [2:0]  finish_level;
    logic [7:0]  finish_current;
    logic [63:0] finish_leaf_bits;
    logic        save_enable;

    always_comb begin
      finish_phase = phase;
      finish_level = level;
      finish_current = current;
      finish_leaf_bits = leaf_bits;
      save_enable = 1'b0;

      if (finish_hit) begin
        case (1'b1)
          finish_kinds[KindRoot]: begin
            if (depth == 4'd1) begin
              finish_phase = PhaseEnd;
            end else if (finish_mask == 8'd0) begin
              finish_phase = PhaseEnd;
            end else if (depth == 4'd2) begin
              finish_leaf_bits = {56'd0, finish_mask};
              finish_phase = PhaseLeafParent;
            end else begin
              finish_level = '0;
              finish_current = finish_mask;
              finish_phase = (depth == 4'd3) ? PhaseFanout : PhaseDescend;
            end
          end
          finish_kinds[KindFrame]: begin
            if (finish_mask != 8'd0) begin
              save_enable = 1'b1;
              finish_level = level + 3'd1;
              finish_current = finish_mask;
              finish_phase = ({1'b0, level} + 4'd4 == depth) ? PhaseFanout : PhaseDescend;
            end else if (current != 8'd0) begin
              finish_phase = PhaseDescend;
            end else if (pop_found) begin
              finish_level = pop_level;
              finish_current = pop_mask;
              finish_phase = PhaseDescend;
            end else begin
              finish_phase = PhaseEnd;
            end
          end
          finish_kinds[KindFanout]: begin
            // constant selects; verilator misreads a variable one in the yosys netlist
            for (int o = 0; o < 8; o++) begin
              if (finish_row[o])
                finish_leaf_bits[8*o +: 8] = finish_mask;
            end
            if (phase == PhaseCollect && fanout_pending == 4'd1) begin
              if (leaf_bits != 64'd0 || finish_mask != 8'd0) begin
                finish_phase = PhaseLeafParent;
              end else if (pop_found) begin
                finish_level = pop_level;
                finish_current = pop_mask;
                finish_phase = PhaseDescend;
              end else begin
                finish_phase = PhaseEnd;
              end
            end
          end
          default: ;
        endcase
      end
    end

    // slot state after a grant, with the write-back that may meet it
    // an issuing slot is never waiting for a frame, so a write-back can only fill a fan-out row or count a record
    logic [2:0]  taken_phase;
    logic [2:0]  taken_level;
    logic [7:0]  taken_current;
    logic [63:0] taken_leaf_bits;

    always_comb begin
      taken_phase = phase;
      taken_level = level;
      taken_current = current;
      taken_leaf_bits = finish_leaf_bits;
      case (phase)
        PhaseRoot: begin
          taken_phase = PhaseWait;
        end
        PhaseDescend: begin
          taken_current = current & ~current_lowest;
          taken_phase = PhaseWait;
        end
        PhaseFanout: begin
          taken_current = current & ~current_lowest;
          if (taken_current == 8'd0)
            taken_phase = PhaseCollect;
        end
        PhaseLeafParent: begin
          taken_leaf_bits = leaf_rest;
          if (leaf_last) begin
            if (pop_found) begin
              taken_level = pop_level;
              taken_current = pop_mask;
              taken_phase = PhaseDescend;
            end else begin
              taken_phase = PhaseEnd;
            end
          end
        end
        default: ;
      endcase
    end

    logic [3:0] finish_fanout_pending;
    logic [2:0] finish_in_flight;
    logic [2:0] finish_records_in_flight;

    assign finish_fanout_pending = fanout_pending - {3'd0, finish_hit && finish_kinds[KindFanout]};
    assign finish_in_flight = in_flight - {2'd0, finish_hit};
    assign finish_records_in_flight = records_in_flight - {2'd0, finish_hit && finish_record};

    // leaf table head
    // The lowest leaf of the table is kept in leaf_head, so that no pick over the table lies between a
    // write-back and the ticket. A fan-out write-back fills a row that is still empty, so the new head is
    // the old one or the lowest octant of the new row, whichever row comes first.
    logic       mask_any;
    logic [2:0] mask_lowest;
    logic       fill_first;
    logic [5:0] finish_head;
    logic       finish_found;

    assign mask_any = finish_mask != 8'd0;
    assign mask_lowest = lowest_index(finish_mask);
    assign fill_first = !leaf_found || finish_octant < leaf_head[5:3];

    always_comb begin
      finish_head = leaf_head;
      finish_found = leaf_found;
      if (finish_hit && finish_kinds[KindRoot] && depth == 4'd2 && mask_any) begin
        finish_head = {3'd0, mask_lowest};
        finish_found = 1'b1;
      end
      if (finish_hit && finish_kinds[KindFanout] && mask_any) begin
        if (fill_first)
          finish_head = {finish_octant, mask_lowest};
        finish_found = 1'b1;
      end
    end

    // tickets after a write-back
    // Both are formed from registers, one for an empty mask and one for a non-empty mask whose lowest
    // octant is spliced in last, so that the lane results pass only a priority encoder and a few muxes.
    // a leaf-parent write-back changes no issue field, so the ticket holds
    logic    collect_last;
    ticket_t end_ticket;
    ticket_t pop_ticket;
    ticket_t stay_ticket;
    ticket_t empty_ticket;
    ticket_t filled_ticket;
    logic    filled_first;
    logic    filled_second;
    ticket_t mask_ticket;
    ticket_t finish_ticket;
    ticket_t taken_ticket;

    assign collect_last = phase == PhaseCollect && fanout_pending == 4'd1;
    assign end_ticket = make_ticket(PhaseEnd, depth, level, current, 6'd0);
    assign pop_ticket = make_ticket(PhaseDescend, depth, pop_level, pop_mask, 6'd0);
    assign stay_ticket = make_ticket(phase, depth, level, current, leaf_head);

    always_comb begin
      empty_ticket = ticket;
      if (finish_hit) begin
        case (1'b1)
          finish_kinds[KindRoot]: begin
            empty_ticket = end_ticket;
          end
          finish_kinds[KindFrame]: begin
            if (current != 8'd0)
              empty_ticket = make_ticket(PhaseDescend, depth, level, current, 6'd0);
            else if (pop_found)
              empty_ticket = pop_ticket;
            else
              empty_ticket = end_ticket;
          end
          finish_kinds[KindFanout]: begin
            if (!collect_last)
              empty_ticket = stay_ticket;
            else if (leaf_found)
              empty_ticket = make_ticket(PhaseLeafParent, depth, level, current, leaf_head);
            else if (pop_found)
              empty_ticket = pop_ticket;
            else
              empty_ticket = end_ticket;
          end
          default: ;
        endcase
      end
    end

    always_comb begin
      filled_ticket = ticket;
      filled_first = 1'b0;
      filled_second = 1'b0;
      if (finish_hit) begin
        case (1'b1)
          finish_kinds[KindRoot]: begin
            if (depth == 4'd1) begin
              filled_ticket = end_ticket;
            end else if (depth == 4'd2) begin
              filled_ticket = make_ticket(PhaseLeafParent, depth, level, current, 6'd0);
              filled_first = 1'b1;
            end else begin
              filled_ticket = make_ticket((depth == 4'd3) ? PhaseFanout : PhaseDescend, depth, 3'd0, 8'd0, 6'd0);
              filled_first = 1'b1;
            end
          end
          finish_kinds[KindFrame]: begin
            filled_ticket = make_ticket(({1'b0, level} + 4'd4 == depth) ? PhaseFanout : PhaseDescend, depth,
                                        level + 3'd1, 8'd0, 6'd0);
            filled_first = 1'b1;
          end
          finish_kinds[KindFanout]: begin
            if (!collect_last) begin
              filled_ticket = stay_ticket;
            end else if (fill_first) begin
              filled_ticket = make_ticket(PhaseLeafParent, depth, level, current, {finish_octant, 3'd0});
              filled_first = depth == 4'd2;
              filled_second = depth != 4'd2;
            end else begin
              filled_ticket = make_ticket(PhaseLeafParent, depth, level, current, leaf_head);
            end
          end
          default: ;
        endcase
      end
    end

    always_comb begin
      mask_ticket = filled_ticket;
      if (filled_first)
        mask_ticket.first = mask_lowest;
      if (filled_second)
        mask_ticket.second = mask_lowest;
    end

    assign finish_ticket = mask_any ? mask_ticket : empty_ticket;
    assign taken_ticket = make_ticket(taken_phase, depth, taken_level, taken_current, rest_pick);

    // the walk ends at the write-back of its last expansion
    assign done_hit[s] = finish_hit && finish_phase == PhaseEnd && finish_in_flight == 3'd0;

    // leaf-queue credit for the next cycle, counting a leaf parent issued in this one
    logic [6:0] records_held;
    logic       room_now;
    logic       room_after_issue;

    assign records_held = {1'b0, partition_count[6*s +: 6]} + {4'd0, records_in_flight};
    assign room_now = records_held < 7'(PartitionSize);
    assign room_after_issue = records_held < 7'(PartitionSize - 1);

    logic [2:0] phase_next;
    logic       room_next;
    logic [3:0] depth_next;

    always_comb begin
      if (start_hit) begin
        phase_next = PhaseRoot;
        room_next = room_now;
      end else if (grant_hit) begin
        phase_next = taken_phase;
        room_next = ticket.record ? room_after_issue : room_now;
      end else begin
        phase_next = done_hit[s] ? PhaseIdle : finish_phase;
        room_next = room_now;
      end
    end

    assign depth_next = start_hit ? start_depth : depth;

    // the issue request is registered from the next state, so that the pick starts at a flop
    logic request;

    always_ff @(posedge clk) begin
      if (reset) begin
        phase <= PhaseIdle;
        room <= 1'b0;
        request <= 1'b0;
      end else begin
        phase <= phase_next;
        room <= room_next;
        request <= wants_issue(phase_next, depth_next, room_next, hold_frames_next);
      end
    end

    assign eligible[s] = request;

    always_ff @(posedge clk) begin
      if (reset) begin
        fanout_pending <= '0;
        in_flight <= '0;
        records_in_flight <= '0;
      end else if (start_hit) begin
        fanout_pending <= '0;
        in_flight <= '0;
        records_in_flight <= '0;
      end else if (grant_hit) begin
        fanout_pending <= finish_fanout_pending + {3'd0, phase == PhaseFanout};
        in_flight <= finish_in_flight + 3'd1;
        records_in_flight <= finish_records_in_flight + {2'd0, ticket.record};
      end else begin
        fanout_pending <= finish_fanout_pending;
        in_flight <= finish_in_flight;
        records_in_flight <= finish_records_in_flight;
      end
    end

    always_ff @(posedge clk) begin
      depth <= depth_next;
      if (start_hit) begin
        level <= '0;
        current <= '0;
        leaf_bits <= '0;
        leaf_head <= '0;
        leaf_found <= 1'b0;
        ticket <= make_ticket(PhaseRoot, start_depth, 3'd0, 8'd0, 6'd0);
      end else if (grant_hit) begin
        level <= taken_level;
        current <= taken_current;
        leaf_bits <= taken_leaf_bits;
        leaf_head <= (phase == PhaseLeafParent) ? rest_pick : finish_head;
        leaf_found <= (phase == PhaseLeafParent) ? !leaf_last : finish_found;
        ticket <= taken_ticket;
      end else begin
        level <= finish_level;
        current <= finish_current;
        leaf_bits <= finish_leaf_bits;
        leaf_head <= finish_head;
        leaf_found <= finish_found;
        ticket <= finish_ticket;
      end
      if (save_enable)
        saved[level] <= current;
    end

    // a finishing walk has nothing left to issue
    always_ff @(posedge clk) begin
      assert ((done_hit[s] && grant_hit) !== 1'b1);
    end

    // the head registers follow the table
    always_ff @(posedge clk) begin
      if (!reset && phase != PhaseIdle)
        assert ({leaf_found, leaf_head} === {leaf_bits != 64'd0, leaf_pick(leaf_bits)});
    end
  end

  // oldest first: slots from the oldest up to 11, then from 0
  logic [Slots-1:0] preferred;
  logic [Slots-1:0] candidates;

  assign preferred = eligible & oldest_upper;
  assign candidates = (preferred != '0) ? preferred : eligible;
  assign grant = issue_enable ? candidates & (~candidates + 12'd1) : '0;
  // the enables of the macros need not wait for the priority pick
  assign issue_valid = issue_enable && eligible != '0;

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
        issue_kind = issue_kind | slot_ticket[s].kind;
        issue_level = issue_level | slot_level[s];
        issue_steps = issue_steps | slot_ticket[s].steps;
        issue_first_octant = issue_first_octant | slot_ticket[s].first;
        issue_second_octant = issue_second_octant | slot_ticket[s].second;
        issue_lane_level = issue_lane_level | slot_ticket[s].lane_level;
        issue_record = issue_record | slot_ticket[s].record;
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

  logic [3:0] finish_slot;

  always_ff @(posedge clk) begin
    finish_slot <= finish_next_slot;
    done_slot <= finish_slot;
  end

endmodule
