--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -34,7 +34,7 @@
     localparam logic [3:0]  CONFIG_INDEX = 4'd1;
     localparam logic [3:0]  STATUS_INDEX = 4'd2;
     localparam logic [3:0]  IDENT_INDEX = 4'd3;
-    localparam logic [31:0] IDENT_VALUE = 32'h434F_0100;
+    localparam logic [31:0] IDENT_VALUE = 32'h434F_0101;
 
     localparam logic [11:0] LENGTH_RESET = 12'd120;
     localparam logic [2:0]  SWEEPS_RESET = 3'd6;
@@ -92,7 +92,7 @@
 
     always_comb
         case (hwdata[26:24])
-            3'd0:    legal_sweeps = 3'd1;
+            3'd0:    legal_sweeps = 3'd6;
             3'd7:    legal_sweeps = 3'd6;
             default: legal_sweeps = hwdata[26:24];
         endcase
