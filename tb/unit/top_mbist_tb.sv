module top_mbist_tb;

  logic            clk = 1'b0;
  logic            reset_n = 1'b0;
  logic            start = 1'b0;
  logic [3:0]      slice_idle = 4'hf;
  logic [3:0][2:0] slice_fail = '0;
  logic            bist_en;
  logic            bist_read;
  logic            bist_write;
  logic            bist_data;
  logic [8:0]      bist_addr;
  logic            busy;
  logic            done;
  logic [11:0]     fail;
  logic            slices_idle;

  int              errors;
  int              cycle;

  mce_mbist u_mbist (
    .clk(clk),
    .reset_n(reset_n),
    .start(start),
    .slice_idle(slice_idle),
    .slice_fail(slice_fail),
    .bist_en(bist_en),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_data(bist_data),
    .bist_addr(bist_addr),
    .busy(busy),
    .done(done),
    .fail(fail),
    .slices_idle(slices_idle)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // March C- as a list of operations: {read, write, data, address}
  logic [11:0] march[$];

  function automatic void build_march();
    for (int address = 0; address < 512; address++) begin
      march.push_back({1'b0, 1'b1, 1'b0, 9'(address)});
    end
    for (int element = 1; element <= 4; element++) begin
      for (int step = 0; step < 512; step++) begin
        int address;
        bit value;
        address = (element >= 3) ? 511 - step : step;
        value = (element == 2) || (element == 4);
        march.push_back({1'b1, 1'b0, value, 9'(address)});
        march.push_back({1'b0, 1'b1, ~value, 9'(address)});
      end
    end
    for (int address = 0; address < 512; address++) begin
      march.push_back({1'b1, 1'b0, 1'b0, 9'(address)});
    end
  endfunction

  // one run: returns the cycles from the first start cycle to done
  task automatic run(int idle_delay, logic [11:0] injected, output int cycles);
    int start_cycle;
    int rise_cycle;
    int fall_cycle;
    int first_op;
    int last_op;
    int index;
    bit previous_en;
    rise_cycle = -1;
    fall_cycle = -1;
    first_op = -1;
    last_op = -1;
    index = 0;
    previous_en = 1'b0;
    if (idle_delay > 0) begin
      slice_idle = 4'b1011;
    end
    @(negedge clk);
    start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    @(negedge clk);
    start = 1'b0;
    fork
      begin
        repeat (idle_delay) @(negedge clk);
        slice_idle = 4'hf;
      end
    join_none
    while (!done) begin
      @(posedge clk);
      #1;
      if (!busy && !done) begin
        $display("FAIL busy low before done");
        errors++;
        break;
      end
      if (busy && (done || fail !== 12'h000)) begin
        $display("FAIL old result visible during a run");
        errors++;
        break;
      end
      if (bist_en && !previous_en) begin
        rise_cycle = cycle;
        if (!slices_idle) begin
          $display("FAIL bist_en rose while a slice was busy");
          errors++;
        end
        slice_fail = '1;
      end
      if (rise_cycle == cycle - 4) begin
        slice_fail = '0;
      end
      if (!bist_en && previous_en) begin
        fall_cycle = cycle;
        slice_fail = injected;
      end
      previous_en = bist_en;
      if ((bist_read || bist_write) && !bist_en) begin
        $display("FAIL operation with bist_en low");
        errors++;
      end
      if (bist_read && bist_write) begin
        $display("FAIL read and write in one cycle");
        errors++;
      end
      if (bist_read || bist_write) begin
        if (first_op < 0) begin
          first_op = cycle;
        end
        last_op = cycle;
        if (index >= march.size() || {bist_read, bist_write, bist_data, bist_addr} !== march[index]) begin
          $display("FAIL operation %0d: %b %b %b %0d", index, bist_read, bist_write, bist_data, bist_addr);
          errors++;
          break;
        end
        index++;
      end
      if (cycle - start_cycle > 6000) begin
        $display("FAIL no done");
        errors++;
        break;
      end
    end
    cycles = cycle - start_cycle;
    if (index != march.size()) begin
      $display("FAIL %0d operations, expected %0d", index, march.size());
      errors++;
    end
    if (first_op - rise_cycle != 2 || fall_cycle - last_op != 3) begin
      $display("FAIL guard: bist_en rise %0d, first operation %0d, last %0d, fall %0d", rise_cycle, first_op, last_op, fall_cycle);
      errors++;
    end
    if (last_op - first_op + 1 != 5120) begin
      $display("FAIL run of %0d cycles", last_op - first_op + 1);
      errors++;
    end
    if (fail !== injected) begin
      $display("FAIL fail bits 0x%03x, expected 0x%03x", fail, injected);
      errors++;
    end
    $display("run: start to done %0d cycles, bist_en high %0d cycles", cycles, fall_cycle - rise_cycle);
  endtask

  initial begin
    int cycles;
    build_march();
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    repeat (3) @(negedge clk);

    run(0, 12'h000, cycles);
    if (cycles != 5143) begin
      $display("FAIL start to done took %0d cycles", cycles);
      errors++;
    end

    // a start while running is ignored
    fork
      run(40, 12'h481, cycles);
      begin
        repeat (100) @(negedge clk);
        start = 1'b1;
        repeat (2) @(negedge clk);
        start = 1'b0;
      end
    join
    if (cycles != 5143 + 33) begin
      $display("FAIL start to done with late idle took %0d cycles", cycles);
      errors++;
    end
    repeat (20) @(negedge clk);
    if (busy || !done || fail !== 12'h481) begin
      $display("FAIL a second run started or the result was lost");
      errors++;
    end

    // a new run starts from a clean result
    run(0, 12'h000, cycles);

    // a core reset clears the result
    run(0, 12'h800, cycles);
    @(negedge clk);
    reset_n = 1'b0;
    @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);
    if (done || busy || fail !== 12'h000) begin
      $display("FAIL status survived the reset: done %b busy %b fail 0x%03x", done, busy, fail);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
