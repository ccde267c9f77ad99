diff --git a/tb/vaa_tb.sv b/tb/vaa_tb.sv
index 1cebde0..abbfdb1 100644
--- a/tb/vaa_tb.sv
+++ b/tb/vaa_tb.sv
@@ -1,4 +1,4 @@
-// Self-checking top-level testbench of vaa_top, driven by tests/cases/NAME.hex
+// Self-checking top-level testbench of vaa_top, driven by eco/eco1_overrun_flag/cases/NAME.hex
 `timescale 1ns/1ps
 
 module vaa_tb;
@@ -36,6 +36,8 @@ module vaa_tb;
   localparam logic [7:0] OP_TEST_RESET = 8'h13;
   localparam logic [7:0] OP_TEST_MODE = 8'h14;
 
+  localparam int READY_BEATS = 5;
+
   localparam logic [11:0] STATUS = 12'h004;
   localparam logic [11:0] DET_COUNT = 12'h010;
   localparam logic [11:0] SNAP_COUNT = 12'h014;
@@ -295,6 +297,10 @@ module vaa_tb;
   longint unsigned accept_cycle = 0;
   bit          victim_hold = 1'b0;
   int          victim_entry = -1;
+  logic        either_bit = 1'b0;
+  int          either_old = 0;
+  int          either_new = 0;
+  int          either_alike = 0;
 
   // per entry and per pass records
   int          entry_batch [MAX_ENTRIES];
@@ -364,22 +370,51 @@ module vaa_tb;
       take_beat();
   end
 
+  // Header bit 16 is the snapshot's overrun flag and bit 17 the OVERRUN_FLAG setting that
+  // it started with. Bit 18 marks a snapshot that met a write of bit 17, so it may take
+  // either setting. Its bit 7 is taken from beat 0 and must stay on every later beat.
   task automatic take_beat();
     int entry;
     logic [63:0] header;
     logic [63:0] expected;
+    logic [7:0] tag;
+    logic overrun;
+    logic [7:0] user;
+    string setting;
     entry = expected_queue[0];
     header = entry_word(entry, 0);
     expected = entry_word(entry, 1 + beat_index);
+    tag = header[15:8];
+    overrun = header[16];
     beats_taken++;
     if (sample_tdata !== expected)
       fail($sformatf("beat %0d of tag 0x%02x: tdata %016x, expected %016x", beat_index,
-                     header[15:8], sample_tdata, expected));
+                     tag, sample_tdata, expected));
     if (sample_tlast !== (beat_index == 7))
-      fail($sformatf("beat %0d of tag 0x%02x: tlast %0b", beat_index, header[15:8], sample_tlast));
-    if (sample_tuser !== header[15:8])
-      fail($sformatf("beat %0d: tuser 0x%02x, expected 0x%02x", beat_index, sample_tuser,
-                     header[15:8]));
+      fail($sformatf("beat %0d of tag 0x%02x: tlast %0b", beat_index, tag, sample_tlast));
+
+    user = {header[17] ? overrun : tag[7], tag[6:0]};
+    setting = header[17] ? "OVERRUN_FLAG 1" : "OVERRUN_FLAG 0";
+    if (header[18]) begin
+      setting = "bit 7 as on beat 0";
+      if (beat_index == 0) begin
+        either_bit = sample_tuser[7];
+        if (tag[7] == overrun)
+          either_alike++;
+        else if (sample_tuser[7] == user[7])
+          either_new++;
+        else
+          either_old++;
+      end
+      user = {either_bit, tag[6:0]};
+      if (beat_index == 0 && sample_tuser !== {tag[7], tag[6:0]}
+          && sample_tuser !== {overrun, tag[6:0]})
+        fail($sformatf("beat 0 of tag 0x%02x: tuser 0x%02x, bit 7 neither tag nor overrun %0b",
+                       tag, sample_tuser, overrun));
+    end
+    if (sample_tuser !== user)
+      fail($sformatf("beat %0d of tag 0x%02x: tuser 0x%02x, expected 0x%02x (overrun %0b, %s)",
+                     beat_index, tag, sample_tuser, user, overrun, setting));
     if (beat_index == 0)
       entry_first_beat[entry] = longint'(core_cycle);
     if (beat_index == 7) begin
@@ -564,6 +599,7 @@ module vaa_tb;
 
   int          ready_mode = 0;
   int          ready_density = 128;
+  longint unsigned ready_until = 0;
   logic [63:0] ready_random = 64'h3;
 
   initial begin : receiver
@@ -579,6 +615,7 @@ module vaa_tb;
         1: snap_tready = 1'b1;
         2: snap_tready = int'(ready_random[7:0]) < ready_density;
         3: snap_tready = snap_tvalid === 1'b1 && int'(ready_random[7:0]) < ready_density;
+        READY_BEATS: snap_tready = beats_taken < ready_until;
         default: begin
           if (window == 0) begin
             level = ~level;
@@ -1233,7 +1270,7 @@ module vaa_tb;
     writer_random = mix64(64'(seed) + 64'h100);
     detection_random = mix64(64'(seed) + 64'h200);
     ready_random = mix64(64'(seed) + 64'h300);
-    path = {"tests/cases/", test_name, ".hex"};
+    path = {"eco/eco1_overrun_flag/cases/", test_name, ".hex"};
     $readmemh(path, memory);
     if (memory[0] !== MAGIC)
       fail({"case file missing or damaged: ", path});
@@ -1305,6 +1342,7 @@ module vaa_tb;
         OP_READY: begin
           ready_mode = int'(word[3:0]);
           ready_density = int'(word[15:8]);
+          ready_until = beats_taken + longint'(ready_density);
         end
         OP_CHECK: run_check();
         OP_CORE_RESET: begin
@@ -1347,6 +1385,9 @@ module vaa_tb;
       fail("snap_tvalid high after every snapshot was taken");
     $display("%0d snapshots, %0d beats, %0d words, %0d core cycles", track_snap_count,
              beats_taken, track_word_count, core_cycle);
+    if (either_old + either_new + either_alike > 0)
+      $display("snapshots that met a USER_CTRL write: %0d old, %0d new, %0d alike", either_old,
+               either_new, either_alike);
     $display("BENCH PASS");
     $finish;
   end
