--- a/rtl/mce_regfile.sv
+++ b/rtl/mce_regfile.sv
@@ -1,6 +1,8 @@
 module mce_regfile (
   input  logic        clk,
   input  logic        reset_n,
+  input  logic        reset_pin_n,
+  input  logic        test_mode,
 
   input  logic        s_axi_awvalid,
   output logic        s_axi_awready,
@@ -80,6 +82,7 @@
   logic [2:0]  mbist_status;
   logic [11:0] mbist_fail_view;
   logic [31:0] read_value;
+  logic        valid_enable;
 
   // ready from the first axi_clk edge that sees the release, so the ports open two core cycles after it
   always_ff @(posedge clk) begin
@@ -215,9 +218,12 @@
     end
   end
 
-  assign s_axi_bvalid = bvalid_q;
+  // The pin's assertion lowers both valids at once, since the synchronized reset clears them up to three core
+  // cycles later. Test mode takes the reset from the pin anyway and keeps the pin off these outputs.
+  assign valid_enable = reset_pin_n | test_mode;
+  assign s_axi_bvalid = bvalid_q & valid_enable;
   assign s_axi_bresp = bresp_q;
-  assign s_axi_rvalid = rvalid_q;
+  assign s_axi_rvalid = rvalid_q & valid_enable;
   assign s_axi_rresp = rresp_q;
   assign s_axi_rdata = rdata_q;
   assign stream_enable = stream_enable_q;
--- a/rtl/mce_sram_2p.sv
+++ b/rtl/mce_sram_2p.sv
@@ -31,6 +31,7 @@
   logic [31:0] dout;
 
   logic        collar_en_q;
+  logic [1:0]  collar_en_hold_q;
   logic        collar_read_q;
   logic        collar_write_q;
   logic        collar_data_q;
@@ -96,6 +97,13 @@
     end
   end
 
+  // A core reset clears collar_en_q together with the bist enables. BIST_EN is held for two more cycles,
+  // with every enable low, so that a reset inside a run keeps the datasheet's guard cycles. These flops take
+  // no reset for that reason.
+  always_ff @(posedge clk) begin
+    collar_en_hold_q <= {collar_en_hold_q[0], collar_en_q};
+  end
+
   always_ff @(posedge clk) begin
     collar_data_q <= bist_data;
     collar_address_q <= bist_addr;
@@ -108,7 +116,7 @@
 
   // test mode holds the macro in bist mode with both bist enables low, so that shift never
   // writes the array. the gating sits on the bist pins only, off every functional path.
-  assign macro_bist_en = collar_en_q | test_mode;
+  assign macro_bist_en = collar_en_q | (|collar_en_hold_q) | test_mode;
   assign macro_bist_read = collar_read_q & ~test_mode;
   assign macro_bist_write = collar_write_q & ~test_mode;
 
--- a/rtl/mce_top.sv
+++ b/rtl/mce_top.sv
@@ -322,6 +322,8 @@
   mce_regfile u_regfile (
     .clk(axi_clk),
     .reset_n(axi_reset_n),
+    .reset_pin_n(axi_aresetn),
+    .test_mode(test_mode),
     .s_axi_awvalid(s_axi_awvalid),
     .s_axi_awready(s_axi_awready),
     .s_axi_awaddr(s_axi_awaddr),
