module mce_sincos_tb;

  localparam int SPACING = 5;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic        [15:0] angle = '0;
  logic               done;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  logic [23:0] expected [65536];
  string       folder;
  int          handle;
  int          errors = 0;
  int          checked = 0;
  int          issued = 0;
  logic [15:0] pending [$];
  logic [15:0] current;
  logic        compare = 1'b0;

  mce_sincos dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .angle(angle),
    .done(done),
    .cosine(cosine),
    .sine(sine)
  );

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    handle = $fopen({folder, "/sincos.hex"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/sincos.hex", folder);
    end
    $fclose(handle);
    $readmemh({folder, "/sincos.hex"}, expected);
    if ($isunknown(expected[65535])) begin
      $fatal(1, "sincos.hex is short");
    end
  end

  // every angle, one start each SPACING cycles
  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int theta = 0; theta < 65536; theta++) begin
      @(negedge clk);
      start = 1'b1;
      angle = 16'(theta);
      pending.push_back(16'(theta));
      issued++;
      @(negedge clk);
      start = 1'b0;
      angle = 16'(theta * 40503);
      repeat (SPACING - 2) @(negedge clk);
    end
    repeat (12) @(negedge clk);
    if (checked != 65536 || pending.size() != 0) begin
      $display("SINCOS FAIL: %0d of 65536 results seen", checked);
      $fatal(1);
    end
    if (errors != 0) begin
      $display("SINCOS FAIL: %0d mismatches", errors);
      $fatal(1);
    end
    $display("SINCOS PASS: %0d angles", checked);
    $finish;
  end

  // results are on the outputs in the cycle after done
  always @(posedge clk) begin
    compare <= done;
    if (done) begin
      if (pending.size() == 0) begin
        $display("done without a start");
        errors++;
      end else begin
        current <= pending.pop_front();
      end
    end
    if (compare) begin
      checked++;
      if ({cosine, sine} !== expected[current]) begin
        errors++;
        if (errors < 10) begin
          $display("angle %0d: cos %0d sin %0d, model cos %0d sin %0d", current, cosine, sine,
                   signed'(expected[current][23:12]), signed'(expected[current][11:0]));
        end
      end
    end
  end

endmodule
