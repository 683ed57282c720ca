diff --git a/rtl/asap7/wus_revision.sv b/rtl/asap7/wus_revision.sv
--- a/rtl/asap7/wus_revision.sv
+++ b/rtl/asap7/wus_revision.sv
@@ -8,15 +8,21 @@ module wus_revision (
   // other value beside it. A metal-only change moves the bit's wire from
   // one to the other, so the cells are kept through synthesis and layout.
   for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
+    logic low_value;
+    logic high_value;
+
     (* keep *)
     TIELOx1_ASAP7_75t_R u_low (
-      .L (metal_revision[bit_index])
+      .L (low_value)
     );
 
     (* keep *)
     TIEHIx1_ASAP7_75t_R u_high (
-      .H ()
+      .H (high_value)
     );
+
+    // Metal revision 0x01: bit 0 moves to its tie-high
+    assign metal_revision[bit_index] = bit_index == 0 ? high_value : low_value;
   end
 
 endmodule
diff --git a/rtl/sg13g2/wus_revision.sv b/rtl/sg13g2/wus_revision.sv
--- a/rtl/sg13g2/wus_revision.sv
+++ b/rtl/sg13g2/wus_revision.sv
@@ -8,15 +8,21 @@ module wus_revision (
   // other value beside it. A metal-only change moves the bit's wire from
   // one to the other, so the cells are kept through synthesis and layout.
   for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
+    logic low_value;
+    logic high_value;
+
     (* keep *)
     sg13g2_tielo u_low (
-      .L_LO (metal_revision[bit_index])
+      .L_LO (low_value)
     );
 
     (* keep *)
     sg13g2_tiehi u_high (
-      .L_HI ()
+      .L_HI (high_value)
     );
+
+    // Metal revision 0x01: bit 0 moves to its tie-high
+    assign metal_revision[bit_index] = bit_index == 0 ? high_value : low_value;
   end
 
 endmodule
diff --git a/tb/wus_tb.sv b/tb/wus_tb.sv
--- a/tb/wus_tb.sv
+++ b/tb/wus_tb.sv
@@ -26,7 +26,7 @@ module wus_tb;
   localparam logic [31:0] MASK_IRQ        = 32'h0000_0007;
   localparam logic [31:0] MASK_ROOT       = 32'h0000_00FF;
   localparam logic [31:0] MASK_THRESHOLD  = 32'hFFFF_FFFF;
-  localparam logic [31:0] ID_VALUE        = 32'h5755_0100;
+  localparam logic [31:0] ID_VALUE        = 32'h5755_0101;
   localparam logic [31:0] CONFIG_RESET    = 32'h0000_0F01;
   localparam logic [31:0] THRESHOLD_RESET = 32'h0000_FFFF;
 
