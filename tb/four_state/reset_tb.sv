`timescale 1ns/100fs

module reset_tb;

  localparam realtime CorePeriod = 0.909;
  localparam realtime FabricPeriod = 1.0;
  localparam int ResetEdges = 4;
  localparam int Lanes = 8;
  localparam int Timeout = 1000;

  localparam logic [2:0] KindJob = 3'd0;
  localparam logic [2:0] KindRead = 3'd2;
  localparam logic [1:0] BeatRecord = 2'd0;
  localparam logic [1:0] BeatEnd = 2'd1;
  localparam logic [1:0] BeatRegister = 2'd2;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         in_valid = 1'b0;
  wire          in_ready;
  logic [127:0] in_data = '0;
  wire          out_valid;
  logic         out_ready = 1'b1;
  wire  [63:0]  out_data;
  logic         clk_fabric = 1'b0;
  logic         rst_fabric_n = 1'b1;
  logic [271:0] map_in = '0;
  wire  [271:0] map_out;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'h5a3c;
  wire  [15:0]  scan_out;

  voxelizer dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (rst_fabric_n),
    .map_in       (map_in),
    .map_out      (map_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(CorePeriod / 2) clk_core = !clk_core;

  initial begin
    #(0.3);
    forever #(FabricPeriod / 2) clk_fabric = !clk_fabric;
  end

  // checks, each with its count of samples and failures
  typedef enum int {
    ResetWindow,
    ReadyByE3,
    FirstBeat,
    KnownOutputs,
    ScanOut,
    OutData,
    RegisterValues,
    JobResponse,
    MapOut,
    MacroEnables,
    Checks
  } check_t;

  string check_name [Checks] = '{
    "in_ready and out_valid low from S3 to E2",
    "in_ready high at E3",
    "beat offered at E1 taken at E3 or E4",
    "in_ready and out_valid known after E2",
    "scan_out known from S3 (scan_en = 0)",
    "out_data known while out_valid",
    "register reset values",
    "job response known and complete",
    "map_out 0 from S3 to E3, then map_in two edges later",
    "macro enables known from S5"
  };
  int samples [Checks];
  int failures [Checks];

  task automatic check(check_t which, bit good, string message);
    samples[which]++;
    if (!good) begin
      failures[which]++;
      if (failures[which] <= 10)
        $display("ERROR %s: %s at %0.3f ns", check_name[which], message, $realtime);
    end
  endtask

  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  // per bit, since $isunknown on wide or concatenated values is not reliable in Icarus
  function automatic int unknown_bits_64(logic [63:0] value);
    int count = 0;
    for (int i = 0; i < 64; i++)
      if (!known(value[i])) count++;
    return count;
  endfunction

  // edge numbers: S1 is the first rising edge after the pin falls, E1 the first after it rises
  int core_edge = 0;
  int core_s1 = 0;
  int core_e1 = 0;
  int fabric_edge = 0;
  int fabric_s1 = 0;
  int fabric_e1 = 0;

  always @(posedge clk_core) core_edge++;
  always @(posedge clk_fabric) fabric_edge++;

  function automatic string core_name(int edge_number);
    if (core_e1 != 0 && edge_number >= core_e1) return $sformatf("E%0d", edge_number - core_e1 + 1);
    if (core_s1 != 0 && edge_number >= core_s1) return $sformatf("S%0d", edge_number - core_s1 + 1);
    return $sformatf("edge %0d", edge_number);
  endfunction

  // each pin is high for two edges with every flop unknown, then low across exactly ResetEdges edges
  initial begin
    repeat (2) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_s1 = core_edge + 1;
    repeat (ResetEdges) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_e1 = core_edge + 1;
  end

  initial begin
    repeat (2) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    fabric_s1 = fabric_edge + 1;
    repeat (ResetEdges) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    fabric_e1 = fabric_edge + 1;
  end

  // input beats
  function automatic logic [127:0] read_beat(logic [7:0] address, logic [7:0] tag);
    logic [127:0] beat = '0;
    beat[127] = 1'b1;
    beat[124:122] = KindRead;
    beat[119:112] = address;
    beat[111:104] = tag;
    return beat;
  endfunction

  function automatic logic [127:0] job_beat(int index, logic [7:0] tag);
    logic [127:0] beat = '0;
    logic [17:0] unit = 18'd65536;
    beat[127] = index == 0;
    beat[126:125] = 2'(index);
    beat[124:122] = KindJob;
    case (index)
      0: begin
        beat[119:112] = tag;
        beat[17:0] = 18'd1000;
        beat[35:18] = 18'd1000;
        beat[53:36] = 18'd1000;
        beat[71:54] = 18'd100;
        beat[89:72] = 18'd100;
        beat[107:90] = 18'd100;
      end
      1: begin
        beat[17:0] = unit;
        beat[89:72] = unit;
      end
      default: beat[53:36] = unit;
    endcase
    return beat;
  endfunction

  localparam logic [7:0] JobTag = 8'h5a;
  logic [7:0]  register_address [9] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14};
  logic [31:0] register_reset [9] = '{32'd0, 32'd0, 32'd0, 32'd9, 32'd0, 32'd0, 32'd0, 32'd0, 32'(Lanes)};

  logic [127:0] beats [$];
  logic [63:0]  received [$];
  int           first_taken = 0;
  bit           taken_last = 1'b0;

  initial begin
    for (int i = 0; i < 9; i++)
      beats.push_back(read_beat(register_address[i], 8'h40 + 8'(i)));
  end

  // core side: sample what the next rising edge will see, then drive the inputs for it
  always @(negedge clk_core) begin
    int upcoming;
    upcoming = core_edge + 1;

    if (core_s1 != 0 && upcoming >= core_s1 + 2) begin
      if (core_e1 == 0 || upcoming <= core_e1 + 1) begin
        check(ResetWindow, in_ready === 1'b0, $sformatf("in_ready is %b at %s", in_ready, core_name(upcoming)));
        check(ResetWindow, out_valid === 1'b0, $sformatf("out_valid is %b at %s", out_valid, core_name(upcoming)));
      end else begin
        check(KnownOutputs, known(in_ready), $sformatf("in_ready is %b at %s", in_ready, core_name(upcoming)));
        check(KnownOutputs, known(out_valid), $sformatf("out_valid is %b at %s", out_valid, core_name(upcoming)));
      end
      if (core_e1 != 0 && upcoming == core_e1 + 2)
        check(ReadyByE3, in_ready === 1'b1, $sformatf("in_ready is %b at E3", in_ready));
      // in the netlist each scan_out is a functional flop, which the reset need not clear
`ifndef GATES
      for (int i = 0; i < 16; i++)
        check(ScanOut, known(scan_out[i]), $sformatf("scan_out[%0d] is %b at %s", i, scan_out[i], core_name(upcoming)));
`endif
      // the units at the ports clear at S3 and the inner units, on a registered copy of the reset, at S4,
      // so what they drive is known from S5
      if (upcoming >= core_s1 + 4)
        check_macro_enables(upcoming);
    end

    // a beat presented at the last edge with in_ready high was taken there
    if (in_valid && beats.size() > 0 && taken_last) begin
      if (first_taken == 0) begin
        first_taken = core_edge;
        check(FirstBeat, core_e1 != 0 && (core_edge == core_e1 + 2 || core_edge == core_e1 + 3),
              $sformatf("first beat taken at %s", core_name(core_edge)));
      end
      void'(beats.pop_front());
    end
    if (core_e1 != 0 && upcoming >= core_e1 && beats.size() > 0) begin
      in_valid = 1'b1;
      in_data = beats[0];
    end else begin
      in_valid = 1'b0;
      in_data = '0;
    end
    taken_last = in_valid && in_ready === 1'b1;

    if (out_valid === 1'b1 && out_ready) begin
      check(OutData, unknown_bits_64(out_data) == 0,
            $sformatf("out_data is %h with out_valid high at %s", out_data, core_name(upcoming)));
      received.push_back(out_data);
    end
  end

  // every macro enable, at the macro pins
  task automatic enable_known(string pin, logic value, int upcoming);
    check(MacroEnables, known(value), $sformatf("%s is %b at %s", pin, value, core_name(upcoming)));
  endtask

  task automatic check_macro_enables(int upcoming);
`ifdef GATES
    enable_known("u_desc_queue.u_ram.u_macro.ce_in", dut.\u_desc_queue.u_ram.u_macro .ce_in, upcoming);
    enable_known("u_traversal.u_job_table.u_ram_lo.u_macro.ce_in", dut.\u_traversal.u_job_table.u_ram_lo.u_macro .ce_in, upcoming);
    enable_known("u_traversal.u_job_table.u_ram_hi.u_macro.ce_in", dut.\u_traversal.u_job_table.u_ram_hi.u_macro .ce_in, upcoming);
    enable_known("u_traversal.u_frame_stack.g_bank[0].u_ram.u_macro.ren_in", dut.\u_traversal.u_frame_stack.g_bank[0].u_ram.u_macro .ren_in, upcoming);
    enable_known("u_traversal.u_frame_stack.g_bank[0].u_ram.u_macro.wen_in", dut.\u_traversal.u_frame_stack.g_bank[0].u_ram.u_macro .wen_in, upcoming);
    enable_known("u_traversal.u_frame_stack.g_bank[1].u_ram.u_macro.ren_in", dut.\u_traversal.u_frame_stack.g_bank[1].u_ram.u_macro .ren_in, upcoming);
    enable_known("u_traversal.u_frame_stack.g_bank[1].u_ram.u_macro.wen_in", dut.\u_traversal.u_frame_stack.g_bank[1].u_ram.u_macro .wen_in, upcoming);
    enable_known("u_traversal.u_frame_stack.g_bank[2].u_ram.u_macro.ren_in", dut.\u_traversal.u_frame_stack.g_bank[2].u_ram.u_macro .ren_in, upcoming);
    enable_known("u_traversal.u_frame_stack.g_bank[2].u_ram.u_macro.wen_in", dut.\u_traversal.u_frame_stack.g_bank[2].u_ram.u_macro .wen_in, upcoming);
    enable_known("u_traversal.u_frame_stack.g_bank[3].u_ram.u_macro.ren_in", dut.\u_traversal.u_frame_stack.g_bank[3].u_ram.u_macro .ren_in, upcoming);
    enable_known("u_traversal.u_frame_stack.g_bank[3].u_ram.u_macro.wen_in", dut.\u_traversal.u_frame_stack.g_bank[3].u_ram.u_macro .wen_in, upcoming);
    enable_known("u_traversal.u_frame_stack.g_bank[4].u_ram.u_macro.ren_in", dut.\u_traversal.u_frame_stack.g_bank[4].u_ram.u_macro .ren_in, upcoming);
    enable_known("u_traversal.u_frame_stack.g_bank[4].u_ram.u_macro.wen_in", dut.\u_traversal.u_frame_stack.g_bank[4].u_ram.u_macro .wen_in, upcoming);
    enable_known("u_leaf_queue.u_ram_even.u_macro.ce_in", dut.\u_leaf_queue.u_ram_even.u_macro .ce_in, upcoming);
    enable_known("u_leaf_queue.u_ram_odd.u_macro.ce_in", dut.\u_leaf_queue.u_ram_odd.u_macro .ce_in, upcoming);
`else
    enable_known("u_desc_queue.u_ram.u_macro.ce_in", dut.u_desc_queue.u_ram.u_macro.ce_in, upcoming);
    enable_known("u_traversal.u_job_table.u_ram_lo.u_macro.ce_in", dut.u_traversal.u_job_table.u_ram_lo.u_macro.ce_in, upcoming);
    enable_known("u_traversal.u_job_table.u_ram_hi.u_macro.ce_in", dut.u_traversal.u_job_table.u_ram_hi.u_macro.ce_in, upcoming);
    enable_known("u_traversal.u_frame_stack.g_bank[0].u_ram.u_macro.ren_in", dut.u_traversal.u_frame_stack.g_bank[0].u_ram.u_macro.ren_in, upcoming);
    enable_known("u_traversal.u_frame_stack.g_bank[0].u_ram.u_macro.wen_in", dut.u_traversal.u_frame_stack.g_bank[0].u_ram.u_macro.wen_in, upcoming);
    enable_known("u_traversal.u_frame_stack.g_bank[1].u_ram.u_macro.ren_in", dut.u_traversal.u_frame_stack.g_bank[1].u_ram.u_macro.ren_in, upcoming);
    enable_known("u_traversal.u_frame_stack.g_bank[1].u_ram.u_macro.wen_in", dut.u_traversal.u_frame_stack.g_bank[1].u_ram.u_macro.wen_in, upcoming);
    enable_known("u_traversal.u_frame_stack.g_bank[2].u_ram.u_macro.ren_in", dut.u_traversal.u_frame_stack.g_bank[2].u_ram.u_macro.ren_in, upcoming);
    enable_known("u_traversal.u_frame_stack.g_bank[2].u_ram.u_macro.wen_in", dut.u_traversal.u_frame_stack.g_bank[2].u_ram.u_macro.wen_in, upcoming);
    enable_known("u_traversal.u_frame_stack.g_bank[3].u_ram.u_macro.ren_in", dut.u_traversal.u_frame_stack.g_bank[3].u_ram.u_macro.ren_in, upcoming);
    enable_known("u_traversal.u_frame_stack.g_bank[3].u_ram.u_macro.wen_in", dut.u_traversal.u_frame_stack.g_bank[3].u_ram.u_macro.wen_in, upcoming);
    enable_known("u_traversal.u_frame_stack.g_bank[4].u_ram.u_macro.ren_in", dut.u_traversal.u_frame_stack.g_bank[4].u_ram.u_macro.ren_in, upcoming);
    enable_known("u_traversal.u_frame_stack.g_bank[4].u_ram.u_macro.wen_in", dut.u_traversal.u_frame_stack.g_bank[4].u_ram.u_macro.wen_in, upcoming);
    enable_known("u_leaf_queue.u_ram_even.u_macro.ce_in", dut.u_leaf_queue.u_ram_even.u_macro.ce_in, upcoming);
    enable_known("u_leaf_queue.u_ram_odd.u_macro.ce_in", dut.u_leaf_queue.u_ram_odd.u_macro.ce_in, upcoming);
`endif
  endtask

  // fabric side: map_out after each edge, against map_in taken one edge earlier
  logic [271:0] map_taken [$];

  always @(posedge clk_fabric) map_taken.push_back(map_in);

  always @(negedge clk_fabric) begin
    int bad;
    logic [271:0] taken;
    if (fabric_s1 != 0 && fabric_edge >= fabric_s1 + 2) begin
      bad = 0;
      if (fabric_e1 == 0 || fabric_edge <= fabric_e1 + 2) begin
        for (int i = 0; i < 272; i++)
          if (map_out[i] !== 1'b0) bad++;
        check(MapOut, bad == 0, $sformatf("%0d bits of map_out are not 0 after fabric edge %0d", bad, fabric_edge));
      end else begin
        taken = map_taken[fabric_edge - 2];
        for (int i = 0; i < 272; i++)
          if (map_out[i] !== taken[i]) bad++;
        check(MapOut, bad == 0, $sformatf("%0d bits of map_out differ from map_in two edges before fabric edge %0d",
                                          bad, fabric_edge));
      end
    end
    for (int i = 0; i < 272; i += 32)
      map_in[i +: 32] = $urandom;
  end

  // responses: the register reads first, then one job
  task automatic wait_for(int count, string what);
    int waited = 0;
    while (received.size() < count && waited < Timeout) begin
      @(negedge clk_core);
      waited++;
    end
    if (received.size() < count)
      $display("ERROR %s: %0d of %0d beats after %0d cycles", what, received.size(), count, Timeout);
  endtask

  initial begin
    logic [63:0] expected;
    logic [63:0] beat;
    int records;
    int first_records;
    bit ended;

    wait (core_e1 != 0);
    wait_for(9, check_name[RegisterValues]);
    for (int i = 0; i < 9; i++) begin
      expected = '0;
      expected[63:62] = BeatRegister;
      expected[61] = 1'b1;
      expected[55:48] = register_address[i];
      expected[47:40] = 8'h40 + 8'(i);
      expected[31:0] = register_reset[i];
      if (i < received.size())
        check(RegisterValues, received[i] === expected,
              $sformatf("register %h reads %h, %h expected", register_address[i], received[i], expected));
      else
        check(RegisterValues, 1'b0, $sformatf("no response for register %h", register_address[i]));
    end

    $display("register responses by core edge %0d", core_edge);

    // a job only after every read is answered, which a broken reset can prevent
    if (received.size() == 9) begin
      for (int index = 0; index < 3; index++)
        beats.push_back(job_beat(index, JobTag));
    end
    ended = 1'b0;
    for (int waited = 0; waited < Timeout && !ended && received.size() >= 9; waited++) begin
      @(negedge clk_core);
      if (received.size() > 9) begin
        beat = received[received.size() - 1];
        ended = beat[63:62] === BeatEnd;
      end
    end
    if (received.size() < 9)
      check(JobResponse, 1'b0, "no job sent, since the register reads were not answered");
    else
      check(JobResponse, ended, $sformatf("no end-of-job beat within %0d cycles", Timeout));
    if (ended) begin
      records = received.size() - 10;
      first_records = 0;
      for (int i = 9; i < received.size() - 1; i++) begin
        beat = received[i];
        check(JobResponse, beat[63:62] === BeatRecord && beat[47:40] === JobTag,
              $sformatf("beat %h is not a record of job %h", beat, JobTag));
        if (beat[61] === 1'b1) first_records++;
      end
      beat = received[9];
      check(JobResponse, records == 0 || (first_records == 1 && beat[61] === 1'b1),
            $sformatf("%0d record beats carry first", first_records));
      beat = received[received.size() - 1];
      check(JobResponse, beat[47:40] === JobTag && beat[31:0] === 32'(records) && beat[61] === (records == 0),
            $sformatf("end-of-job beat %h after %0d records", beat, records));
      $display("job %h: %0d records, end-of-job beat %h by core edge %0d", JobTag, records, beat, core_edge);
    end

    repeat (20) @(negedge clk_core);
    finish();
  end

  task automatic finish();
    int total;
    total = 0;
    $display("core reset low across S1 to S%0d (edges %0d to %0d), fabric reset across S1 to S%0d",
             ResetEdges, core_s1, core_s1 + ResetEdges - 1, ResetEdges);
    for (int i = 0; i < Checks; i++) begin
`ifdef GATES
      if (i == ScanOut) begin
        $display("SKIP %-56s not checked on the netlist", check_name[i]);
        continue;
      end
`endif
      $display("%-4s %-56s %6d samples %5d failures", failures[i] == 0 && samples[i] > 0 ? "PASS" : "FAIL",
               check_name[i], samples[i], failures[i]);
      if (samples[i] == 0) total++;
      total += failures[i];
    end
    if (total == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d failures", total);
    $finish;
  endtask

endmodule
