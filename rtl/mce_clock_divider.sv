module mce_clock_divider (
  input  logic clk,
  input  logic axi_reset_n,
  output logic enable
);

  logic axi_reset_delayed_n_q;
  logic reset_assert;
  logic enable_q;

  always_ff @(posedge clk) begin
    axi_reset_delayed_n_q <= axi_reset_n;
  end

  assign reset_assert = axi_reset_delayed_n_q & ~axi_reset_n;

  // no reset, so that axi_clk keeps running through both resets. The assertion of the AXI reset clears it once to set the phase.
  always_ff @(posedge clk) begin
    enable_q <= ~enable_q & ~reset_assert;
  end

  assign enable = enable_q;

endmodule
