diff --git a/rtl/tsr_apb.sv b/rtl/tsr_apb.sv
index a806cc7..dfc0641 100644
--- a/rtl/tsr_apb.sv
+++ b/rtl/tsr_apb.sv
@@ -35,10 +35,12 @@ module tsr_apb #(
   input  logic [7:0]  copy_centre_x,
   input  logic [7:0]  copy_centre_y,
   input  logic [15:0] copy_centre_frame,
+  input  logic [25:0] copy_rejected,
   input  logic [2:0]  copy_errors
 );
 
-  localparam logic [15:0] ID_CODE = 16'h7452;
+  localparam logic [15:0] ID_CODE  = 16'h7452;
+  localparam logic [7:0]  REVISION = 8'h12;
 
   localparam logic [9:0] ADDR_CTRL   = 10'h000;
   localparam logic [9:0] ADDR_GEOM   = 10'h001;
@@ -48,6 +50,7 @@ module tsr_apb #(
   localparam logic [9:0] ADDR_CENTRE = 10'h005;
   localparam logic [9:0] ADDR_ERROR  = 10'h006;
   localparam logic [9:0] ADDR_ID     = 10'h007;
+  localparam logic [9:0] ADDR_STATS  = 10'h008;
 
   logic [9:0]  word;
   logic        ready_q;
@@ -109,7 +112,11 @@ module tsr_apb #(
       end
       ADDR_ID: begin
         fault     = pwrite;
-        read_data = {ID_CODE, 12'h0, 4'(LANES)};
+        read_data = {ID_CODE, REVISION, 4'h0, 4'(LANES)};
+      end
+      ADDR_STATS: begin
+        fault     = pwrite || !core_up;
+        read_data = copy_ready ? {6'h0, copy_rejected} : 32'h0;
       end
       default: begin
         fault = 1'b1;
diff --git a/rtl/tsr_cdc.sv b/rtl/tsr_cdc.sv
index f9730e7..baf0de6 100644
--- a/rtl/tsr_cdc.sv
+++ b/rtl/tsr_cdc.sv
@@ -22,6 +22,7 @@ module tsr_cdc (
   input  logic [7:0]  status_centre_y,
   input  logic [15:0] status_centre_frame,
   input  logic [2:0]  status_errors,
+  input  logic [25:0] status_rejected,  // the value from the next clk edge
   output logic [2:0]  errors_taken,    // pulse: these error flags left with a status
 
   // APB DOMAIN
@@ -42,6 +43,7 @@ module tsr_cdc (
   output logic [7:0]  copy_centre_x,
   output logic [7:0]  copy_centre_y,
   output logic [15:0] copy_centre_frame,
+  output logic [25:0] copy_rejected,
   output logic [2:0]  copy_errors      // pulse: errors to set in ERROR
 );
 
@@ -184,7 +186,9 @@ module tsr_cdc (
   );
 
   // Error flags are cleared in the core as they leave, so they start a transfer while any is set. A new
-  // transfer waits for the acknowledge of the last one to fall.
+  // transfer waits for the acknowledge of the last one to fall. The rejection count is left out of
+  // the change test, because it moves only in the cycle after busy falls, or while the APB logic is
+  // in reset, after which the status is sent again.
   assign status_live    = {status_centre_frame, status_centre_y, status_centre_x, status_frames, status_busy};
   assign status_changed = (status_live != status_hold[STATUS_BITS-4:0]) || (status_errors != 3'b000);
   assign status_start   = status_state == STATUS_IDLE && apb_up && !status_ack_core && (status_resend || status_changed);
@@ -219,9 +223,12 @@ module tsr_cdc (
     end
   end
 
+  logic [25:0] rejected_hold;
+
   always_ff @(posedge clk) begin
     if (status_start) begin
       status_hold <= {status_errors, status_live};
+      rejected_hold <= status_rejected;
     end
   end
 
@@ -274,9 +281,12 @@ module tsr_cdc (
     end
   end
 
+  logic [25:0] rejected_taken;
+
   always_ff @(posedge pclk) begin
     if (status_capture) begin
       status_taken <= status_hold;
+      rejected_taken <= rejected_hold;
     end
   end
 
@@ -284,6 +294,7 @@ module tsr_cdc (
   always_ff @(posedge pclk) begin
     if (status_commit) begin
       {copy_centre_frame, copy_centre_y, copy_centre_x, copy_frames, copy_busy} <= status_taken[STATUS_BITS-4:0];
+      copy_rejected <= rejected_taken;
     end
   end
 
diff --git a/rtl/tsr_fuse.sv b/rtl/tsr_fuse.sv
index dc24d49..81798c3 100644
--- a/rtl/tsr_fuse.sv
+++ b/rtl/tsr_fuse.sv
@@ -41,7 +41,10 @@ module tsr_fuse (
   output logic         fus_valid,
   output logic [143:0] fus_data,
   output logic         fus_last,
-  input  logic         fus_ready
+  input  logic         fus_ready,
+
+  // REJECTION COUNT
+  output logic [1:0]   rejects         // cells of the pair in stage 3 whose prior was rejected
 );
   logic pop;
 
@@ -333,6 +336,7 @@ module tsr_fuse (
 
   // CELL ARITHMETIC
   logic [35:0] cell_pair;
+  logic [1:0]  cell_rejected;
 
   for (genvar i = 0; i < 2; i++) begin : g_cell
     logic [20:0] dividend;
@@ -347,7 +351,8 @@ module tsr_fuse (
       .prior_value  (stage_half[1] ? prior_values[20 + 10 * i +: 10] : prior_values[10 * i +: 10]),
       .prior_weight (stage_half[1] ? prior_weights[16 + 8 * i +: 8] : prior_weights[8 * i +: 8]),
       .dividend     (dividend),
-      .divisor      (divisor)
+      .divisor      (divisor),
+      .rejected     (cell_rejected[i])
     );
 
     tsr_fuse_divider u_divider (
@@ -359,6 +364,8 @@ module tsr_fuse (
     );
   end
 
+  assign rejects = stage_valid[3] ? cell_rejected : 2'b00;
+
   // BEAT BUFFER
   // Three beats cover the issue-to-output loop at full rate, and a beat is only issued with a free place.
   logic [143:0] beat_store [3];
diff --git a/rtl/tsr_fuse_blend.sv b/rtl/tsr_fuse_blend.sv
index 4e3e336..5b7fb11 100644
--- a/rtl/tsr_fuse_blend.sv
+++ b/rtl/tsr_fuse_blend.sv
@@ -8,7 +8,8 @@ module tsr_fuse_blend (
   input  logic [9:0]  prior_value,     // P0
   input  logic [7:0]  prior_weight,    // Wp0
   output logic [20:0] dividend,        // S + P0 * Wp + (D >> 1), two cycles later
-  output logic [10:0] divisor          // D = W + Wp
+  output logic [10:0] divisor,         // D = W + Wp
+  output logic        rejected         // Wd > 0 and the prior dropped, with the divisor
 );
 
   // DECAY AND SPLIT PRODUCTS
@@ -62,6 +63,7 @@ module tsr_fuse_blend (
   always_ff @(posedge stage_clock[2]) begin
     dividend <= reject ? dropped_sum : kept_sum;
     divisor <= reject ? {1'b0, weight_1} : {1'b0, weight_1} + {3'd0, decayed_1};
+    rejected <= reject && (decayed_1 != 8'd0);
   end
 
 endmodule
diff --git a/rtl/tsr_lane.sv b/rtl/tsr_lane.sv
index f87fa08..72166a2 100644
--- a/rtl/tsr_lane.sv
+++ b/rtl/tsr_lane.sv
@@ -39,6 +39,7 @@ module tsr_lane #(
   output logic [143:0] fus_data,
   output logic         fus_last,
   input  logic         fus_ready,
+  output logic [1:0]   fus_rejects,    // cells whose prior the fusion rejected, this cycle
 
   // BLOCK RESULTS TO THE GLOBAL VECTOR
   output logic         vec_valid,
@@ -225,7 +226,8 @@ module tsr_lane #(
     .fus_valid      (fus_valid),
     .fus_data       (fus_data),
     .fus_last       (fus_last),
-    .fus_ready      (fus_ready)
+    .fus_ready      (fus_ready),
+    .rejects        (fus_rejects)
   );
 
   // LANE CONTROL
diff --git a/rtl/tsr_sched.sv b/rtl/tsr_sched.sv
index 75fc7a4..022f41d 100644
--- a/rtl/tsr_sched.sv
+++ b/rtl/tsr_sched.sv
@@ -11,6 +11,7 @@ module tsr_sched #(
   output logic        busy,
   output logic [15:0] frames,
   output logic        frame_start,     // pulse, with the load phase
+  output logic        frame_done,      // pulse, in the cycle before busy falls, never in reset
   output logic        centre_update,   // pulse, with step N
 
   // SNAPSHOT
@@ -88,6 +89,7 @@ module tsr_sched #(
   assign block_last = block_row == last_row && block_col == last_col;
   assign tile_last  = tile_row == last_row && tile_col == last_col;
   assign frame_end  = step_end && tile_en && tile_last;
+  assign frame_done = rst_n && busy && frame_end;
 
   always_comb begin
     next_match_en  = step_load || (match_en && !block_last);
diff --git a/rtl/tsr_stats.sv b/rtl/tsr_stats.sv
new file mode 100644
index 0000000..26f1fa5
--- /dev/null
+++ b/rtl/tsr_stats.sv
@@ -0,0 +1,65 @@
+// Count of the cells whose prior the fusion rejected, over one frame and both lanes.
+module tsr_stats (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        apb_up,
+  input  logic        frame_done,     // pulse, in the cycle before busy falls
+  input  logic [3:0]  lane_rejects,    // two cells in each lane
+  output logic [25:0] rejected_next   // last finished frame, from the next edge
+);
+
+  // LANE FLAGS
+  // The flags come from the fusion units of both lanes, which lie far apart, so they are
+  // registered before the add. They are low through a reset, so the register needs none.
+  logic [3:0] rejects_1;
+  logic [2:0] rejects_sum;
+
+  always_ff @(posedge clk) begin
+    rejects_1 <= lane_rejects;
+  end
+
+  always_comb begin
+    rejects_sum = 3'd0;
+    for (int i = 0; i < 4; i++) begin
+      rejects_sum = rejects_sum + {2'd0, rejects_1[i]};
+    end
+  end
+
+  // FRAME COUNT
+  // The last flags of a frame are counted long before its end, which waits for the fused
+  // beats to leave. The end is registered first, because frame_done comes late in its cycle.
+  logic        frame_done_1;
+  logic [25:0] count;
+  logic [25:0] rejected;
+
+  always_ff @(posedge clk) begin
+    frame_done_1 <= frame_done;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || frame_done_1) begin
+      count <= 26'd0;
+    end else begin
+      count <= count + {23'd0, rejects_sum};
+    end
+  end
+
+  // The status holding register takes the next value, so the count of a frame leaves with the
+  // status that the fall of busy starts, one cycle before the result register has it. The
+  // result is cleared while the APB logic is in reset, and the status sent after that reset
+  // carries 0.
+  always_comb begin
+    if (!rst_n || !apb_up) begin
+      rejected_next = 26'd0;
+    end else if (frame_done_1) begin
+      rejected_next = count;
+    end else begin
+      rejected_next = rejected;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    rejected <= rejected_next;
+  end
+
+endmodule
diff --git a/rtl/woodpecker_tsr.sv b/rtl/woodpecker_tsr.sv
index a811df7..481a1c7 100644
--- a/rtl/woodpecker_tsr.sv
+++ b/rtl/woodpecker_tsr.sv
@@ -86,6 +86,7 @@ module woodpecker_tsr #(
   logic [7:0]  copy_centre_x;
   logic [7:0]  copy_centre_y;
   logic [15:0] copy_centre_frame;
+  logic [25:0] copy_rejected;
   logic [2:0]  copy_errors;
 
   tsr_apb #(
@@ -116,6 +117,7 @@ module woodpecker_tsr #(
     .copy_centre_x     (copy_centre_x),
     .copy_centre_y     (copy_centre_y),
     .copy_centre_frame (copy_centre_frame),
+    .copy_rejected     (copy_rejected),
     .copy_errors       (copy_errors)
   );
 
@@ -137,6 +139,7 @@ module woodpecker_tsr #(
   logic [15:0] centre_frame;
   logic [2:0]  stream_errors;
   logic [2:0]  errors_taken;
+  logic [25:0] rejected;
 
   tsr_cdc u_cdc (
     .clk                 (clk),
@@ -158,6 +161,7 @@ module woodpecker_tsr #(
     .status_centre_y     (centre_y),
     .status_centre_frame (centre_frame),
     .status_errors       (stream_errors),
+    .status_rejected     (rejected),
     .errors_taken        (errors_taken),
     .pclk                (pclk),
     .apb_rst_n           (apb_rst_n),
@@ -175,11 +179,13 @@ module woodpecker_tsr #(
     .copy_centre_x       (copy_centre_x),
     .copy_centre_y       (copy_centre_y),
     .copy_centre_frame   (copy_centre_frame),
+    .copy_rejected       (copy_rejected),
     .copy_errors         (copy_errors)
   );
 
   // SCHEDULER
   logic        frame_start;
+  logic        frame_done;
   logic        centre_update;
   logic        step_start;
   logic        step_load;
@@ -209,6 +215,7 @@ module woodpecker_tsr #(
     .busy              (busy),
     .frames            (frames),
     .frame_start       (frame_start),
+    .frame_done        (frame_done),
     .centre_update     (centre_update),
     .cfg_request       (cfg_request),
     .cfg_done          (cfg_done),
@@ -238,6 +245,18 @@ module woodpecker_tsr #(
     .lane_done         (lane_done)
   );
 
+  // REJECTION COUNT
+  logic [3:0]  lane_rejects;
+
+  tsr_stats u_stats (
+    .clk           (clk),
+    .rst_n         (core_rst_n),
+    .apb_up        (apb_up),
+    .frame_done    (frame_done),
+    .lane_rejects  (lane_rejects),
+    .rejected_next (rejected)
+  );
+
   // GLOBAL VECTOR
   logic [1:0]  vec_valid;
   logic [9:0]  vec_ux;
@@ -367,6 +386,7 @@ module woodpecker_tsr #(
     .fus_data        (fus_data[143:0]),
     .fus_last        (fus_last[0]),
     .fus_ready       (fus_ready[0]),
+    .fus_rejects     (lane_rejects[1:0]),
     .vec_valid       (vec_valid[0]),
     .vec_ux          (vec_ux[4:0]),
     .vec_uy          (vec_uy[4:0]),
@@ -416,6 +436,7 @@ module woodpecker_tsr #(
       .fus_data        (fus_data[287:144]),
       .fus_last        (fus_last[1]),
       .fus_ready       (fus_ready[1]),
+      .fus_rejects     (lane_rejects[3:2]),
       .vec_valid       (vec_valid[1]),
       .vec_ux          (vec_ux[9:5]),
       .vec_uy          (vec_uy[9:5]),
@@ -435,6 +456,7 @@ module woodpecker_tsr #(
     assign fus_valid[1]      = 1'b0;
     assign fus_data[287:144] = 144'd0;
     assign fus_last[1]       = 1'b0;
+    assign lane_rejects[3:2] = 2'b00;
     assign vec_valid[1]      = 1'b0;
     assign vec_ux[9:5]       = 5'd0;
     assign vec_uy[9:5]       = 5'd0;
