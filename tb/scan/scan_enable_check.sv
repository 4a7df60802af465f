`timescale 1ns/1ps

module scan_enable_check #(
  parameter Macro = "",
  parameter Pin = "",
  parameter int Shown = 3
) (
  input logic clock,
  input logic enable,
  input logic shifting
);

  int       edges = 0;
  int       violations = 0;
  logic     latest = 1'bx;
  logic     earlier = 1'bx;
  realtime  changed_at = -1.0;

  // a pin that settles at time 0 before the block below waits on it gives no event, so the
  // value is taken again once every time-0 process has started
  initial begin
    #0;
    latest = enable;
  end

  // in a zero-delay netlist the pin can change in the time step of the clock edge, before or
  // after this block runs, so the check takes the value the pin held before that step
  always @(enable) begin
    if ($realtime != changed_at) begin
      earlier = latest;
      changed_at = $realtime;
    end
    latest = enable;
  end

  always @(posedge clock) begin
    logic held;
    if (shifting) begin
      held = (changed_at == $realtime) ? earlier : enable;
      edges++;
      if (held !== 1'b0) begin
        violations++;
        if (violations <= Shown)
          $display("shift access at %0.0f ns: %s %s is %b", $realtime, Macro, Pin, held);
      end
    end
  end

endmodule
