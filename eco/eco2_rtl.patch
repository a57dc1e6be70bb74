--- a/rtl/spu_ingest.sv
+++ b/rtl/spu_ingest.sv
@@ -173,7 +173,8 @@
       event_child <= pop;
       event_tile <= pop & close;
       event_error <= pop & close & ~head_last;
-      event_input_stall <= vox_valid & ~vox_ready;
+      // Release 3.1: not while the core waits for its strides after a core reset.
+      event_input_stall <= vox_valid & ~vox_ready & stride_valid;
     end
   end
 
--- a/rtl/spu_revision_bit.sv
+++ b/rtl/spu_revision_bit.sv
@@ -1,11 +1,13 @@
 // One metal revision bit, from a kit inverter that a metal-only change can rewire.
-module spu_revision_bit (
+module spu_revision_bit #(
+  parameter logic TIE = 1'b1  // the inverter's input: 1 reads 0, 0 reads 1
+) (
   output logic value
 );
 
   // The input sits on a tie-high net, so the bit reads 0. Moving it to a tie-low net makes it read 1.
   INVx1_ASAP7_75t_R u_revision_inverter (
-    .A(1'b1),
+    .A(TIE),
     .Y(value)
   );
 
--- a/rtl/spu_ring_node.sv
+++ b/rtl/spu_ring_node.sv
@@ -27,7 +27,7 @@
   localparam logic [7:0] ADDRESS_OUTPUT_STALLS = 8'h06;
   localparam logic [7:0] ADDRESS_ERRORS = 8'h07;
   localparam logic [7:0] ADDRESS_REVISION = 8'h08;
-  localparam logic [7:0] REVISION_BASE = 8'h04;  // base layers of release 3.0
+  localparam logic [7:0] REVISION_BASE = 8'h04;  // base layers of release 3.0, kept by release 3.1
   localparam logic [2:0] STRIDE_RESET = 3'b111;  // stride 2 on every axis
 
   // FLIT POSITIONS
@@ -89,7 +89,8 @@
 
   // METAL REVISION
   // Each bit comes from a kit cell of its own, so that a metal-only change can set it by rewiring.
-  spu_revision_bit u_revision_bit0 (.value(revision_metal[0]));
+  // Release 3.1, metal change 1: bit 0's inverter input moved to a tie-low net.
+  spu_revision_bit #(.TIE(1'b0)) u_revision_bit0 (.value(revision_metal[0]));
   spu_revision_bit u_revision_bit1 (.value(revision_metal[1]));
   spu_revision_bit u_revision_bit2 (.value(revision_metal[2]));
   spu_revision_bit u_revision_bit3 (.value(revision_metal[3]));
