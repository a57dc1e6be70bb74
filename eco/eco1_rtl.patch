diff --git a/rtl/spu_ring_node.sv b/rtl/spu_ring_node.sv
index c33b325..1e47bdc 100644
--- a/rtl/spu_ring_node.sv
+++ b/rtl/spu_ring_node.sv
@@ -26,6 +26,9 @@ module spu_ring_node (
   localparam logic [7:0] ADDRESS_INPUT_STALLS = 8'h05;
   localparam logic [7:0] ADDRESS_OUTPUT_STALLS = 8'h06;
   localparam logic [7:0] ADDRESS_ERRORS = 8'h07;
+  localparam logic [7:0] ADDRESS_REVISION = 8'h08;
+  localparam logic [7:0] REVISION_BASE = 8'h01;   // base layers of release 1.0
+  localparam logic [7:0] REVISION_METAL = 8'h01;  // metal change 1, release 1.1
   localparam logic [2:0] STRIDE_RESET = 3'b111;  // stride 2 on every axis
 
   // FLIT POSITIONS
@@ -95,6 +98,7 @@ module spu_ring_node (
       ADDRESS_INPUT_STALLS: read_value = counter_input_stalls;
       ADDRESS_OUTPUT_STALLS: read_value = counter_output_stalls;
       ADDRESS_ERRORS: read_value = counter_errors;
+      ADDRESS_REVISION: read_value = {16'd0, REVISION_BASE, REVISION_METAL};
       default: read_value = 32'd0;
     endcase
   end
