module mce_regfile (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        stream_enable,
  output logic        mbist_start,

  input  logic        core_stream_enable,
  input  logic        tile_active,
  input  logic        slices_idle,
  input  logic        core_in_reset,
  input  logic [31:0] tile_count,
  input  logic        framing_set,
  input  logic        mbist_drop_set,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [11:0] mbist_fail
);

  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CONTROL = 6'h01;
  localparam logic [5:0] STATUS = 6'h02;
  localparam logic [5:0] ERROR = 6'h03;
  localparam logic [5:0] TILE_COUNT = 6'h04;
  localparam logic [5:0] MBIST_CONTROL = 6'h05;
  localparam logic [5:0] MBIST_STATUS = 6'h06;
  localparam logic [5:0] MBIST_FAIL = 6'h07;
  localparam logic [5:0] KERNEL = 6'h08;

  localparam logic [31:0] IDENTIFIER = 32'h4D43_4501;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        ready_q;
  logic        aw_full_q;
  logic [5:0]  aw_index_q;
  logic        w_full_q;
  logic [2:0]  w_data_q;
  logic        w_strobe_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic        stream_enable_q;
  logic [2:0]  error_q;
  logic        mbist_start_q;

  logic        aw_accept;
  logic        w_accept;
  logic        ar_accept;
  logic        write_fire;
  logic [5:0]  write_index;
  logic [2:0]  write_data;
  logic        write_strobe;
  logic        write_low_byte;
  logic        start_request;
  logic        refused;
  logic [2:0]  error_clear;
  logic [5:0]  read_index;
  logic        start_pending;
  logic [2:0]  mbist_status;
  logic [11:0] mbist_fail_view;
  logic [31:0] read_value;

  // ready from the first axi_clk edge that sees the release, so the ports open two core cycles after it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  // one write and one read at a time
  assign s_axi_awready = ready_q & ~aw_full_q & ~bvalid_q;
  assign s_axi_wready = ready_q & ~w_full_q & ~bvalid_q;
  assign s_axi_arready = ready_q & ~rvalid_q;

  assign aw_accept = s_axi_awvalid & s_axi_awready;
  assign w_accept = s_axi_wvalid & s_axi_wready;
  assign ar_accept = s_axi_arvalid & s_axi_arready;

  // write address and data, in either order
  always_ff @(posedge clk) begin
    if (aw_accept) begin
      aw_index_q <= s_axi_awaddr[7:2];
    end
  end

  always_ff @(posedge clk) begin
    if (w_accept) begin
      w_data_q <= s_axi_wdata[2:0];
      w_strobe_q <= s_axi_wstrb[0];
    end
  end

  assign write_fire = (aw_full_q | aw_accept) & (w_full_q | w_accept);
  assign write_index = aw_full_q ? aw_index_q : s_axi_awaddr[7:2];
  assign write_data = w_full_q ? w_data_q : s_axi_wdata[2:0];
  assign write_strobe = w_full_q ? w_strobe_q : s_axi_wstrb[0];
  assign write_low_byte = write_fire & write_strobe;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aw_full_q <= 1'b0;
      w_full_q <= 1'b0;
    end else if (write_fire) begin
      aw_full_q <= 1'b0;
      w_full_q <= 1'b0;
    end else begin
      aw_full_q <= aw_full_q | aw_accept;
      w_full_q <= w_full_q | w_accept;
    end
  end

  // write response
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bvalid_q <= 1'b0;
      bresp_q <= OKAY;
    end else if (write_fire) begin
      bvalid_q <= 1'b1;
      bresp_q <= (write_index <= KERNEL) ? OKAY : SLVERR;
    end else if (s_axi_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stream_enable_q <= 1'b0;
    end else if (write_low_byte & (write_index == CONTROL)) begin
      stream_enable_q <= write_data[0];
    end
  end

  // MBIST_CONTROL, refused while the stream is enabled
  assign start_request = write_low_byte & (write_index == MBIST_CONTROL) & write_data[0];
  assign refused = start_request & stream_enable_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mbist_start_q <= 1'b0;
    end else begin
      mbist_start_q <= start_request & ~stream_enable_q;
    end
  end

  // ERROR, a set in the same cycle as a clear wins
  assign error_clear = (write_low_byte & (write_index == ERROR)) ? write_data[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_q <= 3'b000;
    end else begin
      error_q <= (error_q & ~error_clear) | {refused, mbist_drop_set, framing_set};
    end
  end

  // a start still on its way to the core already reads as running
  assign start_pending = mbist_start_q & ~core_in_reset;
  assign mbist_status[0] = mbist_busy | start_pending;
  assign mbist_status[1] = mbist_done & ~start_pending;
  assign mbist_status[2] = mbist_done & ~start_pending & ~|mbist_fail;
  assign mbist_fail_view = start_pending ? 12'd0 : mbist_fail;

  // read
  assign read_index = s_axi_araddr[7:2];

  always_comb begin
    case (read_index)
      ID: read_value = IDENTIFIER;
      CONTROL: read_value = {31'd0, stream_enable_q};
      STATUS: read_value = {28'd0, core_in_reset, slices_idle, tile_active, core_stream_enable};
      ERROR: read_value = {29'd0, error_q};
      TILE_COUNT: read_value = tile_count;
      MBIST_STATUS: read_value = {29'd0, mbist_status};
      MBIST_FAIL: read_value = {20'd0, mbist_fail_view};
      KERNEL: read_value = {24'd0, 8'(mce_pkg::KERNEL_LENGTH)};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rvalid_q <= 1'b0;
      rresp_q <= OKAY;
      rdata_q <= 32'd0;
    end else if (ar_accept) begin
      rvalid_q <= 1'b1;
      rresp_q <= (read_index <= KERNEL) ? OKAY : SLVERR;
      rdata_q <= read_value;
    end else if (s_axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = bresp_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp = rresp_q;
  assign s_axi_rdata = rdata_q;
  assign stream_enable = stream_enable_q;
  assign mbist_start = mbist_start_q;

endmodule
