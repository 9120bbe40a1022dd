(* keep_hierarchy *)
module mce_sram_2p (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,

  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  output logic [31:0] write_data_launched,

  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic        bist_data,
  input  logic [8:0]  bist_addr,
  output logic        bist_fail,

  input  logic        test_mode
);

  logic        read_q;
  logic [8:0]  read_address_q;
  logic [31:0] read_data_q;
  logic        write_q;
  logic [8:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [31:0] dout;

  logic        collar_en_q;
  logic        collar_read_q;
  logic        collar_write_q;
  logic        collar_data_q;
  logic [8:0]  collar_address_q;
  logic        compare_wait_q;
  logic        compare_q;
  logic        expected_wait_q;
  logic        expected_q;
  logic        fail_q;
  logic        mismatch;
  logic        macro_bist_en;
  logic        macro_bist_read;
  logic        macro_bist_write;

  (* keep *) logic [1:0] observe_q;

  // launch flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      read_q <= read;
      write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_address;
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  assign write_data_launched = write_data_q;

  // read capture, nothing in front of the d pins
  always_ff @(posedge clk) begin
    read_data_q <= dout;
  end

  assign read_data = read_data_q;

  // bist collar
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collar_en_q <= 1'b0;
      collar_read_q <= 1'b0;
      collar_write_q <= 1'b0;
      compare_wait_q <= 1'b0;
      compare_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      collar_en_q <= bist_en;
      collar_read_q <= bist_read;
      collar_write_q <= bist_write;
      compare_wait_q <= collar_read_q;
      compare_q <= compare_wait_q;
      if (bist_en & ~collar_en_q) begin
        fail_q <= 1'b0;
      end else if (mismatch) begin
        fail_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    collar_data_q <= bist_data;
    collar_address_q <= bist_addr;
    expected_wait_q <= collar_data_q;
    expected_q <= expected_wait_q;
  end

  assign mismatch = compare_q & (read_data_q != {32{expected_q}});
  assign bist_fail = fail_q;

  // test mode holds the macro in bist mode with both bist enables low, so that shift never
  // writes the array. the gating sits on the bist pins only, off every functional path.
  assign macro_bist_en = collar_en_q | test_mode;
  assign macro_bist_read = collar_read_q & ~test_mode;
  assign macro_bist_write = collar_write_q & ~test_mode;

  // scan observation of the functional macro inputs
  always_ff @(posedge clk) begin
    observe_q[0] <= ^{read_q, read_address_q};
    observe_q[1] <= ^{write_q, write_address_q, write_data_q};
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(read_q),
    .A_WEN(1'b0),
    .A_REN(1'b1),
    .A_ADDR(read_address_q),
    .A_DIN(32'd0),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(macro_bist_en),
    .A_BIST_MEN(macro_bist_read),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b1),
    .A_BIST_ADDR(collar_address_q),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(write_q),
    .B_WEN(1'b1),
    .B_REN(1'b0),
    .B_ADDR(write_address_q),
    .B_DIN(write_data_q),
    .B_DLY(1'b1),
    .B_DOUT(),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(macro_bist_en),
    .B_BIST_MEN(macro_bist_write),
    .B_BIST_WEN(1'b1),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(collar_address_q),
    .B_BIST_DIN({32{collar_data_q}}),
    .B_BIST_BM({32{1'b1}})
  );

endmodule
