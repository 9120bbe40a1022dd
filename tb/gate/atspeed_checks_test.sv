`timescale 1ns / 1ps

// the flop checker against changes of D inside, after and ahead of a setup window with a negative hold
module atspeed_checks_test;
  import atspeed_check_pkg::*;

  logic clk = 1'b0;
  logic d = 1'b0;
  logic scd = 1'b0;
  logic sce = 1'b1;
  logic reset_b = 1'b1;

  atspeed_flop_check #(
      .NAME("flop"), .SETUP_D(0.142), .HOLD_D(-0.100), .SETUP_SCD(0.140), .HOLD_SCD(-0.110), .SETUP_SCE(0.150),
      .HOLD_SCE(-0.120), .HIGH(0.06), .LOW(0.08)
  ) u_check (
      .CLK(clk), .D(d), .SCD(scd), .SCE(sce), .RESET_B(reset_b)
  );

  always #5 clk = ~clk;

  initial begin
    #1 arm();
    // rising edges at 5, 15, 25, 35 and 45 ns
    // inside the window while shifting: a violation
    #13.880 d = ~d;
    // 2 ps ahead of the edge while shifting: allowed, D is not selected
    #10.118 d = ~d;
    // the same with D selected: the model would capture the new value
    #5.002 sce = 1'b0;
    #4.998 d = ~d;
    // well ahead of the edge: allowed
    #9.502 d = ~d;
    #5.000;
    if (violations != 2) $fatal(1, "atspeed_checks_test: %0d violations, expected 2", violations);
    $display("atspeed_checks_test: PASS, %0d violations as expected", violations);
    $finish;
  end
endmodule
