diff --git a/rtl/top/rbf_sequencer.sv b/rtl/top/rbf_sequencer.sv
index 7e8f0d3..168ce25 100644
--- a/rtl/top/rbf_sequencer.sv
+++ b/rtl/top/rbf_sequencer.sv
@@ -175,9 +175,9 @@ module rbf_sequencer (
   // Packet entries
   // ------------------------------------------------------------------
 
-  // A line command acts on every tile when it is taken. A write entry
-  // is copied and then issued one word per cycle, so a FIFO reset that
-  // follows the take cannot split it.
+  // A line command arms the tiles of its mask when it is taken. A write
+  // entry is copied and then issued one word per cycle, so a FIFO reset
+  // that follows the take cannot split it.
   logic        busy;
   logic [1:0]  word;
   logic        take_now;
@@ -258,6 +258,8 @@ module rbf_sequencer (
     cfg_data <= entry_payload[16*word +: 16];
   end
 
+  // The write bits carry a line command's mask in the cycle of its arm
+  // pulse, up the spine with it.
   always_ff @(posedge clock) begin
     if (reset) begin
       entry_take <= 1'b0;
@@ -276,7 +278,7 @@ module rbf_sequencer (
       seq_frame <= frame_now;
       seq_start <= start_now;
       seq_arm <= take_line;
-      cfg_write <= busy ? entry_mask : 8'd0;
+      cfg_write <= busy ? entry_mask : take_line ? entry_data[79:72] : 8'd0;
     end
   end
 
diff --git a/rtl/top/rbf_top.sv b/rtl/top/rbf_top.sv
index 2415e69..a4e8547 100644
--- a/rtl/top/rbf_top.sv
+++ b/rtl/top/rbf_top.sv
@@ -516,6 +516,24 @@ module rbf_top (
     .clear         (feeder_clear[7])
   );
 
+  // ------------------------------------------------------------------
+  // Tile arm and write pins
+  // ------------------------------------------------------------------
+
+  // A line command's mask rides up the spine on the write bits with the
+  // arm pulse. A tile is armed only with its own bit, and a bit that
+  // rides with the pulse is never taken as a register write.
+  logic [7:0] tile_bit;
+  logic [7:0] tile_arm;
+  logic [7:0] tile_write;
+
+  assign tile_bit = {row_3_cfg_write[1:0], row_2_cfg_write[1:0], row_1_cfg_write[1:0], row_0_cfg_write[1:0]};
+
+  for (genvar patch = 0; patch < 8; patch++) begin : g_tile_pins
+    assign tile_arm[patch]   = bus_arm[patch / 2 + 1] & tile_bit[patch];
+    assign tile_write[patch] = tile_bit[patch] & ~bus_arm[patch / 2 + 1];
+  end
+
   // ------------------------------------------------------------------
   // Tiles
   // ------------------------------------------------------------------
@@ -529,11 +547,11 @@ module rbf_top (
     .seq_reset (bus_reset[1]),
     .seq_frame (bus_frame[1]),
     .seq_block (bus_block[1]),
-    .seq_arm   (bus_arm[1]),
+    .seq_arm   (tile_arm[0]),
     .seq_start (bus_start[1]),
     .seq_wait  (bus_wait[1]),
     .seq_slot  (3'd0),
-    .cfg_write (row_0_cfg_write[0]),
+    .cfg_write (tile_write[0]),
     .cfg_addr  (bus_cfg_addr[1]),
     .cfg_data  (bus_cfg_data[1]),
     .rd_en     (tile_rd_en[0]),
@@ -554,11 +572,11 @@ module rbf_top (
     .seq_reset (bus_reset[1]),
     .seq_frame (bus_frame[1]),
     .seq_block (bus_block[1]),
-    .seq_arm   (bus_arm[1]),
+    .seq_arm   (tile_arm[1]),
     .seq_start (bus_start[1]),
     .seq_wait  (bus_wait[1]),
     .seq_slot  (3'd1),
-    .cfg_write (row_0_cfg_write[1]),
+    .cfg_write (tile_write[1]),
     .cfg_addr  (bus_cfg_addr[1]),
     .cfg_data  (bus_cfg_data[1]),
     .rd_en     (tile_rd_en[1]),
@@ -579,11 +597,11 @@ module rbf_top (
     .seq_reset (bus_reset[2]),
     .seq_frame (bus_frame[2]),
     .seq_block (bus_block[2]),
-    .seq_arm   (bus_arm[2]),
+    .seq_arm   (tile_arm[2]),
     .seq_start (bus_start[2]),
     .seq_wait  (bus_wait[2]),
     .seq_slot  (3'd2),
-    .cfg_write (row_1_cfg_write[0]),
+    .cfg_write (tile_write[2]),
     .cfg_addr  (bus_cfg_addr[2]),
     .cfg_data  (bus_cfg_data[2]),
     .rd_en     (tile_rd_en[2]),
@@ -604,11 +622,11 @@ module rbf_top (
     .seq_reset (bus_reset[2]),
     .seq_frame (bus_frame[2]),
     .seq_block (bus_block[2]),
-    .seq_arm   (bus_arm[2]),
+    .seq_arm   (tile_arm[3]),
     .seq_start (bus_start[2]),
     .seq_wait  (bus_wait[2]),
     .seq_slot  (3'd3),
-    .cfg_write (row_1_cfg_write[1]),
+    .cfg_write (tile_write[3]),
     .cfg_addr  (bus_cfg_addr[2]),
     .cfg_data  (bus_cfg_data[2]),
     .rd_en     (tile_rd_en[3]),
@@ -629,11 +647,11 @@ module rbf_top (
     .seq_reset (bus_reset[3]),
     .seq_frame (bus_frame[3]),
     .seq_block (bus_block[3]),
-    .seq_arm   (bus_arm[3]),
+    .seq_arm   (tile_arm[4]),
     .seq_start (bus_start[3]),
     .seq_wait  (bus_wait[3]),
     .seq_slot  (3'd4),
-    .cfg_write (row_2_cfg_write[0]),
+    .cfg_write (tile_write[4]),
     .cfg_addr  (bus_cfg_addr[3]),
     .cfg_data  (bus_cfg_data[3]),
     .rd_en     (tile_rd_en[4]),
@@ -654,11 +672,11 @@ module rbf_top (
     .seq_reset (bus_reset[3]),
     .seq_frame (bus_frame[3]),
     .seq_block (bus_block[3]),
-    .seq_arm   (bus_arm[3]),
+    .seq_arm   (tile_arm[5]),
     .seq_start (bus_start[3]),
     .seq_wait  (bus_wait[3]),
     .seq_slot  (3'd5),
-    .cfg_write (row_2_cfg_write[1]),
+    .cfg_write (tile_write[5]),
     .cfg_addr  (bus_cfg_addr[3]),
     .cfg_data  (bus_cfg_data[3]),
     .rd_en     (tile_rd_en[5]),
@@ -679,11 +697,11 @@ module rbf_top (
     .seq_reset (bus_reset[4]),
     .seq_frame (bus_frame[4]),
     .seq_block (bus_block[4]),
-    .seq_arm   (bus_arm[4]),
+    .seq_arm   (tile_arm[6]),
     .seq_start (bus_start[4]),
     .seq_wait  (bus_wait[4]),
     .seq_slot  (3'd6),
-    .cfg_write (row_3_cfg_write[0]),
+    .cfg_write (tile_write[6]),
     .cfg_addr  (bus_cfg_addr[4]),
     .cfg_data  (bus_cfg_data[4]),
     .rd_en     (tile_rd_en[6]),
@@ -704,11 +722,11 @@ module rbf_top (
     .seq_reset (bus_reset[4]),
     .seq_frame (bus_frame[4]),
     .seq_block (bus_block[4]),
-    .seq_arm   (bus_arm[4]),
+    .seq_arm   (tile_arm[7]),
     .seq_start (bus_start[4]),
     .seq_wait  (bus_wait[4]),
     .seq_slot  (3'd7),
-    .cfg_write (row_3_cfg_write[1]),
+    .cfg_write (tile_write[7]),
     .cfg_addr  (bus_cfg_addr[4]),
     .cfg_data  (bus_cfg_data[4]),
     .rd_en     (tile_rd_en[7]),
