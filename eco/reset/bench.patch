--- a/tb/mce_tb.sv
+++ b/tb/mce_tb.sv
@@ -442,6 +442,17 @@
       fail($sformatf("AXI ready or response high during the AXI reset (aw %b w %b ar %b b %b r %b)",
                      snap_awready, snap_wready, snap_arready, snap_bvalid, snap_rvalid));
 
+  // BVALID and RVALID low at every axi_clk_out edge with axi_aresetn low. test_mode takes the reset from its pin,
+  // past the synchronizer, and is left out.
+  int axi_low_edges = 0;
+
+  always @(posedge axi_clk_out) begin
+    axi_low_edges = (axi_aresetn === 1'b0) ? axi_low_edges + 1 : 0;
+    if (checking && !test_mode && axi_low_edges > 0 && (snap_bvalid !== 1'b0 || snap_rvalid !== 1'b0))
+      fail($sformatf("BVALID %b RVALID %b at axi_clk_out edge %0d with axi_aresetn low", snap_bvalid, snap_rvalid,
+                     axi_low_edges));
+  end
+
   // axi master
   bit axi_abort = 1'b0;
   int last_read_edges = 0;
@@ -1198,11 +1209,59 @@
     check_register(RegMbistFail, mask);
   endtask
 
+  // a core reset offset cycles after the MBIST start is accepted, or after done for a negative offset, then a
+  // complete run and the clean tile
+  task automatic mbist_reset(input int offset);
+    int         start;
+    int         cycles;
+    logic [1:0] response;
+    watchdog = cycle + 2 * MbistLimit + TileBeats + 4000;
+    axi_next();
+    if (offset < 0) begin
+      run_mbist(cycles);
+      check_register(RegMbistStatus, MbistDone | MbistPass);
+      next_cycle();
+      pulse_core_reset();
+      $display("core reset after MBIST done, in cycles %0d to %0d", core_assert, core_release - 1);
+    end else begin
+      axi_write(RegMbistControl, 32'h1, 4'hF, response, start);
+      if (response !== Okay || start < 0) begin
+        fail("MBIST start write failed");
+        return;
+      end
+      wait_until(start + offset);
+      pulse_core_reset();
+      $display("core reset %0d cycles after the MBIST start, in cycles %0d to %0d", core_assert - start,
+               core_assert, core_release - 1);
+      if (core_assert != start + offset)
+        fail($sformatf("core reset %0d cycles after the MBIST start, not %0d", core_assert - start, offset));
+    end
+
+    // the reset ends the run
+    wait_register(RegStatus, 32'hF, StatusIdle, 40);
+    check_register(RegMbistStatus, 32'h0);
+    check_register(RegMbistFail, 32'h0);
+
+    run_mbist(cycles);
+    check_register(RegMbistStatus, MbistDone | MbistPass);
+    check_register(RegMbistFail, 32'h0);
+
+    set_stream(1'b1);
+    reset_stream_counts();
+    expect_beats();
+    send_beats(0, TileBeats, 1'b0);
+    wait_outputs(400);
+    check_register(RegTileCount, 32'd1);
+    check_register(RegError, 32'h0);
+    set_stream(1'b0);
+  endtask
+
   task automatic test_reset_core();
     int          cut;
     int          prefix;
     int          lower;
     int          accepted;
+    int          offsets [0:10];
     logic [31:0] value;
     logic [1:0]  response;
     bit          reset_view;
@@ -1316,6 +1375,46 @@
     wait_outputs(400);
     check_register(RegTileCount, 32'd1);
     check_register(RegError, ErrorRefused);
+
+    // core resets in an MBIST run with the stream disabled: in the flush, at the first operation, in each of the
+    // six March C- elements, in both idle cycles before BIST_EN falls, and after done.
+    // with the start accepted in cycle a, BIST_EN is high at the macros in cycles a+13 to a+5136 and the 5,120
+    // operations are on their pins in cycles a+15 to a+5134. a reset asserted in cycle c holds the slices in
+    // reset from cycle c+3. the macro model judges the guard cycles around BIST_EN.
+    set_stream(1'b0);
+    write_register(RegError, ErrorRefused);
+    check_register(RegError, 32'h0);
+    offsets = '{4, 12, 268, 1036, 2060, 3084, 4108, 4876, 5132, 5133, -1};
+    for (int point = 0; point < 11; point++)
+      mbist_reset(offsets[point]);
+  endtask
+
+  // the first write after an AXI reset is accepted at once, and CONTROL reads it back
+  task automatic check_after_axi_reset();
+    logic [1:0] response;
+    int         accepted;
+    axi_wait_until(quiet_to);
+    axi_write(RegControl, 32'h1, 4'hF, response, accepted);
+    if (response !== Okay || last_write_edges > write_edges_normal)
+      fail($sformatf("write in the first AXI cycle after the AXI reset: response %b after %0d edges", response,
+                     last_write_edges));
+    check_register(RegControl, 32'h1);
+  endtask
+
+  // the axi_clk_out edge, counted from the assertion of the AXI reset, at which each ready is first seen low
+  task automatic ready_edges(output int awready_edge, output int wready_edge, output int arready_edge);
+    awready_edge = 0;
+    wready_edge  = 0;
+    arready_edge = 0;
+    for (int count = 1; count <= 4; count++) begin
+      @(posedge axi_clk_out);
+      if (awready_edge == 0 && !snap_awready)
+        awready_edge = count;
+      if (wready_edge == 0 && !snap_wready)
+        wready_edge = count;
+      if (arready_edge == 0 && !snap_arready)
+        arready_edge = count;
+    end
   endtask
 
   task automatic test_reset_axi();
@@ -1323,6 +1422,16 @@
     int          prefix;
     int          lower;
     int          accepted;
+    int          read_accepted;
+    int          edges;
+    int          awready_held;
+    int          wready_held;
+    int          arready_held;
+    int          awready_idle;
+    int          wready_idle;
+    int          arready_idle;
+    bit          rising;
+    string       fall_phase;
     logic [31:0] value;
     logic [1:0]  response;
     load_case("clean");
@@ -1375,6 +1484,52 @@
     wait_outputs(400);
     check_register(RegTileCount, 32'd1);
     check_register(RegError, 32'h0);
+
+    // AXI resets in both phases of axi_clk_out, first with a write and a read response held and then with the
+    // slave idle. the pin falls one core cycle after an axi_clk_out edge, then right after one.
+    for (int phase = 0; phase < 2; phase++) begin
+      rising = phase == 1;
+      fall_phase = rising ? "rising" : "not rising";
+      fork
+        axi_write(RegControl, 32'h0, 4'hF, response, accepted, 0, 0, AxiTimeout);
+        axi_read(RegId, value, response, read_accepted, 0, AxiTimeout);
+        begin
+          edges = 0;
+          do begin
+            axi_next();
+            edges++;
+          end while (!(snap_bvalid && snap_rvalid) && edges < 8);
+          if (!rising)
+            next_cycle();
+          if (axi_clk_out !== rising)
+            fail($sformatf("axi_clk_out is %b at the AXI reset, expected %b", axi_clk_out, rising));
+          fork
+            pulse_axi_reset();
+            ready_edges(awready_held, wready_held, arready_held);
+          join
+        end
+      join
+      if (accepted < 0 || read_accepted < 0 || edges >= 8)
+        fail("no write and read response were held for the AXI reset");
+      $display("AXI reset with BVALID and RVALID held, axi_clk_out %s at the fall, in cycles %0d to %0d", fall_phase,
+               axi_assert, axi_release - 1);
+      check_after_axi_reset();
+
+      axi_next();
+      if (!rising)
+        next_cycle();
+      if (!(snap_awready && snap_wready && snap_arready))
+        fail("a ready is low before the AXI reset of the idle slave");
+      fork
+        pulse_axi_reset();
+        ready_edges(awready_idle, wready_idle, arready_idle);
+      join
+      $display("AXI reset readies: axi_clk_out %s at the fall, AWREADY WREADY ARREADY first low at edges %s",
+               fall_phase, $sformatf("%0d %0d %0d (idle slave), %0d %0d %0d (responses held)", awready_idle,
+                                     wready_idle, arready_idle, awready_held, wready_held, arready_held));
+      check_after_axi_reset();
+    end
+    set_stream(1'b0);
   endtask
 
   // random traffic that leaves MBIST idle
