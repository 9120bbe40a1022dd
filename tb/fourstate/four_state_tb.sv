`timescale 1ns/1ps
module four_state_tb;
  localparam real HalfPeriod = 4.34;
  localparam int ResetCycles = 12;
  localparam int CheckCycles = 40;

  logic         clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axi_aresetn = 1'b1;
  logic         out_valid;
  logic         out_first;
  logic [191:0] out_data;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         axi_clk_out;
  logic [17:0]  scan_out;

  always #(HalfPeriod) clk = ~clk;

  mce_top dut (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .in_valid(1'b0),
    .in_first(1'b0),
    .in_last(1'b0),
    .in_data(128'd0),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_data(out_data),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(8'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(8'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .axi_aresetn(axi_aresetn),
    .axi_clk_out(axi_clk_out),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(18'd0),
    .scan_out(scan_out)
  );

  int unknown = 0;
  int samples = 0;
  int clock_edges = 0;
  logic last_clock;

  task automatic check(input string name, input logic [1:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) $display("unknown %s = %b at %0t", name, value, $realtime);
    end
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    // axi_aresetn is high while core_clk runs, so that its assertion gives the divider a known phase
    repeat (4) @(posedge clk);
    @(negedge clk) axi_aresetn = 1'b0;
    repeat (ResetCycles) @(posedge clk);
    @(negedge clk);
    core_rst_n = 1'b1;
    axi_aresetn = 1'b1;

    last_clock = axi_clk_out;
    repeat (2 * CheckCycles) begin
      @(clk);
      #1;
      samples++;
      check("out_valid", {1'b0, out_valid});
      check("out_first", {1'b0, out_first});
      check("s_axi_awready", {1'b0, s_axi_awready});
      check("s_axi_wready", {1'b0, s_axi_wready});
      check("s_axi_arready", {1'b0, s_axi_arready});
      check("s_axi_bvalid", {1'b0, s_axi_bvalid});
      check("s_axi_rvalid", {1'b0, s_axi_rvalid});
      check("s_axi_bresp", s_axi_bresp);
      check("s_axi_rresp", s_axi_rresp);
      check("axi_clk_out", {1'b0, axi_clk_out});
      if (axi_clk_out !== last_clock) clock_edges++;
      last_clock = axi_clk_out;
    end

    $display("four_state: %0d samples of 10 control outputs, %0d unknown, %0d axi_clk_out edges",
             samples, unknown, clock_edges);
    if (unknown == 0 && clock_edges >= CheckCycles / 2)
      $display("FOUR_STATE PASS");
    else
      $display("FOUR_STATE FAIL");
    $finish;
  end
endmodule
