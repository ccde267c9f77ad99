--- a/tb/vaa_tb.sv
+++ b/tb/vaa_tb.sv
@@ -1,4 +1,5 @@
 // Self-checking top-level testbench of vaa_top, driven by eco/eco1_overrun_flag/cases/NAME.hex
+// or by a directed task
 `timescale 1ns/1ps
 
 module vaa_tb;
@@ -38,7 +39,10 @@
 
   localparam int READY_BEATS = 5;
 
+  localparam logic [11:0] CTRL = 12'h000;
   localparam logic [11:0] STATUS = 12'h004;
+  localparam logic [11:0] PHASE_SCALE = 12'h008;
+  localparam logic [11:0] USER_CTRL = 12'h00C;
   localparam logic [11:0] DET_COUNT = 12'h010;
   localparam logic [11:0] SNAP_COUNT = 12'h014;
   localparam logic [11:0] OVERRUN_COUNT = 12'h018;
@@ -644,6 +648,7 @@
   int          apb_posted = 0;
   int          apb_completed = 0;
   bit          apb_force_idle = 1'b0;
+  bit          apb_skip_setup = 1'b0;
   int          apb_access_edges = 0;
   logic [31:0] apb_last_rdata = '0;
   bit          apb_last_error = 1'b0;
@@ -785,11 +790,13 @@
         end else if (apb_requests.size() > 0) begin
           request = apb_requests.pop_front();
           psel = request.expect_kind != EXPECT_OTHER;
-          penable = 1'b0;
+          penable = apb_skip_setup && psel;
           paddr = request.addr;
           pwrite = request.write;
           pwdata = request.write ? request.data : 32'd0;
-          state = (request.expect_kind == EXPECT_OTHER) ? 3 : 1;
+          state = (request.expect_kind == EXPECT_OTHER) ? 3 : penable ? 2 : 1;
+          if (penable)
+            apb_phase_edge = apb_edges + 1;
           apb_busy = 1'b1;
           apb_access_edges = 0;
         end
@@ -1153,6 +1160,137 @@
     end
   endtask
 
+  // APB reset inside a long core reset
+
+  localparam int LONG_RESET_CYCLES = 2000;
+  localparam int REFUSE_EDGES = 4;
+  localparam int ANSWER_EDGES = 16;
+  localparam logic [31:0] CONFIGURED_SCALE = 32'h1A5;
+  localparam logic [31:0] STRAY_SCALE = 32'h2C3;
+
+  // presetn low for four pclk edges, released away from an edge; returns just
+  // after edge 1 with the master free again
+  task automatic apb_reset_pulse();
+    apb_wait();
+    @(posedge pclk);
+    #(DRIVE_DELAY + CONTROL_DELAY);
+    presetn = 1'b0;
+    apb_force_idle = 1'b1;
+    repeat (4) @(posedge pclk);
+    @(negedge pclk);
+    #(RELEASE_DELAY);
+    presetn = 1'b1;
+    @(posedge pclk);
+    #(CONTROL_DELAY);
+    apb_force_idle = 1'b0;
+  endtask
+
+  // One access whose access phase is first sampled at the given edge after an
+  // APB reset, with or without a setup phase at the edge before. It must be
+  // answered by edge phase_edge + limit, so within limit pclk cycles.
+  task automatic apb_access_at_edge(input int phase_edge, input bit setup, input bit write,
+                                    input logic [11:0] addr, input logic [31:0] data,
+                                    input int expect_kind, input logic [31:0] expected,
+                                    input int limit);
+    string access;
+    string setup_text;
+    int post_edge;
+    access = write ? "write" : "read";
+    setup_text = setup ? "with" : "without";
+    access = $sformatf("%s 0x%03x with its access phase at edge %0d, %s setup", access, addr,
+                       phase_edge, setup_text);
+    post_edge = phase_edge - (setup ? 2 : 1);
+    while (apb_edges < post_edge) begin
+      @(posedge pclk);
+      #(CONTROL_DELAY);
+    end
+    if (apb_edges != post_edge || presetn !== 1'b1)
+      fail({access, ": could not be placed"});
+
+    apb_skip_setup = !setup;
+    apb_post(write, addr, data, expect_kind, 32'hFFFFFFFF, expected, !write);
+    while (apb_completed != apb_posted) begin
+      @(posedge pclk);
+      #(DRIVE_DELAY + CONTROL_DELAY);
+      apb_skip_setup = 1'b0;
+      if (apb_completed != apb_posted && apb_edges >= phase_edge + limit)
+        fail($sformatf("%s: no answer within %0d pclk cycles", access, limit));
+    end
+    if (apb_phase_edge != phase_edge)
+      fail($sformatf("%s: access phase fell on edge %0d", access, apb_phase_edge));
+  endtask
+
+  task automatic core_reset_round(input int phase_edge, input bit setup, input bit write,
+                                  input logic [11:0] addr);
+    longint unsigned start;
+    logic [31:0] value;
+    bit error;
+
+    // configured and idle
+    apb_post(1'b1, PHASE_SCALE, CONFIGURED_SCALE, EXPECT_OK, '0, '0, 1'b0);
+    apb_post(1'b1, USER_CTRL, 32'd1, EXPECT_OK, '0, '0, 1'b0);
+    apb_post(1'b0, PHASE_SCALE, '0, EXPECT_OK, 32'hFFFFFFFF, CONFIGURED_SCALE, 1'b1);
+    apb_post(1'b0, STATUS, '0, EXPECT_OK, 32'hFFFFFFFF, 32'h1, 1'b1);
+    apb_wait();
+
+    control_tick();
+    #(RESET_DELAY - CONTROL_DELAY);
+    rst_core_n = 1'b0;
+    start = core_cycle;
+
+    // the pclk side has seen the core reset before presetn falls
+    wait_cycles(100);
+    apb_reset_pulse();
+
+    // refused at once, so PSLVERR and prdata 0 by edge phase_edge + 4
+    apb_access_at_edge(phase_edge, setup, write, addr, write ? STRAY_SCALE : 32'd0,
+                       EXPECT_ERROR, 32'd0, REFUSE_EDGES);
+
+    while (core_cycle < start + LONG_RESET_CYCLES)
+      control_tick();
+    @(negedge clk_core);
+    #(RELEASE_DELAY);
+    rst_core_n = 1'b1;
+
+    // first reads may still see the core in reset; a forwarded write would show here
+    error = 1'b1;
+    for (int attempt = 0; attempt < 8 && error; attempt++)
+      apb_read_now(PHASE_SCALE, EXPECT_EITHER, value, error);
+    if (error)
+      fail("APB still answered with PSLVERR long after the core reset");
+    if (value !== 32'd4)
+      fail($sformatf("PHASE_SCALE reads 0x%08x after the core reset, expected 4", value));
+    apb_post(1'b0, CTRL, '0, EXPECT_OK, 32'hFFFFFFFF, 32'd0, 1'b1);
+    apb_post(1'b0, STATUS, '0, EXPECT_OK, 32'hFFFFFFFF, 32'h1, 1'b1);
+    apb_post(1'b0, USER_CTRL, '0, EXPECT_OK, 32'hFFFFFFFF, 32'd0, 1'b1);
+    apb_wait();
+  endtask
+
+  task automatic run_apb_reset_in_core_reset();
+    int rounds;
+    rounds = 0;
+
+    // APB reset alone: an access at edge 3 is carried out within 16 pclk cycles
+    for (int setup = 0; setup < 2; setup++) begin
+      apb_reset_pulse();
+      apb_access_at_edge(3, setup[0], 1'b1, PHASE_SCALE, STRAY_SCALE + setup, EXPECT_OK, '0,
+                         ANSWER_EDGES);
+      apb_reset_pulse();
+      apb_access_at_edge(3, !setup[0], 1'b0, PHASE_SCALE, '0, EXPECT_OK, STRAY_SCALE + setup,
+                         ANSWER_EDGES);
+    end
+
+    // APB reset inside a core reset: a read of PHASE_SCALE or STATUS or a write of
+    // PHASE_SCALE at edges 3 to 5 is refused
+    for (int phase_edge = 3; phase_edge <= 5; phase_edge++)
+      for (int setup = 0; setup < 2; setup++)
+        for (int kind = 0; kind < 3; kind++) begin
+          core_reset_round(phase_edge, setup[0], kind == 2, (kind == 1) ? STATUS : PHASE_SCALE);
+          rounds++;
+        end
+    $display("%0d accesses refused after an APB reset inside a core reset", rounds);
+  endtask
+
   // a detection left waiting at the port behind a full block
 
   task automatic run_fill();
@@ -1242,6 +1380,7 @@
     logic [7:0] opcode;
     int entry;
     string path;
+    bit directed;
 
     for (int index = 0; index < MEMORY_WORDS; index++)
       memory[index] = '0;
@@ -1270,10 +1409,13 @@
     writer_random = mix64(64'(seed) + 64'h100);
     detection_random = mix64(64'(seed) + 64'h200);
     ready_random = mix64(64'(seed) + 64'h300);
+    directed = test_name == "apb_reset_in_core_reset";
     path = {"eco/eco1_overrun_flag/cases/", test_name, ".hex"};
-    $readmemh(path, memory);
-    if (memory[0] !== MAGIC)
-      fail({"case file missing or damaged: ", path});
+    if (!directed) begin
+      $readmemh(path, memory);
+      if (memory[0] !== MAGIC)
+        fail({"case file missing or damaged: ", path});
+    end
     $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
 
     // both resets from power-up
@@ -1294,6 +1436,11 @@
     apb_force_idle = 1'b0;
     repeat (8) control_tick();
 
+    // A directed test has no case file, so the program after it is empty and
+    // ends at once.
+    if (directed)
+      run_apb_reset_in_core_reset();
+
     forever begin
       word = next_word();
       opcode = word[63:56];
