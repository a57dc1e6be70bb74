--- a/tb/spu_tb.sv
+++ b/tb/spu_tb.sv
@@ -9,7 +9,7 @@
   localparam int  HISTORY_DEPTH = 512;
   localparam int  WORKLOAD_TILES = 12;
   localparam int  ALONE_CYCLES = 1000;        // a lone full tile from its first beat to its last map record
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0400;  // base layers 4, metal bits 0
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0401;  // base layers 4, metal change 1
 
   localparam int COORD_DISTINCT = 0;
   localparam int COORD_BOX = 1;
@@ -200,7 +200,6 @@
   logic [31:0] history_high [8][HISTORY_DEPTH];
   logic [31:0] frozen_low [8];
   logic [31:0] frozen_high [8];
-  int          input_stall_slack = 0;
 
   initial begin
     for (int a = 0; a < 8; a++) begin
@@ -521,6 +520,10 @@
   logic [32:0]  map_held = '0;
   int     vox_ready_low_run = 0;
   int     vox_ready_low_longest = 0;
+  bit     input_waited = 1'b0;        // a beat waited at the port in the last cycle
+  int     stride_wait_cycles = 0;     // cycles after rst_n rose with the strides not yet taken
+  int     stride_wait_offered = 0;    // those of them with a beat on offer
+  int     held_stall_cycles = 0;      // cycles with a beat waiting and the strides held
   bit     par_data_zero = 1'b0;
   bit     map_data_zero = 1'b0;
 
@@ -595,11 +598,29 @@
       par_held = {par_coord, par_mask, par_feat, par_last};
       map_held = {map_data, map_last};
 
-      if (rst_n && vox_valid === 1'b1 && vox_ready !== 1'b1)
+      // The wait for strides after a core reset is not a stall, except its last cycle, in which the
+      // core takes them. That cycle shows only when vox_ready rises, so it is counted then and its
+      // history slot is raised to match.
+      if (rst_n && vox_valid === 1'b1 && vox_ready !== 1'b1 && !core_waiting_strides)
         count[5]++;
+      if (rst_n && vox_ready === 1'b1 && core_waiting_strides && input_waited) begin
+        count[5]++;
+        history_low[5][(cycle - 1) % HISTORY_DEPTH] = count[5];
+        history_high[5][(cycle - 1) % HISTORY_DEPTH] = count[5];
+      end
+      input_waited = rst_n && vox_valid === 1'b1 && vox_ready !== 1'b1;
+
       if ((par_valid === 1'b1 && par_ready !== 1'b1) || (map_valid === 1'b1 && map_ready !== 1'b1))
         count[6]++;
 
+      if (rst_n && core_waiting_strides && vox_ready !== 1'b1) begin
+        stride_wait_cycles++;
+        if (vox_valid === 1'b1)
+          stride_wait_offered++;
+      end
+      if (rst_n && !core_waiting_strides && vox_valid === 1'b1 && vox_ready !== 1'b1)
+        held_stall_cycles++;
+
       if (rst_n && vox_valid === 1'b1 && vox_ready !== 1'b1) begin
         vox_ready_low_run++;
         if (vox_ready_low_run > vox_ready_low_longest)
@@ -695,7 +716,6 @@
     logic [31:0] low;
     logic [31:0] high;
     bit          zero_allowed;
-    int          slack;
     low = 32'hffff_ffff;
     high = '0;
     for (int back = 0; back <= snapshot_cycles && back <= low_cycle; back++) begin
@@ -706,9 +726,6 @@
       if (history_high[address][slot] > high)
         high = history_high[address][slot];
     end
-    slack = (address == 5) ? input_stall_slack : 0;
-    low = (low > slack) ? low - slack : 0;
-    high = high + slack;
 
     // Tiles and children are counted as beats leave the skid buffer, up to two beats after the port.
     if (address == 1 || address == 2)
@@ -1698,7 +1715,6 @@
       if (rst_n !== 1'b0 || core_reset_edges < 4)
         fail("bench: the core reset ended before the REVISION read");
       wait_cycles(10);
-      input_stall_slack = 4;
 
       // the first beat is offered in the first cycle after the reset ends
       queue_tile(256, COORD_UNIFORM, FEAT_RANDOM, 3'b101, 0, 0);
@@ -1776,7 +1792,9 @@
                          parity[k % 2], keys[k / 2], difference));
       end
       check_refill_order();
-      finish_test(10000);
+      wait_drained(10000);
+      input_stall_check();
+      finish_test(2000);
     endtask
 
     task automatic test_ring_reset();
@@ -1860,7 +1878,6 @@
       queue_tile(256, COORD_UNIFORM, FEAT_RANDOM, 3'b000, 0, 0);
       repeat (10)
         @(posedge ring_clk);
-      input_stall_slack = 4;
       wait_cycles(20);
       if (vox_valid !== 1'b1)
         fail("bench: vox_valid not offered during the core reset");
@@ -1879,13 +1896,68 @@
       wait_cycles(200);
       if (count[2] != 0)
         fail("vox_ready rose while the ring was still in reset, before any strides could be sent");
-      input_stall_slack = 8;
       ring_busy = 1'b0;
       release_ring_reset();
       queue_tile(256, COORD_UNIFORM, FEAT_RANDOM, 3'b111, 5, 3);
       finish_test(10000);
     endtask
 
+    // A beat waits at the port through a core reset and the wait for strides, then through
+    // back-pressure on both outputs. Only the cycle that takes the strides and the stalls after it
+    // may count. The core reset test ends with this sequence, and input_stalls runs it alone.
+    task automatic input_stall_check();
+      logic [31:0] value;
+      int          expected;
+      int          pressure_cycles = 150;
+      int          waited;
+      watchdog_cycles = cycle + 20000;
+
+      // beat on offer through the core reset
+      par_ready_percent = 0;
+      map_ready_percent = 0;
+      assert_core_reset();
+      wait_cycles(10);
+      for (int t = 0; t < 4; t++)
+        queue_tile(256, COORD_DISTINCT, FEAT_RANDOM, 3'b111, 0, 0);
+      wait_cycles(10);
+      if (vox_valid !== 1'b1)
+        fail("bench: no beat on offer during the core reset");
+      stride_wait_cycles = 0;
+      stride_wait_offered = 0;
+      held_stall_cycles = 0;
+      release_core_reset();
+      wait_ready(2000);
+
+      // back-pressure until the input has stalled for a while
+      waited = 0;
+      while (vox_ready_low_run < pressure_cycles && waited < 4000) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (vox_ready_low_run < pressure_cycles)
+        fail($sformatf("bench: the input did not stall for %0d cycles in a row under back-pressure", pressure_cycles));
+      par_ready_percent = 100;
+      map_ready_percent = 100;
+      wait_drained(10000);
+      if (stride_wait_cycles < 8 || stride_wait_offered != stride_wait_cycles)
+        fail($sformatf("bench: the wait for strides took %0d cycles, %0d of them with a beat on offer; 8 or more, all offered, were planned",
+                       stride_wait_cycles, stride_wait_offered));
+
+      // exact count on a quiet unit
+      expected = held_stall_cycles + 1;
+      wait_cycles(snapshot_cycles + 40);
+      read_register(5, value);
+      if (value !== expected)
+        fail($sformatf("INPUT_STALLS read %0d, expected exactly %0d (%0d wait cycles for strides after the core reset, of which only the one that took them counts, and %0d stall cycles after it)",
+                       value, expected, stride_wait_cycles, held_stall_cycles));
+    endtask
+
+    task automatic test_input_stalls();
+      boot();
+      input_stall_check();
+      finish_test(2000);
+    endtask
+
     task automatic test_duplicates();
       logic [15:0] headers [2];
       logic [31:0] words [2];
@@ -2155,6 +2227,7 @@
       "duplicates": host.test_duplicates();
       "latency": host.test_latency();
       "random": host.test_random();
+      "input_stalls": host.test_input_stalls();
       default: begin
         fail($sformatf("unknown test '%s'", test_name));
         end_run();
