diff -ruN a/tb/ftc_model.sv b/tb/ftc_model.sv
--- a/tb/ftc_model.sv
+++ b/tb/ftc_model.sv
@@ -40,7 +40,7 @@
   localparam bit [11:0] DROP_LO_OFFSET = 12'h00E;
   localparam bit [11:0] DROP_HI_OFFSET = 12'h00F;
 
-  localparam bit [31:0] ID_VALUE = 32'h4654_4301;
+  localparam bit [31:0] ID_VALUE = 32'h4654_4302;
   localparam bit [31:0] CONTROL_RESET = 32'h0000_003F;
   localparam bit [31:0] SLOT_MAP0_RESET = 32'h00DA_C688;
   localparam bit [31:0] SLOT_MAP1_RESET = 32'h00DB_6DB6;
