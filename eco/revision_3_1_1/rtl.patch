--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -54,7 +54,7 @@
 
   // base-layer release 3.1, and the metal revision on top of it
   localparam logic [7:0] BASE_RELEASE   = 8'h31;
-  localparam logic [3:0] METAL_REVISION = 4'd0;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
 
   localparam int EVENT_DROP          = 0;
   localparam int EVENT_UNCORRECTABLE = 1;
