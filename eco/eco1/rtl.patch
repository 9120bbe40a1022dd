--- a/rtl/mce_cordic.sv
+++ b/rtl/mce_cordic.sv
@@ -85,7 +85,7 @@
   logic [INDEX_BITS-1:0]   core_index [CORES];
 
   // zero test and scaling shift
-  assign zero_sum = ((&sum_real[37:8]) | ~(|sum_real[37:8])) & ((&sum_imag[37:8]) | ~(|sum_imag[37:8]));
+  assign zero_sum = ((&sum_real[37:10]) | ~(|sum_real[37:10])) & ((&sum_imag[37:10]) | ~(|sum_imag[37:10]));
 
   // bit k of sign_change is set where bits k+1 and k of either sum differ. the shift is the
   // highest such k above 14, less 14, and its part in steps of 8 comes from two or-groups
--- a/rtl/mce_regfile.sv
+++ b/rtl/mce_regfile.sv
@@ -45,7 +45,7 @@
   localparam logic [5:0] MBIST_FAIL = 6'h07;
   localparam logic [5:0] KERNEL = 6'h08;
 
-  localparam logic [31:0] IDENTIFIER = 32'h4D43_4501;
+  localparam logic [31:0] IDENTIFIER = 32'h4D43_4502;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
