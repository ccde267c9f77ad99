diff -u a/rtl/vaa_core_regs.sv b/rtl/vaa_core_regs.sv
--- a/rtl/vaa_core_regs.sv	2026-12-20 18:30:35.288567847 +0000
+++ b/rtl/vaa_core_regs.sv	2026-12-20 18:30:41.154394908 +0000
@@ -31,6 +31,7 @@
   // configuration
   output logic        run,
   output logic [9:0]  phase_scale,
+  output logic        overrun_flag,
 
   // coefficient access
   output logic        coef_req,
@@ -45,6 +46,7 @@
   localparam logic [9:0] ADDR_CTRL          = 10'h000;
   localparam logic [9:0] ADDR_STATUS        = 10'h001;
   localparam logic [9:0] ADDR_PHASE_SCALE   = 10'h002;
+  localparam logic [9:0] ADDR_USER_CTRL     = 10'h003;
   localparam logic [9:0] ADDR_DET_COUNT     = 10'h004;
   localparam logic [9:0] ADDR_SNAP_COUNT    = 10'h005;
   localparam logic [9:0] ADDR_OVERRUN_COUNT = 10'h006;
@@ -52,6 +54,7 @@
   localparam logic [9:0] ADDR_WORD_COUNT    = 10'h008;
 
   logic [9:0]  phase_scale_reg;
+  logic        user_ctrl;
   logic [31:0] det_count;
   logic [31:0] snap_count;
   logic [31:0] overrun_count;
@@ -87,6 +90,10 @@
         writable  = 1'b1;
         reg_rdata = {22'd0, phase_scale_reg};
       end
+      ADDR_USER_CTRL: begin
+        writable  = 1'b1;
+        reg_rdata = {31'd0, user_ctrl};
+      end
       ADDR_DET_COUNT:     reg_rdata = det_count;
       ADDR_SNAP_COUNT:    reg_rdata = snap_count;
       ADDR_OVERRUN_COUNT: reg_rdata = overrun_count;
@@ -130,6 +137,16 @@
     end
   end
 
+  // USER_CTRL is a register of its own, so that a driver that writes CTRL as a
+  // whole word leaves it alone.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      user_ctrl <= 1'b0;
+    end else if (reg_write && access_addr == ADDR_USER_CTRL) begin
+      user_ctrl <= access_wdata[0];
+    end
+  end
+
   // The pipeline needs PHASE_SCALE static while a snapshot is in flight, so a
   // new value reaches it only while the block is idle.
   always_ff @(posedge clk or negedge rst_n) begin
@@ -140,6 +157,16 @@
     end
   end
 
+  // The eight beats of a snapshot carry one overrun flag setting, so the
+  // setting is taken over by the same rule.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overrun_flag <= 1'b0;
+    end else if (idle) begin
+      overrun_flag <= user_ctrl;
+    end
+  end
+
   // counters
   assign snapshot_overrun = snap_done && snap_done_overrun;
 
diff -u a/rtl/vaa_out_stage.sv b/rtl/vaa_out_stage.sv
--- a/rtl/vaa_out_stage.sv	2026-12-20 18:30:35.288658716 +0000
+++ b/rtl/vaa_out_stage.sv	2026-12-20 18:30:41.156639580 +0000
@@ -17,6 +17,7 @@
   input  logic [LANES * 32 - 1:0] results,
   input  logic [7:0]  tag,
   input  logic        overrun,
+  input  logic        overrun_flag,
   output logic        release_bank,
 
   output logic        stall,
@@ -169,7 +170,8 @@
 
   assign snap_tdata = slot_data[read_slot];
   assign snap_tlast = slot_last[read_slot];
-  assign snap_tuser = slot_tag[read_slot];
+  assign snap_tuser[7] = overrun_flag ? slot_overrun[read_slot] : slot_tag[read_slot][7];
+  assign snap_tuser[6:0] = slot_tag[read_slot][6:0];
 
   // The slot taken at the last edge is still at read_lag
   assign snap_done = taken && slot_last[read_lag];
diff -u a/rtl/vaa_snapshot_pipe.sv b/rtl/vaa_snapshot_pipe.sv
--- a/rtl/vaa_snapshot_pipe.sv	2026-12-20 18:30:35.288723389 +0000
+++ b/rtl/vaa_snapshot_pipe.sv	2026-12-20 18:30:41.154973073 +0000
@@ -23,6 +23,7 @@
   output logic        feed_take,
 
   input  logic [9:0]  phase_scale,
+  input  logic        overrun_flag,
 
   output logic        busy,
   output logic        snap_done,
@@ -167,6 +168,7 @@
     .results           (results),
     .tag               (out_tag),
     .overrun           (out_overrun),
+    .overrun_flag      (overrun_flag),
     .release_bank      (release_bank),
     .stall             (stall),
     .refuse            (refuse),
diff -u a/rtl/vaa_top.sv b/rtl/vaa_top.sv
--- a/rtl/vaa_top.sv	2026-12-20 18:30:35.288786525 +0000
+++ b/rtl/vaa_top.sv	2026-12-20 18:30:41.156021443 +0000
@@ -79,6 +79,7 @@
 
   logic             run;
   logic [9:0]       phase_scale;
+  logic             overrun_flag;
   logic             pipe_busy;
   logic             snap_done;
   logic             snap_done_overrun;
@@ -236,6 +237,7 @@
     .feed_overrun      (feed_overrun),
     .feed_take         (feed_take),
     .phase_scale       (phase_scale),
+    .overrun_flag      (overrun_flag),
     .busy              (pipe_busy),
     .snap_done         (snap_done),
     .snap_done_overrun (snap_done_overrun),
@@ -321,6 +323,7 @@
     .snap_done_tag     (snap_done_tag),
     .run               (run),
     .phase_scale       (phase_scale),
+    .overrun_flag      (overrun_flag),
     .coef_req          (coef_req),
     .coef_write        (coef_write),
     .coef_index        (coef_index),
