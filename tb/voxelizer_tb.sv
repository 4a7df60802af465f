`timescale 1ns/1ps

module voxelizer_tb;
  import voxelizer_reference::*;

  localparam int CASE_INPUT_LINES = 16384;
  localparam int CASE_OUTPUT_LINES = 262144;
  localparam int ERROR_PRINTS = 30;

  localparam int CHECK_EXACT = 0;
  localparam int CHECK_DROPS = 1;
  localparam int CHECK_EXPANSIONS = 2;
  localparam int CHECK_LANES = 3;

  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STALLS = 2;

  localparam int MAP_RANDOM = 0;
  localparam int MAP_WALKING_ONES = 1;
  localparam int MAP_WALKING_ZEROS = 2;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0] gap;
    logic reset_mark;
    logic [15:0] releases;
  } stimulus_t;

  typedef struct packed {
    logic [63:0] data;
    logic [1:0] check;
    logic [31:0] low;
    logic last;
  } expected_t;

  logic clk_core = 1'b0;
  logic rst_core_n;
  logic in_valid;
  logic in_ready;
  logic [127:0] in_data;
  logic out_valid;
  logic out_ready;
  logic [63:0] out_data;
  logic clk_fabric = 1'b0;
  logic rst_fabric_n;
  logic [271:0] map_in;
  logic [271:0] map_out;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  voxelizer dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .map_in(map_in),
    .map_out(map_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings

  string test_name;
  int seed;
  real core_period;
  real fabric_period;
  int watchdog_cycles;
  int error_count;
  bit run_finished;

  // random numbers

  longint unsigned random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic real random_unit();
    return real'(random32()) / 4294967296.0;
  endfunction

  // core reset tracking

  longint core_cycle;
  int core_low;
  int core_high;
  int core_reset_length;
  int core_resets;
  int core_resets_released;
  bit core_resetting;
  bit core_checking;

  // fabric reset tracking

  longint fabric_cycle;
  int fabric_low;
  int fabric_high;
  int fabric_reset_length;
  int fabric_resets;
  bit fabric_checking;
  logic [271:0] map_history [3];
  bit clear_history [3];
  longint passthrough_checks;
  int map_mode;
  int map_step;

  // input driver

  stimulus_t drive_queue [$];
  stimulus_t drive_next;
  stimulus_t drive_current;
  bit drive_have_next;
  bit drive_offering;
  bit drive_taken;
  bit drive_abandon;
  bit abandon_at_reset;
  int drive_wait;
  int gap_percent;
  int gap_longest;

  // output sink

  int sink_mode;
  int sink_ready_percent;
  int stall_shortest;
  int stall_longest;
  int stall_left;
  int run_left;
  bit sink_block;

  // reference state

  settings_t settings;
  bit in_descriptor;
  int descriptor_next;
  bit dropping;
  logic [127:0] descriptor [3];
  longint jobs_total;
  longint records_total;
  longint drops_total;
  longint expansions_total;

  // scoreboard

  expected_t expected [$];
  bit response_open;
  bit discard_pending;
  bit out_holding;
  logic [63:0] out_held;
  longint offer_drops;
  longint offer_expansions;
  logic [31:0] lane_count;
  logic [31:0] register_value [256];
  bit register_seen [256];

  // statistics

  longint beats_in;
  longint beats_lost;
  longint packets_in;
  longint jobs_in;
  longint records_expected;
  longint drops_seen;
  longint beats_out;
  longint responses_discarded;
  longint first_take_cycle;
  longint last_take_cycle;
  longint last_job_beat_cycle;
  longint last_end_cycle;
  longint last_response_start_cycle;
  longint backpressure_cycles;
  longint release_takes;
  longint last_activity_cycle;

  // case files

  logic [128:0] case_input [CASE_INPUT_LINES];
  logic [64:0] case_output [CASE_OUTPUT_LINES];
  int case_input_count;
  int case_output_count;
  int case_position;
  bit case_active;
  string case_name;

  // stimulus view of the configuration

  longint plan_origin [3];
  int plan_depth;
  bit plan_small;

  // reporting

  function automatic void fail(input string text, input bit always_print = 1'b0);
    error_count++;
    if (error_count <= ERROR_PRINTS || always_print)
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, text);
    else if (error_count == ERROR_PRINTS + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic string describe(input logic [63:0] beat);
    string kind;
    case (beat[63:62])
      OUT_RECORD: kind = "record";
      OUT_END: kind = "end";
      OUT_REGISTER: kind = "register";
      default: kind = "kind3";
    endcase
    return $sformatf("%s first=%0d address=%02h tag=%02h key=%06h mask=%02h (value %0d) raw %016h",
                     kind, beat[61], beat[55:48], beat[47:40], beat[31:8], beat[7:0], beat[31:0], beat);
  endfunction

  // reference

  function automatic void reference_reset();
    if (response_open)
      discard_pending = 1'b1;
    response_open = 1'b0;
    expected.delete();
    settings = SETTINGS_RESET;
    in_descriptor = 1'b0;
    dropping = 1'b1;
    jobs_total = 0;
    records_total = 0;
    drops_total = 0;
    expansions_total = 0;
    out_holding = 1'b0;
    if (abandon_at_reset)
      drive_abandon = 1'b1;
  endfunction

  function automatic void count_drop();
    drops_total++;
    drops_seen++;
  endfunction

  function automatic void expect_beat(input logic [63:0] data, input int check, input longint low, input bit last);
    expected_t item;
    item.data = data;
    item.check = 2'(check);
    item.low = 32'(low);
    item.last = last;
    expected.push_back(item);
  endfunction

  function automatic void reference_job();
    record_t records [$];
    int expansions;
    logic [7:0] tag;
    expand_job(descriptor[0], descriptor[1], descriptor[2], settings, records, expansions);
    tag = descriptor[0][119:112];
    foreach (records[index])
      expect_beat(output_beat(OUT_RECORD, index == 0, 8'h00, tag, {records[index].key, records[index].mask}),
                  CHECK_EXACT, 0, 1'b0);
    expect_beat(output_beat(OUT_END, records.size() == 0, 8'h00, tag, 32'(records.size())), CHECK_EXACT, 0, 1'b1);
    jobs_total++;
    records_total += records.size();
    expansions_total += expansions;
    jobs_in++;
    records_expected += records.size();
    last_job_beat_cycle = core_cycle;
  endfunction

  function automatic void reference_write(input logic [127:0] beat);
    logic [7:0] address;
    logic [31:0] value;
    address = beat[119:112];
    value = beat[31:0];
    case (address)
      ADDRESS_ORIGIN_X: settings.origin_x = value[17:0];
      ADDRESS_ORIGIN_Y: settings.origin_y = value[17:0];
      ADDRESS_ORIGIN_Z: settings.origin_z = value[17:0];
      ADDRESS_DEPTH:
        if (value >= 1 && value <= 9)
          settings.depth = value[3:0];
        else
          count_drop();
      default: count_drop();
    endcase
  endfunction

  function automatic void reference_read(input logic [127:0] beat);
    logic [7:0] address;
    logic [63:0] response;
    address = beat[119:112];
    response = output_beat(OUT_REGISTER, 1'b1, address, beat[111:104], 32'd0);
    case (address)
      ADDRESS_ORIGIN_X: response[31:0] = 32'(signed'(settings.origin_x));
      ADDRESS_ORIGIN_Y: response[31:0] = 32'(signed'(settings.origin_y));
      ADDRESS_ORIGIN_Z: response[31:0] = 32'(signed'(settings.origin_z));
      ADDRESS_DEPTH: response[31:0] = 32'(settings.depth);
      ADDRESS_JOB_COUNT: response[31:0] = 32'(jobs_total);
      ADDRESS_RECORD_COUNT: response[31:0] = 32'(records_total);
      default: ;
    endcase
    if (address == ADDRESS_DROP_COUNT)
      expect_beat(response, CHECK_DROPS, drops_total, 1'b1);
    else if (address == ADDRESS_EXPANSION_COUNT)
      expect_beat(response, CHECK_EXPANSIONS, expansions_total, 1'b1);
    else if (address == ADDRESS_LANE_COUNT)
      expect_beat(response, CHECK_LANES, 0, 1'b1);
    else
      expect_beat(response, CHECK_EXACT, 0, 1'b1);
  endfunction

  function automatic void reference_ingress(input logic [127:0] beat);
    bit start;
    logic [1:0] index;
    logic [2:0] kind;
    start = beat[127];
    index = beat[126:125];
    kind = beat[124:122];
    if (start) begin
      if (in_descriptor)
        count_drop();
      in_descriptor = 1'b0;
      dropping = 1'b0;
      if (index != 2'd0 || kind > KIND_READ) begin
        count_drop();
        dropping = 1'b1;
      end else if (kind == KIND_JOB) begin
        in_descriptor = 1'b1;
        descriptor_next = 1;
        descriptor[0] = beat;
      end else begin
        packets_in++;
        if (kind == KIND_WRITE)
          reference_write(beat);
        else
          reference_read(beat);
      end
    end else if (in_descriptor) begin
      if (int'(index) == descriptor_next && kind == KIND_JOB) begin
        descriptor[index] = beat;
        descriptor_next++;
        if (descriptor_next == 3) begin
          in_descriptor = 1'b0;
          packets_in++;
          reference_job();
        end
      end else begin
        count_drop();
        in_descriptor = 1'b0;
        dropping = 1'b1;
      end
    end
  endfunction

  // output checking

  function automatic bit beat_matches(input expected_t item, input logic [63:0] beat, input longint high);
    case (int'(item.check))
      CHECK_DROPS, CHECK_EXPANSIONS:
        return beat[63:32] == item.data[63:32] && longint'(beat[31:0]) >= longint'(item.low)
               && longint'(beat[31:0]) <= high;
      CHECK_LANES:
        return beat[63:32] == item.data[63:32] && beat[31:0] >= 1 && beat[31:0] <= 64
               && (lane_count == 0 || beat[31:0] == lane_count);
      default:
        return beat == item.data;
    endcase
  endfunction

  function automatic string expectation(input expected_t item, input longint high);
    case (int'(item.check))
      CHECK_DROPS: return $sformatf("%s with DROP_COUNT in [%0d, %0d]", describe(item.data), item.low, high);
      CHECK_EXPANSIONS: return $sformatf("%s with EXPANSION_COUNT in [%0d, %0d]", describe(item.data), item.low, high);
      CHECK_LANES: return $sformatf("%s with LANE_COUNT from 1 to 64, steady", describe(item.data));
      default: return describe(item.data);
    endcase
  endfunction

  function automatic void compare_case(input expected_t item, input logic [63:0] beat, input bit bench_agrees,
                                       input longint high);
    logic [63:0] line;
    bit case_agrees;
    bit case_fits;
    if (case_position >= case_output_count) begin
      fail($sformatf("case %s: output beat %0d is beyond the case file's %0d beats: got %s", case_name,
                     case_position, case_output_count, describe(beat)));
      case_position++;
      return;
    end
    line = case_output[case_position][63:0];
    case_agrees = line == beat;
    case (int'(item.check))
      CHECK_DROPS, CHECK_EXPANSIONS: begin
        case_fits = beat_matches(item, line, high);
        if (!case_fits)
          fail($sformatf("case %s beat %0d: the case file differs from the bench: file %s, bench %s, DUT %s",
                         case_name, case_position, describe(line), expectation(item, high), describe(beat)));
      end
      CHECK_LANES:
        if (!case_agrees)
          fail($sformatf("case %s beat %0d: DUT and case file differ on LANE_COUNT: file %s, DUT %s", case_name,
                         case_position, describe(line), describe(beat)));
      default: begin
        case_fits = line == item.data;
        if (bench_agrees && !case_agrees)
          fail($sformatf("case %s beat %0d: the case file differs, DUT and bench agree: file %s, DUT %s", case_name,
                         case_position, describe(line), describe(beat)));
        else if (!bench_agrees && case_agrees)
          fail($sformatf("case %s beat %0d: the bench differs, DUT and case file agree: bench %s, DUT %s",
                         case_name, case_position, describe(item.data), describe(beat)));
        else if (!bench_agrees && case_fits)
          fail($sformatf("case %s beat %0d: the DUT differs from case file and bench: expected %s, got %s",
                         case_name, case_position, describe(line), describe(beat)));
        else if (!bench_agrees)
          fail($sformatf("case %s beat %0d: DUT, bench and case file all differ: file %s, bench %s, DUT %s",
                         case_name, case_position, describe(line), describe(item.data), describe(beat)));
      end
    endcase
    case_position++;
  endfunction

  function automatic void take_output(input logic [63:0] beat);
    expected_t item;
    bit agrees;
    beats_out++;
    if (discard_pending) begin
      if (!beat[61])
        fail($sformatf("after the core reset a beat with first = 0 continues an unfinished response: %s",
                       describe(beat)));
      else
        responses_discarded++;
      discard_pending = 1'b0;
    end
    if (expected.size() == 0) begin
      fail($sformatf("extra output beat, none expected: %s", describe(beat)));
      return;
    end
    item = expected.pop_front();
    agrees = beat_matches(item, beat, int'(item.check) == CHECK_DROPS ? offer_drops : offer_expansions);
    if (case_active)
      compare_case(item, beat, agrees, int'(item.check) == CHECK_DROPS ? offer_drops : offer_expansions);
    else if (!agrees)
      fail($sformatf("output beat %0d: expected %s, got %s", beats_out,
                     expectation(item, int'(item.check) == CHECK_DROPS ? offer_drops : offer_expansions),
                     describe(beat)));
    if (int'(item.check) == CHECK_LANES && agrees)
      lane_count = beat[31:0];
    response_open = !item.last;
    if (beat[61])
      last_response_start_cycle = core_cycle;
    if (beat[63:62] == OUT_END)
      last_end_cycle = core_cycle;
    if (beat[63:62] == OUT_REGISTER) begin
      register_value[beat[55:48]] = beat[31:0];
      register_seen[beat[55:48]] = 1'b1;
    end
  endfunction

  // core monitors and reset phase

  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) begin
      if (core_high > 0 || core_low == 0) begin
        core_low = 0;
        core_resets++;
      end
      core_low++;
      core_high = 0;
    end else if (core_low > 0 && core_high < 1000000) begin
      core_high++;
      if (core_high == 1)
        core_resets_released++;
    end
    core_resetting = (!rst_core_n && core_low >= 3) || (rst_core_n && core_high >= 1 && core_high <= 2);
    if (!rst_core_n && core_low == 3) begin
      reference_reset();
      core_checking = 1'b1;
    end

    if (core_resetting) begin
      if (core_checking && out_valid)
        fail($sformatf("out_valid is high at core edge %s", rst_core_n ? $sformatf("E%0d", core_high)
                                                                          : $sformatf("S%0d", core_low)));
      if (core_checking && in_ready)
        fail($sformatf("in_ready is high at core edge %s", rst_core_n ? $sformatf("E%0d", core_high)
                                                                         : $sformatf("S%0d", core_low)));
      out_holding = 1'b0;
    end else if (core_checking) begin
      if (out_holding && !out_valid)
        fail($sformatf("out_valid fell before the offered beat was taken: %s", describe(out_held)));
      else if (out_holding && out_data != out_held)
        fail($sformatf("out_data changed while the beat waited: offered %s, now %s", describe(out_held),
                       describe(out_data)));
      if (out_valid) begin
        if (!out_holding) begin
          offer_drops = drops_total;
          offer_expansions = expansions_total;
          out_held = out_data;
        end
        out_holding = !out_ready;
        if (out_ready) begin
          take_output(out_data);
          last_activity_cycle = core_cycle;
        end
      end else
        out_holding = 1'b0;
      if (rst_core_n && core_high == 4 && in_valid && !in_ready)
        fail("a beat offered since E1 is not taken by E4");
    end

    drive_taken = in_valid && in_ready;
    if (in_valid && !in_ready && !core_resetting)
      backpressure_cycles++;
    if (in_valid && in_ready && !core_resetting && core_checking) begin
      if (!rst_core_n)
        beats_lost++;
      else begin
        beats_in++;
        if (core_high == 3 || core_high == 4)
          release_takes++;
        if (first_take_cycle < 0)
          first_take_cycle = core_cycle;
        last_take_cycle = core_cycle;
        last_activity_cycle = core_cycle;
        reference_ingress(in_data);
      end
    end
  end

  // input driver, sink and reset release

  always @(negedge clk_core) begin
    if (drive_offering && (drive_taken || drive_abandon))
      drive_offering = 1'b0;
    drive_taken = 1'b0;
    drive_abandon = 1'b0;
    if (!drive_offering && !drive_have_next && drive_queue.size() > 0) begin
      drive_next = drive_queue.pop_front();
      drive_have_next = 1'b1;
      drive_wait = int'(drive_next.gap);
    end
    if (!drive_offering && drive_have_next && core_resets_released >= int'(drive_next.releases)) begin
      if (drive_wait > 0)
        drive_wait--;
      else begin
        drive_offering = 1'b1;
        drive_current = drive_next;
        drive_have_next = 1'b0;
        if (drive_current.reset_mark) begin
          rst_core_n = 1'b0;
          core_reset_length = 4;
        end
      end
    end
    in_valid = drive_offering;
    in_data = drive_offering ? drive_current.data : {random32(), random32(), random32(), random32()};

    case (sink_mode)
      SINK_RANDOM: out_ready = chance(sink_ready_percent);
      SINK_STALLS:
        if (stall_left > 0) begin
          stall_left--;
          out_ready = 1'b0;
        end else if (run_left > 0) begin
          run_left--;
          out_ready = chance(sink_ready_percent);
        end else begin
          stall_left = random_range(stall_shortest, stall_longest);
          run_left = random_range(10, 60);
          out_ready = 1'b0;
        end
      default: out_ready = 1'b1;
    endcase
    if (sink_block)
      out_ready = 1'b0;

    if (!rst_core_n && core_reset_length > 0 && core_high == 0 && core_low >= core_reset_length)
      rst_core_n = 1'b1;
  end

  // pass-through

  function automatic logic [271:0] random_map();
    logic [287:0] bits;
    for (int word = 0; word < 9; word++)
      bits[32 * word +: 32] = random32();
    return bits[271:0];
  endfunction

  always @(negedge clk_fabric) begin
    case (map_mode)
      MAP_WALKING_ONES: map_in = 272'd1 << (map_step % 272);
      MAP_WALKING_ZEROS: map_in = ~(272'd1 << (map_step % 272));
      default: map_in = random_map();
    endcase
    map_step++;
    if (!rst_fabric_n && fabric_reset_length > 0 && fabric_high == 0 && fabric_low >= fabric_reset_length)
      rst_fabric_n = 1'b1;
  end

  always @(posedge clk_fabric) begin
    logic [271:0] wanted;
    bit clear;
    fabric_cycle++;
    if (!rst_fabric_n) begin
      if (fabric_high > 0 || fabric_low == 0) begin
        fabric_low = 0;
        fabric_resets++;
      end
      fabric_low++;
      fabric_high = 0;
    end else if (fabric_low > 0 && fabric_high < 1000000)
      fabric_high++;
    clear = (!rst_fabric_n && fabric_low >= 3) || (rst_fabric_n && fabric_high >= 1 && fabric_high <= 2);
    map_history[2] = map_history[1];
    map_history[1] = map_history[0];
    map_history[0] = map_in;
    clear_history[2] = clear_history[1];
    clear_history[1] = clear_history[0];
    clear_history[0] = clear;
    if (fabric_checking) begin
      wanted = clear_history[1] || clear_history[2] ? '0 : map_history[2];
      passthrough_checks++;
      // the value taken at S1 may still show at S3, or the stages may already read 0
      if (map_out != wanted && !(!rst_fabric_n && fabric_low == 3 && map_out == '0))
        fail($sformatf("map_out at fabric cycle %0d (%s): expected %h, got %h", fabric_cycle,
                       rst_fabric_n ? $sformatf("E%0d", fabric_high) : $sformatf("S%0d", fabric_low), wanted,
                       map_out));
    end
    if (!rst_fabric_n && fabric_low == 3)
      fabric_checking = 1'b1;
  end

  // stimulus

  function automatic void send(input logic [127:0] beat, input int gap = -1, input bit reset_mark = 1'b0,
                               input int releases = 0);
    stimulus_t item;
    item.data = beat;
    item.gap = 16'(gap >= 0 ? gap : chance(gap_percent) ? random_range(1, gap_longest) : 0);
    item.reset_mark = reset_mark;
    item.releases = 16'(releases);
    drive_queue.push_back(item);
  endfunction

  function automatic void send_write(input logic [7:0] address, input logic [31:0] value, input int gap = -1);
    send(write_beat(address, value), gap);
    if (address <= ADDRESS_ORIGIN_Z)
      plan_origin[address] = wrap_signed(longint'(value[17:0]), 18);
    else if (address == ADDRESS_DEPTH && value >= 1 && value <= 9)
      plan_depth = int'(value);
  endfunction

  function automatic void send_read(input logic [7:0] address, input logic [7:0] tag = 8'h00, input int gap = -1);
    send(read_beat(address, tag == 8'h00 ? 8'(random32()) : tag), gap);
  endfunction

  function automatic void identity(output longint rotation[9]);
    for (int index = 0; index < 9; index++)
      rotation[index] = index % 4 == 0 ? UNIT : 0;
  endfunction

  // signed axis permutation with entries of exactly one unit
  function automatic void random_permutation(output longint rotation[9]);
    int order[3];
    order[0] = random_range(0, 2);
    order[1] = (order[0] + random_range(1, 2)) % 3;
    order[2] = 3 - order[0] - order[1];
    for (int index = 0; index < 9; index++)
      rotation[index] = 0;
    for (int i = 0; i < 3; i++)
      rotation[3 * i + order[i]] = chance(50) ? UNIT : -UNIT;
  endfunction

  function automatic void random_rotation(output longint rotation[9]);
    real u1;
    real u2;
    real u3;
    real w;
    real x;
    real y;
    real z;
    real matrix[9];
    int choice;
    choice = random_range(0, 9);
    if (choice == 0) begin
      identity(rotation);
      return;
    end
    if (choice == 1) begin
      random_permutation(rotation);
      return;
    end
    u1 = random_unit();
    u2 = random_unit();
    u3 = random_unit();
    w = $sqrt(1.0 - u1) * $sin(6.283185307179586 * u2);
    x = $sqrt(1.0 - u1) * $cos(6.283185307179586 * u2);
    y = $sqrt(u1) * $sin(6.283185307179586 * u3);
    z = $sqrt(u1) * $cos(6.283185307179586 * u3);
    matrix[0] = 1.0 - 2.0 * (y * y + z * z);
    matrix[1] = 2.0 * (x * y - z * w);
    matrix[2] = 2.0 * (x * z + y * w);
    matrix[3] = 2.0 * (x * y + z * w);
    matrix[4] = 1.0 - 2.0 * (x * x + z * z);
    matrix[5] = 2.0 * (y * z - x * w);
    matrix[6] = 2.0 * (x * z - y * w);
    matrix[7] = 2.0 * (y * z + x * w);
    matrix[8] = 1.0 - 2.0 * (x * x + y * y);
    for (int index = 0; index < 9; index++) begin
      rotation[index] = longint'($rtoi(matrix[index] * 65536.0 + (matrix[index] < 0.0 ? -0.5 : 0.5)));
      if (rotation[index] > UNIT)
        rotation[index] = UNIT;
      if (rotation[index] < -UNIT)
        rotation[index] = -UNIT;
    end
  endfunction

  function automatic void send_job(input logic [7:0] tag, input longint center[3], input longint half[3],
                                   input longint rotation[9], input int gap = -1);
    logic [127:0] beats[3];
    job_beats(tag, center, half, rotation, beats);
    send(beats[0], gap);
    send(beats[1], gap);
    send(beats[2], gap);
  endfunction

  // legal job with half-extents up to size_percent of a leaf side
  function automatic void send_random_job(input int size_percent, input int low = 0, input int high = 131071,
                                          input int gap = -1, input int smallest_percent = 0);
    longint center[3];
    longint half[3];
    longint rotation[9];
    longint leaf;
    longint largest;
    int first;
    int last;
    leaf = 64'sd1 <<< (17 - (plan_small ? 9 : plan_depth));
    largest = leaf * size_percent / 100;
    if (largest > 32768)
      largest = 32768;
    for (int m = 0; m < 3; m++) begin
      half[m] = random_range(int'(leaf * smallest_percent / 100), int'(largest));
      first = plan_origin[m] + low < -131072 ? int'(-131072 - plan_origin[m]) : low;
      last = plan_origin[m] + high > 131071 ? int'(131071 - plan_origin[m]) : high;
      center[m] = plan_origin[m] + random_range(first, last);
    end
    random_rotation(rotation);
    send_job(8'(random32()), center, half, rotation, gap);
  endfunction

  // A box with world-aligned axes whose face lies exactly at the bound of the nodes of one level beside a
  // plane of that level, so that the lanes compare a projection equal to its bound on every axis that the
  // face meets. The box is centred on planes of the same level on the other two axes, which puts the nodes
  // that it touches in all four octants around the plane.
  function automatic void send_touching_job(input int level, input int axis, input bit above, input int gap = -1);
    longint center[3];
    longint half[3];
    longint rotation[9];
    longint side;
    longint leaf;
    longint largest;
    longint radius;
    longint reach;
    longint offset;
    int planes;
    side = 64'sd1 <<< (17 - level);
    leaf = 64'sd1 <<< (17 - plan_depth);
    largest = leaf * 2 > 32768 ? 32768 : leaf * 2;
    planes = 1 << (level - 1);
    if (chance(50))
      identity(rotation);
    else
      random_permutation(rotation);
    for (int m = 0; m < 3; m++)
      half[m] = random_range(0, int'(largest));
    radius = 0;
    for (int j = 0; j < 3; j++)
      radius += half[j] * magnitude(rotation[3 * axis + j]);
    reach = (radius >> 16) + 3 * level + 3;

    // the plane on the touching axis keeps the box inside the workspace
    for (int m = 0; m < 3; m++) begin
      offset = side * (2 * random_range(0, planes - 1) + 1);
      if (m == axis) begin
        offset = above ? offset + reach : offset - reach;
        if (offset < 0)
          offset += 2 * side * ((-offset + 2 * side - 1) / (2 * side));
        if (offset > 131071)
          offset -= 2 * side * ((offset - 131071 + 2 * side - 1) / (2 * side));
      end
      center[m] = plan_origin[m] + offset;
    end
    send_job(8'(random32()), center, half, rotation, gap);
  endfunction

  function automatic logic [7:0] random_address();
    logic [7:0] addresses [14] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h04, 8'h0f,
                                   8'h15, 8'h80, 8'hff};
    return addresses[random_range(0, 13)];
  endfunction

  function automatic void send_broken();
    logic [127:0] beat;
    logic [127:0] beats[3];
    longint center[3];
    longint half[3];
    longint rotation[9];
    int variant;
    variant = random_range(0, 6);
    for (int m = 0; m < 3; m++) begin
      center[m] = plan_origin[m] + random_range(0, 131071);
      half[m] = random_range(0, 300);
    end
    random_rotation(rotation);
    job_beats(8'(random32()), center, half, rotation, beats);
    case (variant)
      0: begin
        beat = {random32(), random32(), random32(), random32()};
        beat[127:122] = {1'b1, 2'd0, 3'(random_range(3, 7))};
        send(beat);
        repeat (random_range(0, 2)) begin
          beats[1][126:125] = 2'(random_range(0, 3));
          send(beats[1]);
        end
      end
      1: begin
        beat = random_range(0, 1) == 0 ? beats[0] : read_beat(random_address(), 8'(random32()));
        beat[126:125] = 2'(random_range(1, 3));
        send(beat);
      end
      2: begin
        send(beats[0]);
        if (chance(50))
          send(beats[1]);
      end
      3: begin
        send(beats[0]);
        beats[1][126:125] = chance(50) ? 2'd2 : 2'd3;
        if (chance(30)) begin
          beats[1][126:125] = 2'd1;
          beats[1][124:122] = 3'(random_range(1, 7));
        end
        send(beats[1]);
        if (chance(50))
          send(beats[2]);
      end
      4: begin
        send(beats[0]);
        send(beats[1]);
        beats[2][126:125] = chance(50) ? 2'd1 : 2'd0;
        send(beats[2]);
      end
      5: begin
        beat = beats[random_range(1, 2)];
        beat[126:125] = 2'(random_range(0, 3));
        send(beat);
      end
      default: begin
        send(beats[0]);
        send(beats[1]);
        send(beats[2]);
        send(beats[2]);
      end
    endcase
  endfunction

  function automatic void send_random_packet(input bit origins, input bit broken, input int size_percent);
    int pick;
    int value;
    pick = random_range(0, 99);
    if (pick < 55)
      send_random_job(size_percent);
    else if (pick < 67) begin
      value = random_range(0, 99);
      if (value < 45)
        send_write(ADDRESS_DEPTH, 32'(random_range(1, 9)));
      else if (value < 60)
        send_write(ADDRESS_DEPTH, chance(50) ? 32'(random_range(10, 15)) : chance(50) ? 32'd0 : 32'h0001_0004);
      else if (value < 85 && origins)
        send_write(8'(random_range(0, 2)), chance(20) ? 32'(random_range(-131072, 0)) | 32'hfffc_0000
                                                      : 32'(random_range(-131072, 0)));
      else
        send_write(random_address() | 8'h10, random32());
    end else if (pick < 85 || !broken)
      send_read(random_address());
    else
      send_broken();
  endfunction

  // waiting

  function automatic bit idle();
    return drive_queue.size() == 0 && !drive_offering && !drive_have_next && expected.size() == 0 && !out_valid;
  endfunction

  task automatic wait_idle(input int settle = 16);
    int quiet;
    quiet = 0;
    last_activity_cycle = core_cycle;
    while (quiet < settle) begin
      @(negedge clk_core);
      quiet = idle() ? quiet + 1 : 0;
      if (core_cycle - last_activity_cycle > 20000) begin
        fail($sformatf("time-out: no beat taken at either port for 20000 cycles, %0d beats still expected, %0d still to send",
                       expected.size(), drive_queue.size() + int'(drive_offering) + int'(drive_have_next)), 1'b1);
        finish_run();
      end
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic core_reset_now(input int length);
    @(negedge clk_core);
    core_reset_length = length;
    rst_core_n = 1'b0;
    wait (rst_core_n);
  endtask

  // pin edges land at a random point between a falling and the next rising edge
  task automatic core_reset_pulse(input int length);
    @(negedge clk_core);
    core_reset_length = 0;
    #(random_unit() * (core_period / 2.0 - 0.05));
    rst_core_n = 1'b0;
    repeat (length) @(posedge clk_core);
    @(negedge clk_core);
    #(random_unit() * (core_period / 2.0 - 0.05));
    rst_core_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(input int length);
    @(negedge clk_fabric);
    fabric_reset_length = 0;
    #(random_unit() * (fabric_period / 2.0 - 0.05));
    rst_fabric_n = 1'b0;
    repeat (length) @(posedge clk_fabric);
    @(negedge clk_fabric);
    #(random_unit() * (fabric_period / 2.0 - 0.05));
    rst_fabric_n = 1'b1;
  endtask

  bit traffic_on;
  bit traffic_origins;
  bit traffic_broken;
  int traffic_size;

  task automatic traffic();
    while (traffic_on) begin
      if (drive_queue.size() < 6)
        send_random_packet(traffic_origins, traffic_broken, traffic_size);
      @(negedge clk_core);
    end
  endtask

  // case files

  // each case file starts from reset values
  task automatic play_case(input string name);
    string path;
    if (beats_in > 0) begin
      core_reset_now(4);
      wait (core_high >= 4);
    end
    case_name = name;
    for (int line = 0; line < CASE_INPUT_LINES; line++)
      case_input[line] = {1'b1, 128'd0};
    for (int line = 0; line < CASE_OUTPUT_LINES; line++)
      case_output[line] = {1'b1, 64'd0};
    path = {"tests/cases/", name, ".in.hex"};
    $readmemh(path, case_input);
    path = {"tests/cases/", name, ".out.hex"};
    $readmemh(path, case_output);
    case_input_count = 0;
    while (case_input_count < CASE_INPUT_LINES && !case_input[case_input_count][128])
      case_input_count++;
    case_output_count = 0;
    while (case_output_count < CASE_OUTPUT_LINES && !case_output[case_output_count][64])
      case_output_count++;
    if (case_input_count == 0 || case_output_count == 0) begin
      fail($sformatf("case %s has no input or no output beats", name), 1'b1);
      finish_run();
    end
    $display("case %s: %0d input beats, %0d output beats", name, case_input_count, case_output_count);
    case_position = 0;
    case_active = 1'b1;
    for (int line = 0; line < case_input_count; line++)
      send(case_input[line][127:0], 0);
    wait_idle();
    if (case_position != case_output_count)
      fail($sformatf("case %s: the DUT sent %0d of the case file's %0d output beats", name, case_position,
                     case_output_count), 1'b1);
    case_active = 1'b0;
  endtask

  // runs

  task automatic run_workload();
    real rate;
    longint cycles;
    play_case("workload");
    send_read(ADDRESS_EXPANSION_COUNT, 8'he3, 0);
    send_read(ADDRESS_LANE_COUNT, 8'he4, 0);
    wait_idle();
    cycles = last_end_cycle - first_take_cycle;
    if (!register_seen[ADDRESS_EXPANSION_COUNT] || !register_seen[ADDRESS_LANE_COUNT] || cycles <= 0) begin
      fail("the node rate cannot be formed: no EXPANSION_COUNT or LANE_COUNT response, or no job ended");
      return;
    end
    rate = 100.0 * real'(register_value[ADDRESS_EXPANSION_COUNT])
           / (real'(cycles) * real'(register_value[ADDRESS_LANE_COUNT]) / 8.0);
    $display("workload: %0d expansions, %0d lanes, %0d cycles from the first beat taken to the last end-of-job beat",
             register_value[ADDRESS_EXPANSION_COUNT], register_value[ADDRESS_LANE_COUNT], cycles);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE node_rate_pct %0.2f", rate);
    if (rate < 60.0)
      fail($sformatf("node rate %0.2f%% is below 60%%", rate));
  endtask

  task automatic send_all_settings();
    send_write(ADDRESS_ORIGIN_X, 32'd0);
    send_write(ADDRESS_ORIGIN_Y, 32'd0);
    send_write(ADDRESS_ORIGIN_Z, 32'd0);
    send_write(ADDRESS_DEPTH, 32'd9);
  endtask

  task automatic run_directed();
    longint center[3];
    longint half[3];
    longint rotation[9];
    int depths[4] = '{1, 2, 3, 9};

    play_case("directed");
    play_case("tangent");
    play_case("wrap");
    play_case("mixed");
    play_case("backtrack");
    core_reset_now(4);
    wait (core_high >= 4);
    gap_percent = 20;
    gap_longest = 3;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 70;
    send_all_settings();

    // every register, and addresses that none uses
    for (int address = 0; address < 256; address += (address < 8'h16 ? 1 : 37))
      send_read(8'(address));

    // a write and a read on one register, in both orders
    send_read(ADDRESS_ORIGIN_X);
    send_write(ADDRESS_ORIGIN_X, 32'h0001_2345);
    send_read(ADDRESS_ORIGIN_X);
    send_write(ADDRESS_ORIGIN_X, 32'hfffe_0000);
    send_read(ADDRESS_ORIGIN_X);
    send_write(ADDRESS_ORIGIN_Y, 32'h5555_7fff);
    send_read(ADDRESS_ORIGIN_Y);
    send_read(ADDRESS_DEPTH);
    send_write(ADDRESS_DEPTH, 32'd4);
    send_read(ADDRESS_DEPTH);
    send_write(ADDRESS_DEPTH, 32'h0000_0104);
    send_read(ADDRESS_DEPTH);
    send_write(ADDRESS_ORIGIN_X, 32'hfffe_8000);
    send_write(ADDRESS_ORIGIN_Y, 32'hffff_0000);
    send_write(ADDRESS_ORIGIN_Z, 32'h0000_1000);
    for (int count = 0; count < 3; count++)
      send_random_job(120);
    send_read(ADDRESS_DROP_COUNT);

    // writes to read-only and unused addresses are dropped
    for (int address = 8'h10; address <= 8'h14; address++)
      send_write(8'(address), 32'h0000_0007);
    send_write(8'h05, 32'h1);
    send_write(8'hff, 32'h1);
    send_read(ADDRESS_LANE_COUNT);
    send_read(ADDRESS_JOB_COUNT);
    send_read(ADDRESS_DROP_COUNT);
    wait_idle();

    // depths 1, 2, 3 and 9
    send_all_settings();
    foreach (depths[index]) begin
      send_write(ADDRESS_DEPTH, 32'(depths[index]));
      send_read(ADDRESS_DEPTH);
      for (int count = 0; count < 4; count++)
        send_random_job(index == 3 ? 150 : 60);
      send_read(ADDRESS_RECORD_COUNT);
    end

    // writes behind a long job apply only to the jobs after them
    send_write(ADDRESS_DEPTH, 32'd9);
    center = '{40000, 50000, 60000};
    half = '{1500, 900, 1200};
    random_rotation(rotation);
    send_job(8'h5a, center, half, rotation);
    send_write(ADDRESS_DEPTH, 32'd5);
    send_write(ADDRESS_ORIGIN_X, 32'h0000_0400);
    send_read(ADDRESS_DEPTH);
    send_job(8'h5a, center, half, rotation);
    send_read(ADDRESS_ORIGIN_X);
    send_write(ADDRESS_DEPTH, 32'd7);
    send_job(8'h5a, center, half, rotation);
    send_write(ADDRESS_ORIGIN_X, 32'd0);

    // edges of the legal range
    send_write(ADDRESS_DEPTH, 32'd2);
    center = '{0, 131071, 0};
    half = '{32768, 0, 32768};
    identity(rotation);
    send_job(8'h01, center, half, rotation);
    rotation = '{UNIT, -UNIT, UNIT, -UNIT, UNIT, -UNIT, UNIT, UNIT, -UNIT};
    send_job(8'h02, center, half, rotation);
    send_write(ADDRESS_DEPTH, 32'd9);
    center = '{131071, 131071, 131071};
    half = '{0, 0, 0};
    identity(rotation);
    send_job(8'h03, center, half, rotation);
    center = '{256 * 77, 256 * 91 + 255, 256 * 3 + 128};
    send_job(8'h04, center, half, rotation);

    // faces exactly at the bound, at every level, on every world axis, from both sides
    for (int level = 1; level <= 9; level++)
      for (int axis = 0; axis < 3; axis++)
        for (int above = 0; above < 2; above++)
          send_touching_job(level, axis, above == 1);

    send_read(ADDRESS_JOB_COUNT);
    send_read(ADDRESS_RECORD_COUNT);
    send_read(ADDRESS_EXPANSION_COUNT);
    send_read(ADDRESS_DROP_COUNT);
    wait_idle();
  endtask

  task automatic run_random();
    int packets;
    gap_percent = 30;
    gap_longest = 4;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 60;
    send_write(ADDRESS_ORIGIN_X, 32'(random_range(-131072, 0)));
    send_write(ADDRESS_ORIGIN_Y, 32'(random_range(-131072, 0)));
    send_write(ADDRESS_ORIGIN_Z, 32'(random_range(-131072, 0)));
    packets = 260;
    for (int count = 0; count < packets; count++) begin
      send_random_packet(1'b1, 1'b1, 150);
      if (chance(15))
        send_touching_job(random_range(1, plan_depth), random_range(0, 2), chance(50));
      while (drive_queue.size() > 24)
        @(negedge clk_core);
    end
    send_read(ADDRESS_JOB_COUNT);
    send_read(ADDRESS_RECORD_COUNT);
    send_read(ADDRESS_DROP_COUNT);
    send_read(ADDRESS_EXPANSION_COUNT);
    wait_idle();
  endtask

  task automatic run_stalls();
    gap_percent = 0;
    sink_mode = SINK_STALLS;
    sink_ready_percent = 85;
    stall_shortest = 40;
    stall_longest = 300;
    send_write(ADDRESS_DEPTH, 32'd6);
    for (int count = 0; count < 56; count++) begin
      send_random_job(300, 20000, 110000, -1, 150);
      if (count % 8 == 7)
        send_read(ADDRESS_RECORD_COUNT);
    end
    send_read(ADDRESS_JOB_COUNT);
    send_read(ADDRESS_EXPANSION_COUNT);
    wait_idle();
    if (backpressure_cycles == 0)
      fail("the input was never held back, so the queues never filled");
  endtask

  task automatic run_depths();
    logic [31:0] values[7] = '{32'd0, 32'd1, 32'd2, 32'd9, 32'd10, 32'd15, 32'h0001_0003};
    gap_percent = 10;
    gap_longest = 2;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 80;
    foreach (values[index]) begin
      send_write(ADDRESS_DEPTH, values[index]);
      send_random_job(100);
      send_read(ADDRESS_DEPTH);
      send_read(ADDRESS_DROP_COUNT);
      wait_idle();
    end
    if (drops_seen != 4)
      fail($sformatf("the bench counted %0d dropped depth writes, not 4", drops_seen));
  endtask

  task automatic after_reset_traffic(input int releases);
    send_read(ADDRESS_DEPTH, 8'h00, 0);
    drive_queue[drive_queue.size() - 1].releases = 16'(releases);
    send_read(ADDRESS_JOB_COUNT, 8'h00, 0);
    send_random_job(150, 0, 131071, 0);
    send_read(ADDRESS_ORIGIN_X, 8'h00, 0);
    send_random_job(150, 0, 131071, 0);
    send_read(ADDRESS_DROP_COUNT, 8'h00, 0);
    send_read(ADDRESS_RECORD_COUNT, 8'h00, 0);
  endtask

  task automatic reset_at_beat(input int beat_index, input int kind);
    logic [127:0] beats[3];
    longint center[3];
    longint half[3];
    longint rotation[9];
    center = '{30000, 70000, 100000};
    half = '{700, 300, 500};
    random_rotation(rotation);
    job_beats(8'h77, center, half, rotation, beats);
    if (kind == 1)
      beats[0] = write_beat(ADDRESS_DEPTH, 32'd3);
    else if (kind == 2)
      beats[0] = read_beat(ADDRESS_JOB_COUNT, 8'h99);
    send_read(ADDRESS_JOB_COUNT, 8'h00, 0);
    for (int index = 0; index < beat_index; index++)
      send(beats[index], 0);
    send(beats[beat_index], 0, 1'b1);
    after_reset_traffic(core_resets_released + 1);
    wait_idle();
  endtask

  // A reset of minimum length at each cycle of a window over the walks that follow a start, with all 12
  // slots taken and the job in slot 2 the oldest. The loop pipeline keeps its slot numbers through the
  // reset, so a walk issued just before it must not come back to life; the first read after the reset
  // finds no expansion.
  task automatic reset_during_walks();
    sink_mode = SINK_READY;
    gap_percent = 0;
    abandon_at_reset = 1'b1;
    core_reset_now(4);
    plan_depth = 9;
    send_read(ADDRESS_EXPANSION_COUNT, 8'h00, 0);
    drive_queue[drive_queue.size() - 1].releases = 16'(core_resets_released + 1);
    wait_idle();
    for (int delay = 0; delay < 48; delay++) begin
      // slot 0 answered the last read, slot 1 takes this one and slots 2 to 11 and 0 the jobs
      send_read(ADDRESS_DEPTH, 8'h00, 0);
      send_random_job(400, 0, 131071, 0, 150);
      for (int count = 0; count < 10; count++)
        send_random_job(150, 0, 131071, 0);
      wait (drive_queue.size() == 0 && !drive_have_next && !drive_offering);
      wait_core(delay);
      core_reset_now(4);
      plan_depth = 9;
      send_read(ADDRESS_EXPANSION_COUNT, 8'h00, 0);
      drive_queue[drive_queue.size() - 1].releases = 16'(core_resets_released + 1);
      wait_idle();
    end
    abandon_at_reset = 1'b0;
  endtask

  task automatic run_core_reset();
    longint center[3];
    longint half[3];
    longint rotation[9];
    int mark;
    abandon_at_reset = 1'b1;
    sink_mode = SINK_READY;
    gap_percent = 0;
    plan_depth = 9;

    // at each beat of a descriptor and of one-beat packets
    for (int beat_index = 0; beat_index < 3; beat_index++)
      reset_at_beat(beat_index, 0);
    reset_at_beat(0, 1);
    reset_at_beat(0, 2);

    if (release_takes < 5)
      fail($sformatf("only %0d beats offered from E1 were taken at E3 or E4", release_takes));

    // in the middle of a long response
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 50;
    send_write(ADDRESS_DEPTH, 32'd7, 0);
    center = '{60000, 60000, 60000};
    half = '{6000, 5000, 4000};
    random_rotation(rotation);
    send_job(8'h31, center, half, rotation, 0);
    mark = int'(beats_out);
    wait (beats_out >= mark + 20);
    core_reset_now(4);
    plan_depth = 9;
    after_reset_traffic(core_resets_released + 1);
    wait_idle();
    if (responses_discarded == 0)
      fail("the reset in mid-response left no unfinished response to discard");

    // with a register response waiting on a stalled sink
    sink_block = 1'b1;
    send_read(ADDRESS_EXPANSION_COUNT, 8'h00, 0);
    wait (out_valid);
    wait_core(3);
    core_reset_now(4);
    sink_block = 1'b0;
    after_reset_traffic(core_resets_released + 1);
    wait_idle();

    // in random traffic, at the minimum length and longer
    abandon_at_reset = 1'b0;
    gap_percent = 20;
    gap_longest = 3;
    sink_ready_percent = 70;
    traffic_origins = 1'b0;
    traffic_broken = 1'b1;
    traffic_size = 120;
    for (int round = 0; round < 3; round++) begin
      traffic_on = 1'b1;
      fork
        traffic();
      join_none
      wait_core(random_range(150, 400));
      core_reset_now(round == 2 ? 9 : 4);
      plan_depth = 9;
      wait_core(random_range(200, 400));
      traffic_on = 1'b0;
      wait_idle();
    end

    reset_during_walks();
  endtask

  task automatic run_fabric_reset();
    gap_percent = 20;
    gap_longest = 3;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 70;
    traffic_origins = 1'b1;
    traffic_broken = 1'b1;
    traffic_size = 120;
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    for (int round = 0; round < 4; round++) begin
      wait_core(random_range(100, 300));
      fabric_reset_pulse(4);
    end
    wait_core(100);
    traffic_on = 1'b0;
    wait_idle();
  endtask

  task automatic run_both_resets();
    int core_delay;
    int fabric_delay;
    gap_percent = 20;
    gap_longest = 3;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 70;
    traffic_origins = 1'b0;
    traffic_broken = 1'b1;
    traffic_size = 120;
    for (int round = 0; round < 4; round++) begin
      traffic_on = 1'b1;
      fork
        traffic();
      join_none
      wait_core(random_range(100, 300));
      core_delay = random_range(0, 12);
      fabric_delay = random_range(0, 12);
      fork
        begin
          wait_core(core_delay);
          core_reset_pulse(4);
        end
        begin
          repeat (fabric_delay) @(negedge clk_fabric);
          fabric_reset_pulse(4);
        end
      join
      plan_depth = 9;
      wait_core(random_range(100, 300));
      traffic_on = 1'b0;
      wait_idle();
    end
  endtask

  task automatic run_passthrough();
    sink_mode = SINK_READY;
    gap_percent = 0;
    for (int count = 0; count < 4; count++)
      send_random_job(100);
    repeat (300) @(posedge clk_fabric);
    @(negedge clk_fabric);
    map_step = 0;
    map_mode = MAP_WALKING_ONES;
    repeat (272) @(negedge clk_fabric);
    map_step = 0;
    map_mode = MAP_WALKING_ZEROS;
    repeat (272) @(negedge clk_fabric);
    map_mode = MAP_RANDOM;
    repeat (100) @(negedge clk_fabric);
    wait_idle();
    if (passthrough_checks < 900)
      fail($sformatf("only %0d pass-through cycles were checked", passthrough_checks));
  endtask

  task automatic measure_point_job(input int depth, output longint latency);
    longint center[3];
    longint half[3];
    longint rotation[9];
    longint records_before;
    send_write(ADDRESS_DEPTH, 32'(depth), 0);
    wait_idle();
    center = '{256 * 137 + 128, 256 * 300 + 128, 256 * 45 + 128};
    half = '{0, 0, 0};
    identity(rotation);
    records_before = records_expected;
    send_job(8'h42, center, half, rotation, 0);
    wait_idle();
    latency = last_response_start_cycle - last_job_beat_cycle;
    if (records_expected != records_before + 1)
      fail($sformatf("the point job at depth %0d should give one record, the bench expects %0d", depth,
                     records_expected - records_before));
  endtask

  task automatic run_loop_latency();
    longint deep;
    longint shallow;
    sink_mode = SINK_READY;
    gap_percent = 0;
    measure_point_job(9, deep);
    measure_point_job(3, shallow);
    $display("loop latency: %0d cycles at depth 9, %0d cycles at depth 3, difference %0d (at most 42)", deep,
             shallow, deep - shallow);
    if (deep - shallow > 42)
      fail($sformatf("latency grows by %0d cycles from depth 3 to depth 9, more than 7 per level", deep - shallow));
    if (deep <= 0 || shallow <= 0)
      fail("a latency could not be measured");
  endtask

  task automatic framing_group_end();
    send_read(ADDRESS_DEPTH);
    send_random_job(150);
    send_read(ADDRESS_DROP_COUNT);
    wait_idle();
  endtask

  task automatic run_framing();
    logic [127:0] beats[3];
    logic [127:0] beat;
    longint center[3];
    longint half[3];
    longint rotation[9];
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 80;
    gap_percent = 20;
    gap_longest = 2;
    play_case("framing");
    send_all_settings();
    center = '{10000, 20000, 30000};
    half = '{400, 200, 300};
    random_rotation(rotation);
    job_beats(8'h66, center, half, rotation, beats);

    // unknown kinds, each followed by stray beats
    for (int kind = 3; kind < 8; kind++) begin
      beat = write_beat(8'h03, 32'd2);
      beat[124:122] = 3'(kind);
      send(beat);
      send(beats[1]);
      send(beats[2]);
    end
    framing_group_end();

    // start beats with a wrong index
    for (int index = 1; index < 4; index++) begin
      beat = beats[0];
      beat[126:125] = 2'(index);
      send(beat);
      beat = read_beat(ADDRESS_JOB_COUNT, 8'h10);
      beat[126:125] = 2'(index);
      send(beat);
      beat = write_beat(ADDRESS_DEPTH, 32'd2);
      beat[126:125] = 2'(index);
      send(beat);
    end
    framing_group_end();

    // truncated descriptors
    send(beats[0]);
    send_read(ADDRESS_DROP_COUNT);
    send(beats[0]);
    send(beats[1]);
    send_write(ADDRESS_DEPTH, 32'd8);
    send(beats[0]);
    send(beats[0]);
    send(beats[1]);
    send(beats[2]);
    framing_group_end();

    // wrong index or kind inside a descriptor
    for (int variant = 0; variant < 6; variant++) begin
      send(beats[0]);
      beat = variant < 3 ? beats[1] : beats[2];
      case (variant)
        0: beat[126:125] = 2'd2;
        1: beat[126:125] = 2'd0;
        2: beat[124:122] = 3'd2;
        3: beat[126:125] = 2'd1;
        4: beat[126:125] = 2'd3;
        default: beat[124:122] = 3'd5;
      endcase
      if (variant >= 3)
        send(beats[1]);
      send(beat);
      send(beats[2]);
    end
    framing_group_end();

    // stray beats with no descriptor in progress
    send(beats[1]);
    send(beats[2]);
    send(beats[0]);
    send(beats[1]);
    send(beats[2]);
    send(beats[2]);
    send(beats[1]);
    beat = beats[1];
    beat[124:122] = 3'd6;
    send(beat);
    framing_group_end();

    // an unfinished descriptor ended by an unknown kind counts twice
    send(beats[0]);
    beat = read_beat(ADDRESS_DEPTH, 8'h21);
    beat[124:122] = 3'd4;
    send(beat);
    framing_group_end();

    // reserved bits set on good packets are ignored
    beat = beats[0];
    beat[121:120] = 2'b11;
    beat[111:108] = 4'hf;
    send(beat);
    beat = beats[1];
    beat[121:108] = 14'h3fff;
    send(beat);
    beat = beats[2];
    beat[121:54] = {random32(), random32(), 4'h9};
    send(beat);
    beat = write_beat(ADDRESS_DEPTH, 32'd8);
    beat[121:120] = 2'b10;
    beat[111:32] = {random32(), random32(), 16'h5a5a};
    send(beat);
    plan_depth = 8;
    beat = read_beat(ADDRESS_DEPTH, 8'h3c);
    beat[121:120] = 2'b01;
    beat[103:0] = {random32(), random32(), random32(), 8'ha5};
    send(beat);
    send(beats[0]);
    send(beats[1]);
    send(beats[2]);
    send_write(ADDRESS_DEPTH, 32'd9);
    framing_group_end();

    // a core reset at each beat of a descriptor, the rest of it sent after release
    abandon_at_reset = 1'b1;
    for (int beat_index = 0; beat_index < 3; beat_index++) begin
      for (int index = 0; index < beat_index; index++)
        send(beats[index], 0);
      send(beats[beat_index], 0, 1'b1);
      for (int index = beat_index + 1; index < 3; index++)
        send(beats[index], 0, 1'b0, core_resets_released + 1);
      send_read(ADDRESS_DROP_COUNT, 8'h00, 0);
      drive_queue[drive_queue.size() - 1].releases = 16'(core_resets_released + 1);
      plan_depth = 9;
      framing_group_end();
    end
    abandon_at_reset = 1'b0;

    send_read(ADDRESS_JOB_COUNT);
    send_read(ADDRESS_DROP_COUNT);
    wait_idle();
  endtask

  // start and end

  task automatic finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    $display("SUMMARY test=%s seed=%0d core_cycles=%0d beats_in=%0d beats_lost=%0d packets=%0d jobs=%0d records=%0d beats_out=%0d drops=%0d backpressure=%0d core_resets=%0d taken_at_E3_E4=%0d fabric_resets=%0d passthrough_checks=%0d discarded=%0d errors=%0d",
             test_name, seed, core_cycle, beats_in, beats_lost, packets_in, jobs_in, records_expected, beats_out,
             drops_seen, backpressure_cycles, core_resets, release_takes, fabric_resets, passthrough_checks,
             responses_discarded, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // half periods rounded to the picosecond so that the period comes out exact
  task automatic core_clock();
    real high;
    high = real'($rtoi(core_period * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(core_period - high);
      clk_core = 1'b1;
      #(high);
      clk_core = 1'b0;
    end
  endtask

  task automatic fabric_clock();
    real high;
    high = real'($rtoi(fabric_period * 500.0 + 0.5)) / 1000.0;
    #0.3;
    forever begin
      #(fabric_period - high);
      clk_fabric = 1'b1;
      #(high);
      clk_fabric = 1'b0;
    end
  endtask

  task automatic watchdog();
    wait_core(watchdog_cycles);
    fail($sformatf("watchdog: the run did not end within %0d core cycles", watchdog_cycles), 1'b1);
    finish_run();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 7;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.909;
    fabric_period = 1.0;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hd1b5_4a32_d192_ed03);
    void'(random32());

    error_count = 0;
    run_finished = 1'b0;
    core_cycle = 0;
    core_low = 0;
    core_high = 0;
    core_resets = 0;
    core_resets_released = 0;
    core_resetting = 1'b0;
    core_checking = 1'b0;
    fabric_cycle = 0;
    fabric_low = 0;
    fabric_high = 0;
    fabric_resets = 0;
    fabric_checking = 1'b0;
    for (int index = 0; index < 3; index++) begin
      map_history[index] = '0;
      clear_history[index] = 1'b0;
      plan_origin[index] = 0;
    end
    passthrough_checks = 0;
    map_mode = MAP_RANDOM;
    map_step = 0;
    drive_have_next = 1'b0;
    drive_offering = 1'b0;
    drive_taken = 1'b0;
    drive_abandon = 1'b0;
    abandon_at_reset = 1'b0;
    drive_wait = 0;
    gap_percent = 0;
    gap_longest = 1;
    sink_mode = SINK_READY;
    sink_ready_percent = 100;
    stall_shortest = 1;
    stall_longest = 1;
    stall_left = 0;
    run_left = 0;
    sink_block = 1'b0;
    settings = SETTINGS_RESET;
    in_descriptor = 1'b0;
    descriptor_next = 0;
    dropping = 1'b1;
    jobs_total = 0;
    records_total = 0;
    drops_total = 0;
    expansions_total = 0;
    response_open = 1'b0;
    discard_pending = 1'b0;
    out_holding = 1'b0;
    out_held = '0;
    offer_drops = 0;
    offer_expansions = 0;
    lane_count = 0;
    for (int address = 0; address < 256; address++) begin
      register_value[address] = 0;
      register_seen[address] = 1'b0;
    end
    beats_in = 0;
    beats_lost = 0;
    packets_in = 0;
    jobs_in = 0;
    records_expected = 0;
    drops_seen = 0;
    beats_out = 0;
    responses_discarded = 0;
    first_take_cycle = -1;
    last_take_cycle = 0;
    last_job_beat_cycle = 0;
    last_end_cycle = 0;
    last_response_start_cycle = 0;
    backpressure_cycles = 0;
    release_takes = 0;
    last_activity_cycle = 0;
    case_active = 1'b0;
    case_position = 0;
    case_input_count = 0;
    case_output_count = 0;
    plan_depth = 9;
    plan_small = test_name == "core_reset" || test_name == "both_resets";
    traffic_on = 1'b0;
    traffic_origins = 1'b0;
    traffic_broken = 1'b0;
    traffic_size = 100;

    clk_core = 1'b0;
    clk_fabric = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    map_in = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // power-on resets, of random length and release order for both_resets
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    core_reset_length = test_name == "both_resets" ? random_range(4, 12) : 5;
    fabric_reset_length = test_name == "both_resets" ? random_range(4, 12) : 5;
    watchdog_cycles = 100000;

    fork
      core_clock();
      fabric_clock();
      watchdog();
    join_none

    wait (core_resets_released > 0);
    wait_core(6);

    case (test_name)
      "workload": run_workload();
      "directed": run_directed();
      "random": run_random();
      "stalls": run_stalls();
      "depths": run_depths();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "both_resets": run_both_resets();
      "passthrough": run_passthrough();
      "loop_latency": run_loop_latency();
      "framing": run_framing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing may follow the last expected beat
    wait_core(200);
    if (!idle())
      fail($sformatf("the run ended with %0d beats still expected", expected.size()), 1'b1);
    if (beats_out == 0)
      fail("the DUT sent no output beat", 1'b1);
    if (passthrough_checks == 0)
      fail("the pass-through was never checked", 1'b1);
    finish_run();
  end

endmodule
