module mce_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_pin_n,
  output logic reset_n
);

  logic synced_n;

  mce_sync u_sync (
    .clk(clk),
    .d(reset_pin_n),
    .q(synced_n)
  );

  // the bypass follows the last register so that no scan flop drives the reset in test mode
  assign reset_n = test_mode ? reset_pin_n : synced_n;

endmodule
