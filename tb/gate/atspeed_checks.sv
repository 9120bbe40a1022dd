// Icarus Verilog parses the timing checks of the cell models and never executes them, so these checkers stand in
// for them. Each one watches the pins of one cell from outside, after the interconnect delays, with the limits of the
// SDF. With a negative hold, a change of D or SCD between the end of the hold window and the edge is allowed by the
// kit, but the cell models have no delayed copies of their inputs and capture the new value, so such a change is
// reported only where the flop selects that input at the edge. Other negative limits count as zero.
// The checks count from the release of the bench's resets. Before it, flops start from arbitrary values and the
// reset tree clears them through their asynchronous arcs, paths that static timing does not follow, so violations
// there are counted and listed apart.
package atspeed_check_pkg;
  int violations = 0;
  int early = 0;
  int limit = 20;
  bit armed = 1'b0;

  task automatic arm();
    armed = 1'b1;
    $display("ATSPEED CHECKS armed at %0t, %0d violations before", $realtime, early);
  endtask

  task automatic report(input string name, input string kind, input string pin, input realtime gap, input real bound);
    if (armed) begin
      violations++;
      if (violations <= limit)
        $display("ATSPEED VIOLATION %s: %s of %s, %0.4f ns against %0.4f ns at %0t", name, kind, pin, gap, bound,
                 $realtime);
    end else begin
      early++;
      if (early <= limit)
        $display("ATSPEED EARLY %s: %s of %s, %0.4f ns against %0.4f ns at %0t", name, kind, pin, gap, bound,
                 $realtime);
    end
  endtask

  function automatic real positive(input real bound);
    return bound > 0.0 ? bound : 0.0;
  endfunction

  // a change this long before the edge lies after a negative hold window has closed
  function automatic bit beyond_hold(input realtime gap, input real hold);
    return hold < 0.0 && gap < -hold;
  endfunction
endpackage

// scan flop with asynchronous reset (sg13g2_sdfrbpq)
module atspeed_flop_check #(
    parameter string NAME = "",
    parameter real SETUP_D = 0.0,
    parameter real HOLD_D = 0.0,
    parameter real SETUP_SCD = 0.0,
    parameter real HOLD_SCD = 0.0,
    parameter real SETUP_SCE = 0.0,
    parameter real HOLD_SCE = 0.0,
    parameter real RECOVERY = 0.0,
    parameter real REMOVAL = 0.0,
    parameter real HIGH = 0.0,
    parameter real LOW = 0.0,
    parameter real RESET_LOW = 0.0
) (
    input wire CLK,
    input wire D,
    input wire SCD,
    input wire SCE,
    input wire RESET_B
);
  import atspeed_check_pkg::*;

  realtime rise = -1.0e9;
  realtime fall = -1.0e9;
  realtime d_time = -1.0e9;
  realtime scd_time = -1.0e9;
  realtime sce_time = -1.0e9;
  realtime release_time = -1.0e9;
  realtime reset_time = -1.0e9;

  always @(CLK)
    if (CLK === 1'b1) begin
      if ($realtime - fall < LOW)
        report(NAME, "low pulse width", "CLK", $realtime - fall, LOW);
      rise = $realtime;
      if (rise - d_time < positive(SETUP_D)) begin
        if (!beyond_hold(rise - d_time, HOLD_D))
          report(NAME, "setup", "D", rise - d_time, SETUP_D);
        else if (SCE !== 1'b1)
          report(NAME, "change after the hold window, selected", "D", rise - d_time, -HOLD_D);
      end
      if (rise - scd_time < positive(SETUP_SCD)) begin
        if (!beyond_hold(rise - scd_time, HOLD_SCD))
          report(NAME, "setup", "SCD", rise - scd_time, SETUP_SCD);
        else if (SCE !== 1'b0)
          report(NAME, "change after the hold window, selected", "SCD", rise - scd_time, -HOLD_SCD);
      end
      if (rise - sce_time < positive(SETUP_SCE))
        report(NAME, "setup", "SCE", rise - sce_time, SETUP_SCE);
      if (rise - release_time < positive(RECOVERY))
        report(NAME, "recovery", "RESET_B", rise - release_time, RECOVERY);
    end else if (CLK === 1'b0) begin
      if ($realtime - rise < HIGH)
        report(NAME, "high pulse width", "CLK", $realtime - rise, HIGH);
      fall = $realtime;
    end

  always @(D) begin
    if ($realtime - rise < positive(HOLD_D))
      report(NAME, "hold", "D", $realtime - rise, HOLD_D);
    d_time = $realtime;
  end

  always @(SCD) begin
    if ($realtime - rise < positive(HOLD_SCD))
      report(NAME, "hold", "SCD", $realtime - rise, HOLD_SCD);
    scd_time = $realtime;
  end

  always @(SCE) begin
    if ($realtime - rise < positive(HOLD_SCE))
      report(NAME, "hold", "SCE", $realtime - rise, HOLD_SCE);
    sce_time = $realtime;
  end

  always @(RESET_B)
    if (RESET_B === 1'b1) begin
      if ($realtime - rise < positive(REMOVAL))
        report(NAME, "removal", "RESET_B", $realtime - rise, REMOVAL);
      if ($realtime - reset_time < RESET_LOW)
        report(NAME, "low pulse width", "RESET_B", $realtime - reset_time, RESET_LOW);
      release_time = $realtime;
    end else if (RESET_B === 1'b0) begin
      reset_time = $realtime;
    end
endmodule

// clock gate with test enable (sg13g2_slgcp)
module atspeed_gate_check #(
    parameter string NAME = "",
    parameter real SETUP_GATE = 0.0,
    parameter real HOLD_GATE = 0.0,
    parameter real SETUP_SCE = 0.0,
    parameter real HOLD_SCE = 0.0,
    parameter real HIGH = 0.0,
    parameter real LOW = 0.0
) (
    input wire CLK,
    input wire GATE,
    input wire SCE
);
  import atspeed_check_pkg::*;

  realtime rise = -1.0e9;
  realtime fall = -1.0e9;
  realtime gate_time = -1.0e9;
  realtime sce_time = -1.0e9;

  always @(CLK)
    if (CLK === 1'b1) begin
      if ($realtime - fall < LOW)
        report(NAME, "low pulse width", "CLK", $realtime - fall, LOW);
      rise = $realtime;
      if (rise - gate_time < positive(SETUP_GATE))
        report(NAME, "setup", "GATE", rise - gate_time, SETUP_GATE);
      if (rise - sce_time < positive(SETUP_SCE))
        report(NAME, "setup", "SCE", rise - sce_time, SETUP_SCE);
    end else if (CLK === 1'b0) begin
      if ($realtime - rise < HIGH)
        report(NAME, "high pulse width", "CLK", $realtime - rise, HIGH);
      fall = $realtime;
    end

  always @(GATE) begin
    if ($realtime - rise < positive(HOLD_GATE))
      report(NAME, "hold", "GATE", $realtime - rise, HOLD_GATE);
    gate_time = $realtime;
  end

  always @(SCE) begin
    if ($realtime - rise < positive(HOLD_SCE))
      report(NAME, "hold", "SCE", $realtime - rise, HOLD_SCE);
    sce_time = $realtime;
  end
endmodule
