module mce_cordic_tb;

  import mce_pkg::*;

  localparam int SPACING = KERNEL_LENGTH;
  localparam int CASES_MAX = 100000;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  start = 1'b0;
  logic signed [37:0]    sum_real = '0;
  logic signed [37:0]    sum_imag = '0;
  logic                  start_first = 1'b0;
  logic                  start_last = 1'b0;
  logic [INDEX_BITS-1:0] start_index = '0;
  logic                  done;
  logic [15:0]           angle;
  logic                  zero;
  logic                  done_first;
  logic                  done_last;
  logic [INDEX_BITS-1:0] done_index;

  logic [93:0] cases [CASES_MAX];
  string       folder;
  int          handle;
  int          count;
  int          errors = 0;
  int          checked = 0;
  int          pending [$];
  int          current;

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
    .zero(zero),
    .done_first(done_first),
    .done_last(done_last),
    .done_index(done_index)
  );

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    handle = $fopen({folder, "/cordic.hex"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/cordic.hex", folder);
    end
    $fclose(handle);
    for (int index = 0; index < CASES_MAX; index++) begin
      cases[index] = 'x;
    end
    $readmemh({folder, "/cordic.hex"}, cases);
    count = 0;
    while (count < CASES_MAX && !$isunknown(cases[count]) && !cases[count][93]) begin
      count++;
    end
    if (count == CASES_MAX || !cases[count][93]) begin
      $fatal(1, "cordic.hex is not terminated");
    end
    if (count < 100) begin
      $fatal(1, "cordic.hex holds only %0d cases", count);
    end
  end

  // one kernel each SPACING cycles, its flags and index carried along
  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      start = 1'b1;
      sum_real = cases[index][37:0];
      sum_imag = cases[index][75:38];
      start_first = index[0];
      start_last = index[1];
      start_index = INDEX_BITS'(index * 7);
      pending.push_back(index);
      @(negedge clk);
      start = 1'b0;
      sum_real = 38'(index * 12345);
      sum_imag = -38'(index);
      repeat (SPACING - 2) @(negedge clk);
    end
    repeat (20) @(negedge clk);
    if (checked != count || pending.size() != 0) begin
      $display("CORDIC FAIL: %0d of %0d results seen", checked, count);
      $fatal(1);
    end
    if (errors != 0) begin
      $display("CORDIC FAIL: %0d mismatches", errors);
      $fatal(1);
    end
    $display("CORDIC PASS: %0d cases", checked);
    $finish;
  end

  always @(posedge clk) begin
    if (done) begin
      current = pending.pop_front();
      checked++;
      if (angle !== cases[current][91:76] || zero !== cases[current][92] ||
          done_first !== current[0] || done_last !== current[1] ||
          done_index !== INDEX_BITS'(current * 7)) begin
        errors++;
        if (errors < 10) begin
          $display("case %0d: R = (%0d, %0d), angle %0d zero %0d, model angle %0d zero %0d", current,
                   signed'(cases[current][37:0]), signed'(cases[current][75:38]), angle, zero,
                   cases[current][91:76], cases[current][92]);
        end
      end
    end
  end

endmodule
