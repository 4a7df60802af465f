`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = 16;
  localparam int MaxCycles = 8192;
  localparam realtime Period = 10.0;
  localparam int MaxMacros = 64;

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         scan_en = 1'b1;
  logic         shifting = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          in_ready;
  wire          out_valid;
  wire  [63:0]  out_data;
  wire  [271:0] map_out;

  voxelizer dut (
    .clk_core     (clk_core),
    .rst_core_n   (1'b1),
    .in_valid     (1'b0),
    .in_ready     (in_ready),
    .in_data      (128'd0),
    .out_valid    (out_valid),
    .out_ready    (1'b0),
    .out_data     (out_data),
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (1'b1),
    .map_in       (272'd0),
    .map_out      (map_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // both shift clocks at 100 MHz, in phase, rising at 5 ns into each cycle
  initial begin
    #(Period / 2);
    forever begin
      clk_core = 1'b1;
      clk_fabric = 1'b1;
      #(Period / 2);
      clk_core = 1'b0;
      clk_fabric = 1'b0;
      #(Period / 2);
    end
  end

  string           chain_clock [Chains];
  int              chain_length [Chains];
  logic            chain_inverting [Chains];
  logic [31:0]     state [Chains];
  logic [MaxCycles-1:0] pattern [Chains];
  logic [MaxCycles-1:0] observed [Chains];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // a four-state chain shows X until the first pattern bit arrives, so any earlier
  // known value means the chain is shorter than traced
  function automatic int first_known(int chain, int length);
    for (int cycle = 0; cycle < length; cycle++)
      if (observed[chain][cycle] === 1'b0 || observed[chain][cycle] === 1'b1)
        return cycle;
    return -1;
  endfunction

  // the output must show the pattern delayed by length cycles from that cycle to the end
  function automatic int first_mismatch(int chain, int length, logic inverting, int cycles);
    for (int cycle = length; cycle <= cycles; cycle++)
      if (observed[chain][cycle] !== (pattern[chain][cycle - length] ^ inverting))
        return cycle;
    return -1;
  endfunction

  function automatic bit aligned(int chain, int length, logic inverting, int cycles);
    return first_mismatch(chain, length, inverting, cycles) < 0;
  endfunction

  // macro enables held off in shift
  string  macro_name [MaxMacros];
  string  macro_cell [MaxMacros];
  string  macro_pins [MaxMacros];
  int     macro_edges [MaxMacros];
  int     macro_accesses [MaxMacros];

  function automatic void tally(int macro, string pin, int edges, int violations);
    if (macro_pins[macro] != "") macro_pins[macro] = {macro_pins[macro], " "};
    macro_pins[macro] = {macro_pins[macro], $sformatf("%s %0d", pin, violations)};
    if (macro_edges[macro] < 0 || edges < macro_edges[macro]) macro_edges[macro] = edges;
    macro_accesses[macro] += violations;
  endfunction

`include "macro_checks.svh"

  string  chains_path;
  int     margin;
  int     seed;
  int     cycles;
  int     longest;
  int     failed;
  string  failures;
  int     accessed;
  int     unclocked;
  string  accessed_names;

  initial begin
    int file;
    int index;
    int read;
    string clock;
    int length;
    int inverting;
    int lines;

    if (!$value$plusargs("chains=%s", chains_path)) $fatal(1, "no +chains=FILE");
    if (!$value$plusargs("margin=%d", margin)) margin = 64;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    // chain lengths and inversion from the trace
    file = $fopen(chains_path, "r");
    if (file == 0) $fatal(1, "cannot open %s", chains_path);
    for (int chain = 0; chain < Chains; chain++) chain_length[chain] = -1;
    lines = 0;
    while (!$feof(file)) begin
      read = $fscanf(file, "%d %s %d %d\n", index, clock, length, inverting);
      if (read != 4) break;
      if (index < 0 || index >= Chains || chain_length[index] != -1)
        $fatal(1, "bad or repeated chain %0d in %s", index, chains_path);
      chain_clock[index] = clock;
      chain_length[index] = length;
      chain_inverting[index] = inverting[0];
      lines++;
    end
    $fclose(file);
    if (lines != Chains) $fatal(1, "%s lists %0d chains, %0d expected", chains_path, lines, Chains);

    longest = 0;
    for (int chain = 0; chain < Chains; chain++)
      if (chain_length[chain] > longest) longest = chain_length[chain];
    cycles = longest + margin;
    if (cycles >= MaxCycles) $fatal(1, "%0d shift cycles exceed the testbench's %0d", cycles, MaxCycles);

    for (int chain = 0; chain < Chains; chain++)
      state[chain] = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (chain * 32'h85ebca6b);

    // shift: sample each output, then present the next pattern bit before the rising edge
    // the first edge loads flops that power up unknown, so the macro checks start one cycle later
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      shifting = cycle > 0;
      for (int chain = 0; chain < Chains; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        state[chain] = xorshift(state[chain]);
        pattern[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #(Period);
    end
    shifting = 1'b0;

    $display("shifted %0d cycles at %0.0f MHz, margin %0d", cycles + 1, 1000.0 / Period, margin);
    failed = 0;
    failures = "";
    for (int chain = 0; chain < Chains; chain++) begin
      string verdict;
      length = chain_length[chain];
      if (length <= 0) begin
        verdict = "FAIL: the trace found no complete chain";
      end else if (first_known(chain, length) >= 0) begin
        verdict = $sformatf("FAIL: known output at cycle %0d, before the chain length", first_known(chain, length));
      end else if (!aligned(chain, length, chain_inverting[chain], cycles)) begin
        verdict = $sformatf("FAIL: first mismatch at cycle %0d", first_mismatch(chain, length, chain_inverting[chain], cycles));
      end else begin
        verdict = $sformatf("PASS: pattern from cycle %0d on, %0d bits compared", length, cycles - length + 1);
      end

      if (verdict.substr(0, 3) == "FAIL") begin
        string seen;
        failed++;
        failures = {failures, $sformatf(" %0d", chain)};
        seen = "never";
        for (int lag = 0; lag + margin / 2 <= cycles; lag++) begin
          if (aligned(chain, lag, 1'b0, cycles)) begin
            seen = $sformatf("at length %0d non-inverting", lag);
            break;
          end
          if (aligned(chain, lag, 1'b1, cycles)) begin
            seen = $sformatf("at length %0d inverting", lag);
            break;
          end
        end
        verdict = {verdict, ", pattern seen ", seen};
      end

      $display("chain %2d %-10s length %5d %-13s %s", chain, chain_clock[chain], length,
               chain_inverting[chain] ? "inverting" : "non-inverting", verdict);
    end

    if (Macros > MaxMacros) $fatal(1, "%0d macros exceed the testbench's %0d", Macros, MaxMacros);
    for (int macro = 0; macro < Macros; macro++) begin
      macro_pins[macro] = "";
      macro_edges[macro] = -1;
      macro_accesses[macro] = 0;
    end
    tally_macros();
    accessed = 0;
    unclocked = 0;
    accessed_names = "";
    for (int macro = 0; macro < Macros; macro++) begin
      if (macro_accesses[macro] > 0) begin
        accessed++;
        accessed_names = {accessed_names, " ", macro_name[macro]};
      end
      if (macro_edges[macro] <= 0) unclocked++;
      $display("macro %-52s %-18s edges %5d accesses %5d  %s", macro_name[macro], macro_cell[macro],
               macro_edges[macro], macro_accesses[macro], macro_pins[macro]);
    end

    if (failed == 0 && accessed == 0 && unclocked == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d macros held off", Chains, Macros);
    if (failed > 0)
      $display("SCAN SHIFT FAIL: %0d chains failed:%s", failed, failures);
    if (accessed > 0)
      $display("SCAN SHIFT FAIL: %0d of %0d macros accessed during shift:%s", accessed, Macros, accessed_names);
    // a macro clock that never rose in shift leaves its enables unchecked
    if (unclocked > 0)
      $display("SCAN SHIFT FAIL: %0d of %0d macros saw no clock edge during shift", unclocked, Macros);
    $finish;
  end

endmodule
