module sincos_survivors_tb;

  localparam int SPACING = 6;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic        [15:0] angle = '0;
  logic               done [3];
  logic signed [11:0] cosine [3];
  logic signed [11:0] sine [3];

  logic [15:0] pending [$];
  logic [15:0] due = '0;
  logic        done_before = 1'b0;
  int          differ [2][2];

  mce_sincos u_design (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .angle(angle),
    .done(done[0]),
    .cosine(cosine[0]),
    .sine(sine[0])
  );

  mce_sincos_horner u_horner (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .angle(angle),
    .done(done[1]),
    .cosine(cosine[1]),
    .sine(sine[1])
  );

  mce_sincos_mirror u_mirror (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .angle(angle),
    .done(done[2]),
    .cosine(cosine[2]),
    .sine(sine[2])
  );

  always #5 clk = ~clk;

  // every output in every cycle, counted by the parity of the angle whose result is due
  always @(negedge clk) begin
    if (start)
      pending.push_back(angle);
    if (done_before)
      due = pending.pop_front();
    done_before = done[0];
    if (rst_n)
      for (int copy = 1; copy < 3; copy++)
        if ({done[copy], cosine[copy], sine[copy]} !== {done[0], cosine[0], sine[0]})
          differ[copy - 1][due[0]]++;
  end

  initial begin
    differ = '{'{0, 0}, '{0, 0}};
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int theta = 0; theta < 65536; theta++) begin
      @(negedge clk);
      start = 1'b1;
      angle = 16'(theta);
      @(negedge clk);
      start = 1'b0;
      angle = 16'(theta * 40503);
      repeat (SPACING - 2) @(negedge clk);
    end
    repeat (12) @(negedge clk);
    $display("horner: %0d cycles differ after even angles, %0d after odd", differ[0][0], differ[0][1]);
    $display("mirror: %0d cycles differ after even angles, %0d after odd", differ[1][0], differ[1][1]);
    $finish;
  end

endmodule
