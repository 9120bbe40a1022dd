module cordic_even (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [37:0] sum_real,
  input  logic signed [37:0] sum_imag,
  input  logic               start_first,
  input  logic               start_last,
  input  logic [4:0]         start_index
);

  logic        done;
  logic [15:0] angle;

  mce_cordic dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .sum_real(sum_real),
    .sum_imag(sum_imag),
    .start_first(start_first),
    .start_last(start_last),
    .start_index(start_index),
    .done(done),
    .angle(angle),
    .zero(),
    .done_first(),
    .done_last(),
    .done_index()
  );

  logic       initial_cycle = 1'b1;
  logic [4:0] since_start = 5'd16;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    since_start <= start ? 5'd1 : (since_start == 5'd16) ? since_start : since_start + 5'd1;
  end

  // kernel sums come at least KERNEL_LENGTH cycles apart
  always_comb begin
    if (initial_cycle)
      assume (!rst_n);
    if (start)
      assume (since_start == 5'd16);
    assert (!(done && angle[0]));
  end

endmodule
