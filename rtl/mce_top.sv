module mce_top (
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [127:0] in_data,

  output logic         out_valid,
  output logic         out_first,
  output logic [191:0] out_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         axi_aresetn,
  output logic         axi_clk_out,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  logic             clock_root;
  logic             axi_clk;
  logic             axi_clock_enable;
  logic             core_reset_n;
  logic             axi_reset_n;
  logic             slice_reset_n_q;
  logic             slice_reset_n;

  logic             port_ready;
  logic             beat_valid;
  logic             beat_first;
  logic             beat_last;
  logic             voxel_valid;
  logic             voxel_first;
  logic             voxel_last;
  logic             voxel_flush;
  logic [8:0]       voxel_address;
  logic [3:0]       vin_valid;
  logic [3:0]       vin_first;
  logic [3:0]       vin_last;
  logic [3:0]       vin_flush;
  logic [3:0][8:0]  vin_address;
  logic [3:0][31:0] vin_data;
  logic [3:0]       vout_valid;
  logic [3:0]       vout_first;
  logic [3:0][47:0] vout_data;
  logic [3:0]       slice_idle;

  logic             bist_en;
  logic             bist_read;
  logic             bist_write;
  logic             bist_data;
  logic [8:0]       bist_addr;
  logic [3:0][2:0]  bist_fail;

  logic             stream_enable;
  logic             mbist_start;
  logic             core_stream_enable;
  logic             tile_active;
  logic [31:0]      tile_count;
  logic             framing_set;
  logic             mbist_drop_set;
  logic             mbist_busy;
  logic             mbist_done;
  logic [11:0]      mbist_fail;
  logic             slices_idle;

  // clocks
  mce_clock_mux u_clock_mux (
    .functional_clk(clk),
    .test_clk(scan_clk),
    .test_mode(test_mode),
    .clk(clock_root)
  );

  mce_clock_divider u_clock_divider (
    .clk(clock_root),
    .axi_reset_n(axi_reset_n),
    .enable(axi_clock_enable)
  );

  mce_clock_gate u_axi_clock_gate (
    .clk(clock_root),
    .enable(axi_clock_enable),
    .test_enable(scan_en),
    .gclk(axi_clk)
  );

  assign axi_clk_out = axi_clk;

  // resets
  mce_reset_sync u_core_reset_sync (
    .clk(clock_root),
    .test_mode(test_mode),
    .reset_pin_n(core_rst_n),
    .reset_n(core_reset_n)
  );

  mce_reset_sync u_axi_reset_sync (
    .clk(clock_root),
    .test_mode(test_mode),
    .reset_pin_n(axi_aresetn),
    .reset_n(axi_reset_n)
  );

  // synthesis would otherwise merge this flop with the input port's ready flop, which has the same next state
  (* keep *)
  always_ff @(posedge clock_root) begin
    slice_reset_n_q <= core_reset_n;
  end

  // test-mode bypass after the slice reset register
  assign slice_reset_n = test_mode ? core_rst_n : slice_reset_n_q;

  // stream in
  mce_distributor u_distributor (
    .clk(clock_root),
    .reset_n(core_reset_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_last(in_last),
    .in_data(in_data),
    .port_ready(port_ready),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .voxel_valid(voxel_valid),
    .voxel_first(voxel_first),
    .voxel_last(voxel_last),
    .voxel_flush(voxel_flush),
    .voxel_address(voxel_address),
    .vin_valid(vin_valid),
    .vin_first(vin_first),
    .vin_last(vin_last),
    .vin_flush(vin_flush),
    .vin_address(vin_address),
    .vin_data(vin_data)
  );

  mce_sequencer u_sequencer (
    .clk(clock_root),
    .reset_n(core_reset_n),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .stream_enable(stream_enable),
    .mbist_busy(mbist_busy),
    .voxel_valid(voxel_valid),
    .voxel_first(voxel_first),
    .voxel_last(voxel_last),
    .voxel_flush(voxel_flush),
    .voxel_address(voxel_address),
    .core_stream_enable(core_stream_enable),
    .tile_active(tile_active),
    .tile_count(tile_count),
    .framing_set(framing_set),
    .mbist_drop_set(mbist_drop_set)
  );

  // slices
  mce_slice u_slice0 (
    .clk(clock_root),
    .rst_n(slice_reset_n),
    .vin_valid(vin_valid[0]),
    .vin_first(vin_first[0]),
    .vin_last(vin_last[0]),
    .vin_flush(vin_flush[0]),
    .vin_addr(vin_address[0]),
    .vin_data(vin_data[0]),
    .vout_valid(vout_valid[0]),
    .vout_first(vout_first[0]),
    .vout_data(vout_data[0]),
    .idle(slice_idle[0]),
    .bist_en(bist_en),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_data(bist_data),
    .bist_addr(bist_addr),
    .bist_fail(bist_fail[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  mce_slice u_slice1 (
    .clk(clock_root),
    .rst_n(slice_reset_n),
    .vin_valid(vin_valid[1]),
    .vin_first(vin_first[1]),
    .vin_last(vin_last[1]),
    .vin_flush(vin_flush[1]),
    .vin_addr(vin_address[1]),
    .vin_data(vin_data[1]),
    .vout_valid(vout_valid[1]),
    .vout_first(vout_first[1]),
    .vout_data(vout_data[1]),
    .idle(slice_idle[1]),
    .bist_en(bist_en),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_data(bist_data),
    .bist_addr(bist_addr),
    .bist_fail(bist_fail[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  mce_slice u_slice2 (
    .clk(clock_root),
    .rst_n(slice_reset_n),
    .vin_valid(vin_valid[2]),
    .vin_first(vin_first[2]),
    .vin_last(vin_last[2]),
    .vin_flush(vin_flush[2]),
    .vin_addr(vin_address[2]),
    .vin_data(vin_data[2]),
    .vout_valid(vout_valid[2]),
    .vout_first(vout_first[2]),
    .vout_data(vout_data[2]),
    .idle(slice_idle[2]),
    .bist_en(bist_en),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_data(bist_data),
    .bist_addr(bist_addr),
    .bist_fail(bist_fail[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  mce_slice u_slice3 (
    .clk(clock_root),
    .rst_n(slice_reset_n),
    .vin_valid(vin_valid[3]),
    .vin_first(vin_first[3]),
    .vin_last(vin_last[3]),
    .vin_flush(vin_flush[3]),
    .vin_addr(vin_address[3]),
    .vin_data(vin_data[3]),
    .vout_valid(vout_valid[3]),
    .vout_first(vout_first[3]),
    .vout_data(vout_data[3]),
    .idle(slice_idle[3]),
    .bist_en(bist_en),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_data(bist_data),
    .bist_addr(bist_addr),
    .bist_fail(bist_fail[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[17:16] = 2'b00;

  // stream out
  // the slices see the same valid, address and flags in every cycle, so lane 0 gives valid and first for all four
  mce_collector u_collector (
    .clk(clock_root),
    .reset_n(core_reset_n),
    .lane_valid(vout_valid[0]),
    .lane_first(vout_first[0]),
    .lane_data(vout_data),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_data(out_data)
  );

  always_ff @(posedge clock_root) begin
    if (slice_reset_n_q) begin
      assert (vout_valid == {4{vout_valid[0]}});
      assert (vout_first == {4{vout_first[0]}});
    end
  end

  // test and registers
  mce_mbist u_mbist (
    .clk(clock_root),
    .reset_n(core_reset_n),
    .start(mbist_start),
    .slice_idle(slice_idle),
    .slice_fail(bist_fail),
    .bist_en(bist_en),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_data(bist_data),
    .bist_addr(bist_addr),
    .busy(mbist_busy),
    .done(mbist_done),
    .fail(mbist_fail),
    .slices_idle(slices_idle)
  );

  mce_regfile u_regfile (
    .clk(axi_clk),
    .reset_n(axi_reset_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .stream_enable(stream_enable),
    .mbist_start(mbist_start),
    .core_stream_enable(core_stream_enable),
    .tile_active(tile_active),
    .slices_idle(slices_idle),
    .core_in_reset(~port_ready),
    .tile_count(tile_count),
    .framing_set(framing_set),
    .mbist_drop_set(mbist_drop_set),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

endmodule
