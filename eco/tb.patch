diff -ruN a/tb/pdc_tb.sv b/tb/pdc_tb.sv
--- a/tb/pdc_tb.sv	2026-12-23 15:57:45.608432251 +0000
+++ b/tb/pdc_tb.sv	2026-12-23 15:57:45.617837537 +0000
@@ -31,7 +31,7 @@
     localparam bit [11:0] REG_GAPS           = 12'h030;
     localparam bit [11:0] REG_FRAMES         = 12'h040;
     localparam bit [11:0] REG_CREDITS        = 12'h050;
-    localparam bit [31:0] ID_VALUE           = 32'h5044_4303;
+    localparam bit [31:0] ID_VALUE           = 32'h5044_4313;
 
     // ADC data and channel order
     localparam int ADC_IDLE   = 0;
