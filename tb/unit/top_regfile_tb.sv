module top_regfile_tb;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [7:0]  awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [7:0]  araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  logic        stream_enable;
  logic        mbist_start;
  logic        core_stream_enable = 1'b0;
  logic        tile_active = 1'b0;
  logic        slices_idle = 1'b1;
  logic        core_in_reset = 1'b0;
  logic [31:0] tile_count = 32'd7;
  logic        framing_set = 1'b0;
  logic        mbist_drop_set = 1'b0;
  logic        mbist_busy = 1'b0;
  logic        mbist_done = 1'b0;
  logic [11:0] mbist_fail = '0;

  int          errors;
  int          cycle;
  int          start_pulses;

  mce_regfile u_regfile (
    .clk(clk),
    .reset_n(reset_n),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_awaddr(awaddr),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(wstrb),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(bready),
    .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_araddr(araddr),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(rready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .stream_enable(stream_enable),
    .mbist_start(mbist_start),
    .core_stream_enable(core_stream_enable),
    .tile_active(tile_active),
    .slices_idle(slices_idle),
    .core_in_reset(core_in_reset),
    .tile_count(tile_count),
    .framing_set(framing_set),
    .mbist_drop_set(mbist_drop_set),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (mbist_start) begin
      start_pulses <= start_pulses + 1;
    end
  end

  task automatic expect_value(string name, logic [31:0] value, logic [31:0] wanted);
    if (value !== wanted) begin
      $display("FAIL %s: 0x%08x, expected 0x%08x", name, value, wanted);
      errors++;
    end
  endtask

  // write with the data offset from the address by lag cycles (negative: data first)
  task automatic write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, int lag, logic [1:0] response);
    int accepted;
    bit address_done;
    bit data_done;
    address_done = 1'b0;
    data_done = 1'b0;
    accepted = -1;
    @(negedge clk);
    for (int step = 0; !(address_done && data_done); step++) begin
      awvalid = !address_done && (step >= ((lag > 0) ? 0 : -lag));
      awaddr = address;
      wvalid = !data_done && (step >= ((lag > 0) ? lag : 0));
      wdata = data;
      wstrb = strobe;
      @(posedge clk);
      if (awvalid && awready) begin
        address_done = 1'b1;
      end
      if (wvalid && wready) begin
        data_done = 1'b1;
      end
      if (address_done && data_done) begin
        accepted = cycle;
      end
      @(negedge clk);
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    if (!bvalid) begin
      $display("FAIL write 0x%02x: BVALID not raised in the cycle after acceptance", address);
      errors++;
    end
    if (awready || wready) begin
      $display("FAIL write 0x%02x: ready while BVALID is pending", address);
      errors++;
    end
    repeat ($urandom_range(0, 2)) begin
      @(negedge clk);
      if (!bvalid) begin
        $display("FAIL write 0x%02x: BVALID dropped before BREADY", address);
        errors++;
      end
    end
    bready = 1'b1;
    @(posedge clk);
    expect_value($sformatf("BRESP of 0x%02x", address), 32'(bresp), 32'(response));
    @(negedge clk);
    bready = 1'b0;
    if (bvalid) begin
      $display("FAIL write 0x%02x: BVALID held after BREADY", address);
      errors++;
    end
  endtask

  task automatic read(logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge clk);
    arvalid = 1'b1;
    araddr = address;
    @(posedge clk);
    while (!arready) begin
      @(posedge clk);
    end
    @(negedge clk);
    arvalid = 1'b0;
    araddr = 8'hxx;
    if (!rvalid) begin
      $display("FAIL read 0x%02x: RVALID not raised in the cycle after acceptance", address);
      errors++;
    end
    repeat ($urandom_range(0, 2)) begin
      @(negedge clk);
    end
    rready = 1'b1;
    @(posedge clk);
    data = rdata;
    response = rresp;
    @(negedge clk);
    rready = 1'b0;
  endtask

  task automatic check_read(logic [7:0] address, logic [31:0] wanted, logic [1:0] response = 2'b00);
    logic [31:0] data;
    logic [1:0] got;
    read(address, data, got);
    expect_value($sformatf("read 0x%02x", address), data, wanted);
    expect_value($sformatf("RRESP of 0x%02x", address), 32'(got), 32'(response));
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;

    // ports closed in reset and for two cycles after release
    awvalid = 1'b1;
    wvalid = 1'b1;
    arvalid = 1'b1;
    awaddr = 8'h04;
    wdata = 32'd1;
    wstrb = 4'hf;
    araddr = 8'h00;
    repeat (4) @(negedge clk);
    if (awready || wready || arready) begin
      $display("FAIL ready during reset");
      errors++;
    end
    reset_n = 1'b1;
    // the first edge after the release refuses, the second takes the transfer
    #1;
    if (awready || wready || arready) begin
      $display("FAIL ready in the cycle of the release");
      errors++;
    end
    @(negedge clk);
    if (!(awready && wready && arready)) begin
      $display("FAIL not ready in the cycle after the release");
      errors++;
    end
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    if (!bvalid || !rvalid) begin
      $display("FAIL the transfers of the first open cycle got no response");
      errors++;
    end
    repeat (2) @(negedge clk);
    bready = 1'b1;
    rready = 1'b1;
    repeat (2) @(negedge clk);
    bready = 1'b0;
    rready = 1'b0;
    if (stream_enable !== 1'b1) begin
      $display("FAIL the write in the first open cycle was lost");
      errors++;
    end

    // fixed registers and the map's edge
    check_read(8'h00, 32'h4D43_4501);
    check_read(8'h03, 32'h4D43_4501);
    check_read(8'h10, 32'd7);
    check_read(8'h20, 32'd16);
    check_read(8'h14, 32'd0);
    check_read(8'h24, 32'd0, 2'b10);
    check_read(8'hfc, 32'd0, 2'b10);

    // address and data in either order or together
    write(8'h04, 32'd0, 4'h1, 0, 2'b00);
    check_read(8'h04, 32'd0);
    write(8'h04, 32'd1, 4'h1, 3, 2'b00);
    check_read(8'h04, 32'd1);
    write(8'h04, 32'd0, 4'h1, -2, 2'b00);
    check_read(8'h04, 32'd0);
    write(8'h04, 32'd1, 4'he, 0, 2'b00);
    check_read(8'h04, 32'd0);
    write(8'h30, 32'd1, 4'hf, 1, 2'b10);
    check_read(8'h04, 32'd0);
    write(8'h00, 32'd0, 4'hf, 0, 2'b00);
    check_read(8'h00, 32'h4D43_4501);

    // STATUS follows the core
    core_stream_enable = 1'b1;
    tile_active = 1'b1;
    slices_idle = 1'b0;
    check_read(8'h08, 32'h3);
    core_in_reset = 1'b1;
    core_stream_enable = 1'b0;
    tile_active = 1'b0;
    check_read(8'h08, 32'h8);
    core_in_reset = 1'b0;
    slices_idle = 1'b1;

    // ERROR is write-one-to-clear, and a set wins
    @(negedge clk);
    framing_set = 1'b1;
    @(negedge clk);
    @(negedge clk);
    framing_set = 1'b0;
    mbist_drop_set = 1'b1;
    @(negedge clk);
    @(negedge clk);
    mbist_drop_set = 1'b0;
    check_read(8'h0c, 32'h3);
    write(8'h0c, 32'h1, 4'h1, 0, 2'b00);
    check_read(8'h0c, 32'h2);
    fork
      write(8'h0c, 32'h2, 4'h1, 0, 2'b00);
      begin
        @(negedge clk);
        mbist_drop_set = 1'b1;
        @(negedge clk);
        mbist_drop_set = 1'b0;
      end
    join
    check_read(8'h0c, 32'h2);
    write(8'h0c, 32'h7, 4'h1, 0, 2'b00);
    check_read(8'h0c, 32'h0);

    // MBIST start, refused while the stream is enabled
    write(8'h04, 32'd1, 4'h1, 0, 2'b00);
    write(8'h14, 32'd1, 4'h1, 0, 2'b00);
    check_read(8'h0c, 32'h4);
    expect_value("start pulses while enabled", 32'(start_pulses), 32'd0);
    write(8'h04, 32'd0, 4'h1, 0, 2'b00);
    write(8'h14, 32'd1, 4'h0, 0, 2'b00);
    expect_value("start pulses with WSTRB low", 32'(start_pulses), 32'd0);
    mbist_done = 1'b1;
    mbist_fail = 12'h010;
    check_read(8'h18, 32'h2);
    check_read(8'h1c, 32'h010);
    fork
      write(8'h14, 32'd1, 4'h1, 0, 2'b00);
      begin
        @(posedge mbist_start);
        @(negedge clk);
        arvalid = 1'b1;
        araddr = 8'h18;
        @(posedge clk);
        @(negedge clk);
        arvalid = 1'b0;
        rready = 1'b1;
        @(posedge clk);
        expect_value("MBIST_STATUS while the start is on its way", rdata, 32'h1);
        @(negedge clk);
        rready = 1'b0;
      end
    join
    expect_value("start pulses", 32'(start_pulses), 32'd1);
    mbist_busy = 1'b1;
    mbist_done = 1'b0;
    mbist_fail = 12'h000;
    check_read(8'h18, 32'h1);
    mbist_busy = 1'b0;
    mbist_done = 1'b1;
    check_read(8'h18, 32'h6);

    // a read and a write of one address in one cycle: the read gets the old value
    @(negedge clk);
    awvalid = 1'b1;
    awaddr = 8'h04;
    wvalid = 1'b1;
    wdata = 32'd1;
    wstrb = 4'h1;
    arvalid = 1'b1;
    araddr = 8'h04;
    @(posedge clk);
    if (!(awready && wready && arready)) begin
      $display("FAIL simultaneous read and write not accepted together");
      errors++;
    end
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b1;
    rready = 1'b1;
    @(posedge clk);
    expect_value("read beside a write", rdata, 32'd0);
    @(negedge clk);
    bready = 1'b0;
    rready = 1'b0;
    check_read(8'h04, 32'd1);

    // an AXI reset clears CONTROL and ERROR
    write(8'h14, 32'd1, 4'h1, 0, 2'b00);
    @(negedge clk);
    reset_n = 1'b0;
    repeat (2) @(negedge clk);
    reset_n = 1'b1;
    repeat (3) @(negedge clk);
    check_read(8'h04, 32'd0);
    check_read(8'h0c, 32'd0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
