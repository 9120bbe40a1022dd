module mce_slice_tb;

  localparam int CYCLES_MAX = 200000;
  localparam int OUTPUTS_MAX = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        vin_valid = 1'b0;
  logic        vin_first = 1'b0;
  logic        vin_last = 1'b0;
  logic        vin_flush = 1'b0;
  logic [8:0]  vin_addr = '0;
  logic [31:0] vin_data = '0;
  logic        vout_valid;
  logic        vout_first;
  logic [47:0] vout_data;
  logic        idle;
  logic        bist_en = 1'b0;
  logic        bist_read = 1'b0;
  logic        bist_write = 1'b0;
  logic        bist_data = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [2:0]  bist_fail;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_out;

  logic [45:0] stimulus [CYCLES_MAX];
  logic [49:0] expected [OUTPUTS_MAX];
  string       folder;
  int          handle;
  int          cycles;
  int          outputs;
  int          seen = 0;
  int          errors = 0;
  int          collisions = 0;
  int          busy_cycles = 0;
  logic [31:0] word_before;
  int          cycle_count = 0;
  int          arrivals [$];
  int          latency;
  int          latency_max = 0;
  int          occupancy_max = 0;

  mce_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .vin_valid(vin_valid),
    .vin_first(vin_first),
    .vin_last(vin_last),
    .vin_flush(vin_flush),
    .vin_addr(vin_addr),
    .vin_data(vin_data),
    .vout_valid(vout_valid),
    .vout_first(vout_first),
    .vout_data(vout_data),
    .idle(idle),
    .bist_en(bist_en),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_data(bist_data),
    .bist_addr(bist_addr),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  task automatic fail(input string text);
    $display("SLICE FAIL: %s", text);
    $fatal(1);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    foreach (stimulus[index]) stimulus[index] = 'x;
    foreach (expected[index]) expected[index] = 'x;
    handle = $fopen({folder, "/slice.hex"}, "r");
    if (handle == 0) $fatal(1, "cannot open %s/slice.hex", folder);
    $fclose(handle);
    handle = $fopen({folder, "/expect.hex"}, "r");
    if (handle == 0) $fatal(1, "cannot open %s/expect.hex", folder);
    $fclose(handle);
    $readmemh({folder, "/slice.hex"}, stimulus);
    $readmemh({folder, "/expect.hex"}, expected);
    cycles = 0;
    while (cycles < CYCLES_MAX && !$isunknown(stimulus[cycles]) && !stimulus[cycles][45]) cycles++;
    outputs = 0;
    while (outputs < OUTPUTS_MAX && !$isunknown(expected[outputs]) && !expected[outputs][49]) outputs++;
    if (cycles == CYCLES_MAX || !stimulus[cycles][45] || outputs == OUTPUTS_MAX || !expected[outputs][49])
      $fatal(1, "vector files are not terminated");
    if (cycles < 1000 || outputs == 0) $fatal(1, "vector files hold too little: %0d cycles, %0d outputs", cycles, outputs);
  end

  // stimulus
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if ($isunknown({vout_valid, vout_first, idle, bist_fail, scan_out})) fail("control output unknown after reset");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      {vin_valid, vin_first, vin_last, vin_flush, vin_addr, vin_data} = stimulus[cycle][44:0];
      @(negedge clk);
    end
    {vin_valid, vin_first, vin_last, vin_flush, vin_addr, vin_data} = '0;
    repeat (60) @(negedge clk);
    if (seen != outputs) fail($sformatf("%0d of %0d output voxels seen", seen, outputs));
    if (errors != 0) fail($sformatf("%0d output mismatches", errors));
    if (collisions != 0) fail($sformatf("%0d cycles read and write one address", collisions));
    if (!idle) fail("not idle after the stream drained");
    if (latency_max == 0 || latency_max > 52) fail($sformatf("latency %0d cycles", latency_max));
    if (occupancy_max > mce_pkg::BUFFER_DEPTH) fail($sformatf("kernel buffer held %0d voxels", occupancy_max));
    $display("latency %0d cycles on the gap-free tile, kernel buffer peak %0d of %0d", latency_max,
             occupancy_max, mce_pkg::BUFFER_DEPTH);
    bist_check();
    test_mode_check();
    $display("SLICE PASS: %0d cycles, %0d output voxels", cycles, seen);
    $finish;
  end

  // latency of the first tile, which is gap-free, from vin_* to vout_*, both sampled as the
  // cycle ends
  always @(posedge clk) begin
    cycle_count++;
    if (rst_n && vin_valid && vin_last && seen + arrivals.size() < 512) arrivals.push_back(cycle_count);
    if (rst_n && vout_valid && seen < 512 && arrivals.size() > 0) begin
      latency = cycle_count - arrivals.pop_front();
      if (latency > latency_max) latency_max = latency;
    end
    if (dut.u_kernel_buffer.count_q > occupancy_max) occupancy_max = dut.u_kernel_buffer.count_q;
  end

  // outputs, in order
  always @(negedge clk) begin
    if (rst_n && vout_valid) begin
      if (seen >= outputs) begin
        errors++;
        $display("output voxel %0d not expected", seen);
      end else if ({vout_first, vout_data} !== expected[seen][48:0]) begin
        errors++;
        if (errors < 10) begin
          $display("output voxel %0d: first %0d i %0d q %0d, model first %0d i %0d q %0d", seen,
                   vout_first, signed'(vout_data[23:0]), signed'(vout_data[47:24]), expected[seen][48],
                   signed'(expected[seen][23:0]), signed'(expected[seen][47:24]));
        end
      end
      seen++;
    end
    if (rst_n && !idle) busy_cycles++;
  end

  // no macro reads and writes one address in one cycle
  always @(posedge clk) begin
    if (dut.u_ref.u_macro.A_MEN && dut.u_ref.u_macro.B_MEN &&
        dut.u_ref.u_macro.A_ADDR == dut.u_ref.u_macro.B_ADDR) collisions++;
    if (dut.u_acc_i.u_macro.A_MEN && dut.u_acc_i.u_macro.B_MEN &&
        dut.u_acc_i.u_macro.A_ADDR == dut.u_acc_i.u_macro.B_ADDR) collisions++;
    if (dut.u_acc_q.u_macro.A_MEN && dut.u_acc_q.u_macro.B_MEN &&
        dut.u_acc_q.u_macro.A_ADDR == dut.u_acc_q.u_macro.B_ADDR) collisions++;
  end

  task automatic bist_operation(input logic read, input logic write, input logic data, input logic [8:0] address);
    bist_read = read;
    bist_write = write;
    bist_data = data;
    bist_addr = address;
    @(negedge clk);
  endtask

  // a short bist run: fill with ones, then expect zeros at two words, which must fail
  task automatic bist_check;
    bist_en = 1'b1;
    repeat (4) bist_operation(1'b0, 1'b0, 1'b0, 9'd0);
    for (int address = 0; address < 8; address++) bist_operation(1'b0, 1'b1, 1'b1, 9'(address));
    for (int address = 0; address < 8; address++) bist_operation(1'b1, 1'b0, 1'b1, 9'(address));
    repeat (8) bist_operation(1'b0, 1'b0, 1'b0, 9'd0);
    if (bist_fail !== 3'b000) fail($sformatf("bist fails %b on a good array", bist_fail));
    bist_operation(1'b1, 1'b0, 1'b0, 9'd5);
    repeat (8) bist_operation(1'b0, 1'b0, 1'b0, 9'd0);
    if (bist_fail !== 3'b111) fail($sformatf("bist fails %b, not 111, on a wrong background", bist_fail));
    bist_en = 1'b0;
    repeat (4) @(negedge clk);
    bist_en = 1'b1;
    repeat (6) @(negedge clk);
    if (bist_fail !== 3'b000) fail("bist fail not cleared as bist_en rises");
    bist_en = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // in test mode neither the functional nor the bist port writes the array
  task automatic test_mode_check;
    word_before = dut.u_acc_i.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[3];
    test_mode = 1'b1;
    scan_en = 1'b1;
    force dut.u_acc_i.write_q = 1'b1;
    force dut.u_acc_i.write_address_q = 9'd3;
    force dut.u_acc_i.write_data_q = ~word_before;
    bist_en = 1'b1;
    repeat (3) bist_operation(1'b0, 1'b1, ~word_before[0], 9'd3);
    bist_operation(1'b0, 1'b0, 1'b0, 9'd0);
    release dut.u_acc_i.write_q;
    release dut.u_acc_i.write_address_q;
    release dut.u_acc_i.write_data_q;
    bist_en = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    if (dut.u_acc_i.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[3] !== word_before)
      fail("the array was written in test mode");
  endtask

endmodule
