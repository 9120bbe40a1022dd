(* keep_hierarchy *)
module mce_sram_banked (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,

  input  logic        write,
  input  logic        capture,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  output logic [31:0] write_data_launched,
  output logic        buffer_empty,

  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic        bist_data,
  input  logic [7:0]  bist_addr,
  output logic [1:0]  bist_fail,

  input  logic        test_mode
);

  logic        buffer_valid_q;
  logic        buffer_bank_q;
  logic [7:0]  buffer_address_q;
  logic        data_bank_q;

  logic [1:0]  read_bank;
  logic [1:0]  drain_bank;
  logic [1:0]  direct_bank;
  logic [1:0]  write_bank;
  logic [1:0]  load_bank;
  logic        buffer_enter;

  logic [1:0]  memory_enable_q;
  logic [1:0]  write_enable_q;
  logic [1:0]  read_enable_q;
  logic [1:0][7:0]  address_q;
  logic [1:0][31:0] data_q;
  logic [1:0][31:0] dout;
  logic [1:0][31:0] capture_q;
  logic        select_wait_q;
  logic        select_q;

  logic        collar_en_q;
  logic [1:0]  collar_en_hold_q;
  logic        collar_read_q;
  logic        collar_write_q;
  logic        collar_data_q;
  logic [7:0]  collar_address_q;
  logic        compare_wait_q;
  logic        compare_q;
  logic        expected_wait_q;
  logic        expected_q;
  logic [1:0]  fail_q;
  logic [1:0]  mismatch;
  logic        macro_bist_en;
  logic        macro_bist_enable;
  logic        macro_bist_read;
  logic        macro_bist_write;

  (* keep *) logic [1:0] observe_q;

  // port schedule
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      read_bank[bank] = read & (read_address[0] == bank[0]);
      drain_bank[bank] = buffer_valid_q & (buffer_bank_q == bank[0]) & ~read_bank[bank];
      write_bank[bank] = write & (write_address[0] == bank[0]);
      direct_bank[bank] = write_bank[bank] & ~read_bank[bank] & ~drain_bank[bank];
      load_bank[bank] = (write | capture) & (write_address[0] == bank[0]);
    end
  end

  assign buffer_enter = write & ~|direct_bank;

  // write buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid_q <= 1'b0;
    end else if (buffer_enter) begin
      buffer_valid_q <= 1'b1;
    end else if (|drain_bank) begin
      buffer_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_enter) begin
      buffer_bank_q <= write_address[0];
      buffer_address_q <= write_address[8:1];
    end
  end

  assign buffer_empty = ~buffer_valid_q;

  // launch registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable_q <= '0;
      write_enable_q <= '0;
      read_enable_q <= '0;
    end else begin
      memory_enable_q <= read_bank | drain_bank | direct_bank;
      write_enable_q <= drain_bank | direct_bank;
      read_enable_q <= read_bank;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (read_bank[bank]) begin
        address_q[bank] <= read_address[8:1];
      end else if (drain_bank[bank]) begin
        address_q[bank] <= buffer_address_q;
      end else if (direct_bank[bank]) begin
        address_q[bank] <= write_address[8:1];
      end

      if (load_bank[bank]) begin
        data_q[bank] <= write_data;
      end
    end

    if (write | capture) begin
      data_bank_q <= write_address[0];
    end
  end

  // the accumulators' output register reads the data of the last request
  assign write_data_launched = data_bank_q ? data_q[1] : data_q[0];

  // read capture, nothing in front of the d pins
  always_ff @(posedge clk) begin
    capture_q[0] <= dout[0];
    capture_q[1] <= dout[1];
  end

  // the bank select follows the read launch and holds between reads, so that read_data only moves on a read
  always_ff @(posedge clk) begin
    if (|read_enable_q) begin
      select_wait_q <= read_enable_q[1];
    end
    select_q <= select_wait_q;
  end

  assign read_data = select_q ? capture_q[1] : capture_q[0];

  // bist collar
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collar_en_q <= 1'b0;
      collar_read_q <= 1'b0;
      collar_write_q <= 1'b0;
      compare_wait_q <= 1'b0;
      compare_q <= 1'b0;
      fail_q <= '0;
    end else begin
      collar_en_q <= bist_en;
      collar_read_q <= bist_read;
      collar_write_q <= bist_write;
      compare_wait_q <= collar_read_q;
      compare_q <= compare_wait_q;
      for (int bank = 0; bank < 2; bank++) begin
        if (bist_en & ~collar_en_q) begin
          fail_q[bank] <= 1'b0;
        end else if (mismatch[bank]) begin
          fail_q[bank] <= 1'b1;
        end
      end
    end
  end

  // A core reset clears collar_en_q together with the bist enables. BIST_EN is held for two more cycles,
  // with every enable low, so that a reset inside a run keeps the datasheet's guard cycles. These flops take
  // no reset for that reason.
  always_ff @(posedge clk) begin
    collar_en_hold_q <= {collar_en_hold_q[0], collar_en_q};
  end

  always_ff @(posedge clk) begin
    collar_data_q <= bist_data;
    collar_address_q <= bist_addr;
    expected_wait_q <= collar_data_q;
    expected_q <= expected_wait_q;
  end

  assign mismatch[0] = compare_q & (capture_q[0] != {32{expected_q}});
  assign mismatch[1] = compare_q & (capture_q[1] != {32{expected_q}});
  assign bist_fail = fail_q;

  // test mode holds both banks in bist mode with every bist enable low, so that shift never
  // writes the array. the gating sits on the bist pins only, off every functional path.
  assign macro_bist_en = collar_en_q | (|collar_en_hold_q) | test_mode;
  assign macro_bist_enable = (collar_read_q | collar_write_q) & ~test_mode;
  assign macro_bist_read = collar_read_q & ~test_mode;
  assign macro_bist_write = collar_write_q & ~test_mode;

  // scan observation of the functional macro inputs
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      observe_q[bank] <= ^{memory_enable_q[bank], write_enable_q[bank], read_enable_q[bank], address_q[bank],
                           data_q[bank]};
    end
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist u_bank0 (
    .A_CLK(clk),
    .A_MEN(memory_enable_q[0]),
    .A_WEN(write_enable_q[0]),
    .A_REN(read_enable_q[0]),
    .A_ADDR(address_q[0]),
    .A_DIN(data_q[0]),
    .A_DLY(1'b1),
    .A_DOUT(dout[0]),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(macro_bist_en),
    .A_BIST_MEN(macro_bist_enable),
    .A_BIST_WEN(macro_bist_write),
    .A_BIST_REN(macro_bist_read),
    .A_BIST_ADDR(collar_address_q),
    .A_BIST_DIN({32{collar_data_q}}),
    .A_BIST_BM({32{1'b1}})
  );

  RM_IHPSG13_1P_256x32_c2_bm_bist u_bank1 (
    .A_CLK(clk),
    .A_MEN(memory_enable_q[1]),
    .A_WEN(write_enable_q[1]),
    .A_REN(read_enable_q[1]),
    .A_ADDR(address_q[1]),
    .A_DIN(data_q[1]),
    .A_DLY(1'b1),
    .A_DOUT(dout[1]),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(macro_bist_en),
    .A_BIST_MEN(macro_bist_enable),
    .A_BIST_WEN(macro_bist_write),
    .A_BIST_REN(macro_bist_read),
    .A_BIST_ADDR(collar_address_q),
    .A_BIST_DIN({32{collar_data_q}}),
    .A_BIST_BM({32{1'b1}})
  );

endmodule
