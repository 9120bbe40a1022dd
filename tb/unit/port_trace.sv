module port_trace;
  longint unsigned hash = 64'd1469598103934665603;
  longint unsigned cycles = 0;
  always @(negedge mce_tb.root_clk) begin
    hash = (hash ^ longint'({mce_tb.out_valid, mce_tb.out_first, mce_tb.s_axi_awready, mce_tb.s_axi_wready,
                              mce_tb.s_axi_bvalid, mce_tb.s_axi_bresp, mce_tb.s_axi_arready, mce_tb.s_axi_rvalid,
                              mce_tb.s_axi_rresp, mce_tb.axi_clk_out, mce_tb.s_axi_rdata})) * 64'd1099511628211;
    for (int lane = 0; lane < 3; lane++)
      hash = (hash ^ mce_tb.out_data[64 * lane +: 64]) * 64'd1099511628211;
    cycles++;
  end
  final $display("PORTHASH %016h over %0d cycles", hash, cycles);
endmodule
bind mce_tb port_trace u_port_trace();
