diff --git a/tb/spu_tb.sv b/tb/spu_tb.sv
index f061e2c..7f3bc90 100644
--- a/tb/spu_tb.sv
+++ b/tb/spu_tb.sv
@@ -9,6 +9,7 @@ module spu_tb;
   localparam int  HISTORY_DEPTH = 512;
   localparam int  WORKLOAD_TILES = 12;
   localparam int  ALONE_CYCLES = 1000;        // a lone full tile from its first beat to its last map record
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;  // base layers 1, metal change 1
 
   localparam int COORD_DISTINCT = 0;
   localparam int COORD_BOX = 1;
@@ -22,6 +23,7 @@ module spu_tb;
   localparam int FLIT_EXACT = 0;
   localparam int FLIT_COUNTER_LOW = 1;
   localparam int FLIT_COUNTER_HIGH = 2;
+  localparam int FLIT_REVISION = 3;
 
   typedef struct packed {
     logic [31:0]  coord;
@@ -685,6 +687,7 @@ module spu_tb;
   logic [15:0] reply_flits [3];
   logic [47:0] ring_replies [$];
   real         ring_release_time = 0.0;
+  int          header_release_edge = 0;  // release edge (n for n') at which the last header was taken
 
   // A read holds every event more than 12R + 11C before the edge that took its data-low flit, and
   // none after that edge.
@@ -747,6 +750,10 @@ module spu_tb;
       FLIT_COUNTER_HIGH: begin
         check_counter(e.address, {ring_out_data, counter_low}, e.low_cycle);
       end
+      FLIT_REVISION: begin
+        if (ring_out_data !== e.data)
+          fail($sformatf("REVISION read, ring flit %0d: expected %04h, seen %04h", e.position, e.data, ring_out_data));
+      end
       default: begin
       end
     endcase
@@ -794,6 +801,7 @@ module spu_tb;
         packet_write = ring_in_data[10];
         packet_address = ring_in_data[7:0];
         packet_mine = 1'b0;
+        header_release_edge = ring_release_edges - 1;
         if (!ring_in_data[11] && hop == 0) begin
           packet_mine = 1'b1;
           e.data[11] = 1'b1;
@@ -814,6 +822,10 @@ module spu_tb;
             e.data = (ring_position == 1) ? {13'd0, ring_stride} : 16'd0;
           else if (packet_address <= 7)
             e.kind = (ring_position == 1) ? FLIT_COUNTER_LOW : FLIT_COUNTER_HIGH;
+          else if (packet_address == 8) begin
+            e.kind = FLIT_REVISION;
+            e.data = (ring_position == 1) ? REVISION_VALUE[15:0] : REVISION_VALUE[31:16];
+          end
           else
             e.data = 16'd0;
         end
@@ -951,6 +963,19 @@ module spu_tb;
       ring_packet(ring_header(0, 1'b0, 1'b1, address), value, reply);
     endtask
 
+    task automatic check_reply(input logic [47:0] reply, input logic [15:0] header, input logic [31:0] data,
+                               input string what);
+      if (reply !== {header, data})
+        fail($sformatf("%s: returned header %04h data %08h, expected %04h %08h", what, reply[47:32], reply[31:0],
+                       header, data));
+    endtask
+
+    task automatic check_revision(input string when);
+      logic [47:0] reply;
+      ring_packet(ring_header(0, 1'b0, 1'b0, 8), 32'h5a5a_a5a5, reply);
+      check_reply(reply, ring_header(0, 1'b1, 1'b0, 8), REVISION_VALUE, $sformatf("REVISION read %s", when));
+    endtask
+
     // Keeps first beats off the port while the new strides cross, so every tile's strides are known.
     task automatic write_stride(input logic [2:0] value);
       logic [31:0] word;
@@ -1326,6 +1351,18 @@ module spu_tb;
       wait_cycles(20);
     endtask
 
+    // The merge takes the leaves in turn, one record each, beginning with the given leaf.
+    task automatic take_turns_tile(input int first_leaf, output beat_t beats [256]);
+      for (int rank = 0; rank < 256; rank++) begin
+        int i;
+        i = 16 * ((first_leaf + rank) % 16) + rank / 16;
+        beats[i].coord = pack_coord(2 * (rank % 8), 2 * (rank / 8 % 8), 2 * (rank / 64));
+        beats[i].feat = random_feature(FEAT_RANDOM);
+        beats[i].last = (i == 255);
+        beats[i].gap = 8'd0;
+      end
+    endtask
+
     // Each tile runs as an even and then an odd tile, so both key stores see the same tiles in the
     // same order and must serve them in the same cycles. A reset clears the arbiters, so the same
     // tiles must also take the same cycles after a reset at idle and after one in mid-merge.
@@ -1336,6 +1373,8 @@ module spu_tb;
       int         block_length [4] = '{16, 8, 4, 4};
       int         block_order [4] = '{BLOCKS_RISING, BLOCKS_SHUFFLED, BLOCKS_SHUFFLED, BLOCKS_SHUFFLED};
       string      parity [2] = '{"even", "odd"};
+      beat_t      turns [256];
+      logic [2:0] turn_timing [2][$];
       int         difference;
       int         base;
       watchdog_cycles = cycle + 30000;
@@ -1378,6 +1417,23 @@ module spu_tb;
           fail($sformatf("lone %s blocky tile %0d: outputs differ %0d cycles after the first beat between a 4-cycle core reset in mid-merge and a reset at idle",
                          parity[r % 2], r / 2, difference));
       end
+
+      // Leaves in turn, one record each, beginning once at every leaf after a reset at idle.
+      // Between its turns a leaf waits in the tier of owed leaves for many of its reads, so a leaf
+      // that one store's arbiter passes over in that tier runs empty in that store only.
+      watchdog_cycles = cycle + 40000;
+      assert_core_reset();
+      wait_cycles(20);
+      release_core_reset();
+      for (int first = 0; first < 16; first++) begin
+        take_turns_tile(first, turns);
+        for (int r = 0; r < 2; r++)
+          run_beats_alone(turns, turn_timing[r]);
+        difference = first_difference(turn_timing[0], turn_timing[1]);
+        if (difference >= 0)
+          fail($sformatf("lone tile with leaves in turn from leaf %0d: outputs differ %0d cycles after the first beat between its even and odd run",
+                         first, difference));
+      end
     endtask
 
     task automatic test_strides();
@@ -1423,6 +1479,27 @@ module spu_tb;
       words[1] = $urandom();
       ring_access(2, headers, words, replies);
 
+      // REVISION on an idle core
+      check_revision("on an idle core");
+      ring_packet(ring_header(0, 1'b0, 1'b1, 8), 32'ha5a5_fff8, reply);
+      check_reply(reply, ring_header(0, 1'b1, 1'b1, 8), 32'ha5a5_fff8, "write to REVISION");
+      check_revision("after a write to it");
+      read_register(0, value);
+      if (value !== {29'd0, ring_stride})
+        fail($sformatf("STRIDE reads %08h after a write to REVISION, expected %08h", value, {29'd0, ring_stride}));
+
+      // addresses above REVISION
+      ring_packet(ring_header(0, 1'b0, 1'b0, 9), 32'h1357_9bdf, reply);
+      check_reply(reply, ring_header(0, 1'b1, 1'b0, 9), 32'h0, "read of address 0x09");
+      ring_packet(ring_header(0, 1'b0, 1'b0, 255), 32'h1357_9bdf, reply);
+      check_reply(reply, ring_header(0, 1'b1, 1'b0, 255), 32'h0, "read of address 0xFF");
+
+      // REVISION reads not for this unit
+      ring_packet(ring_header(1, 1'b0, 1'b0, 8), 32'h2468_ace0, reply);
+      check_reply(reply, ring_header(0, 1'b0, 1'b0, 8), 32'h2468_ace0, "REVISION read for the next unit");
+      ring_packet(ring_header(0, 1'b1, 1'b0, 8), 32'h0eca_8642, reply);
+      check_reply(reply, ring_header(0, 1'b1, 1'b0, 8), 32'h0eca_8642, "REVISION read already served");
+
       // every stride setting, some written in the middle of a tile
       for (int s = 0; s < 8; s++)
         order.push_back(s);
@@ -1617,6 +1694,9 @@ module spu_tb;
       read_register(0, value);
       if (value !== 32'h5)
         fail($sformatf("STRIDE reads %08h during a core reset, expected 00000005", value));
+      check_revision("during a core reset");
+      if (rst_n !== 1'b0 || core_reset_edges < 4)
+        fail("bench: the core reset ended before the REVISION read");
       wait_cycles(10);
       input_stall_slack = 4;
 
@@ -1742,6 +1822,25 @@ module spu_tb;
       wait_drained(15000);
       if (tile_stride_used[during - 1] !== 3'b000 || tile_stride_used[tile_first_cycle.size() - 1] !== 3'b111)
         fail("bench: tiles around the ring reset did not use the planned strides");
+
+      // REVISION as the first packet after a second ring reset, with tiles running
+      for (int t = 0; t < 4; t++)
+        queue_tile(100, COORD_BOX, FEAT_RANDOM, 3'b111, 0, 0);
+      wait_cycles(100);
+      ring_acquire();
+      assert_ring_reset();
+      repeat (4)
+        @(posedge ring_clk);
+      release_ring_reset();
+      @(posedge ring_clk);
+      @(posedge ring_clk);
+      ring_busy = 1'b0;
+      check_revision("as the first packet after a ring reset");
+      if (header_release_edge != 3)
+        fail($sformatf("bench: the REVISION header was taken at edge %0d' after the ring reset, not 3'", header_release_edge));
+      if (beat_queue.size() == 0)
+        fail("bench: the tiles ran out before the REVISION read after the ring reset");
+      wait_drained(15000);
       finish_test(5000);
     endtask
 
@@ -1788,6 +1887,10 @@ module spu_tb;
     endtask
 
     task automatic test_duplicates();
+      logic [15:0] headers [2];
+      logic [31:0] words [2];
+      logic [47:0] replies [2];
+      int          taken;
       watchdog_cycles = 40000;
       boot();
       par_ready_percent = 90;
@@ -1796,6 +1899,28 @@ module spu_tb;
       queue_tile(256, COORD_POOL, FEAT_EXTREME, 3'b111, 0, 0);
       queue_tile(64, COORD_POOL, FEAT_RANDOM, 3'b111, 0, 0);
       queue_tile(40, COORD_BOX, FEAT_EXTREME, 3'b111, 0, 0);
+
+      // REVISION back to back with other packets while tiles stream
+      while (tile_beats == 0)
+        @(posedge clk);
+      taken = count[2];
+      words[0] = 32'h3c3c_c3c3;
+      words[1] = 32'h9696_6969;
+      headers[0] = ring_header(0, 1'b0, 1'b0, 2);
+      headers[1] = ring_header(0, 1'b0, 1'b0, 8);
+      ring_access(2, headers, words, replies);
+      check_reply(replies[1], ring_header(0, 1'b1, 1'b0, 8), REVISION_VALUE, "REVISION read right after a CHILDREN read");
+      headers[0] = ring_header(0, 1'b0, 1'b0, 8);
+      headers[1] = ring_header(0, 1'b0, 1'b0, 0);
+      ring_access(2, headers, words, replies);
+      check_reply(replies[0], ring_header(0, 1'b1, 1'b0, 8), REVISION_VALUE, "REVISION read ahead of a STRIDE read");
+      check_reply(replies[1], ring_header(0, 1'b1, 1'b0, 0), {29'd0, ring_stride}, "STRIDE read right after a REVISION read");
+      headers[1] = ring_header(0, 1'b0, 1'b0, 8);
+      ring_access(2, headers, words, replies);
+      check_reply(replies[0], ring_header(0, 1'b1, 1'b0, 8), REVISION_VALUE, "first of two REVISION reads back to back");
+      check_reply(replies[1], ring_header(0, 1'b1, 1'b0, 8), REVISION_VALUE, "second of two REVISION reads back to back");
+      if (count[2] == taken)
+        fail("bench: no beat was taken during the REVISION reads");
       wait_drained(10000);
       write_stride(3'b000);
       queue_tile(256, COORD_POOL, FEAT_RANDOM, 3'b000, 0, 0);
