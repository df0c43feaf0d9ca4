diff -ruN a/rtl/ras_clipper.sv b/rtl/ras_clipper.sv
--- a/rtl/ras_clipper.sv
+++ b/rtl/ras_clipper.sv
@@ -23,6 +23,10 @@
   output logic               bc_boundary,
   output logic               bc_last,
 
+  // STARVED-BROADCAST STATUS
+  output logic               stage_valid,
+  output logic               read_held,
+
   input  logic               hold,
   input  logic               scan_en
 );
@@ -316,6 +320,9 @@
 
   assign pace_ok = reads_enough && !bc_boundary && !boundary_d1 && !boundary_d2;
 
+  // A cycle in which the registered hold stops a read still due
+  assign read_held = hold_seen && reads_left != '0;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hold_seen <= 1'b0;
@@ -345,6 +352,7 @@
   logic          boundary_now;
   logic          x1_inside;
 
+  assign stage_valid = clip_valid;
   assign first_beat = !second_pending && clip_valid && !clip_end;
   assign boundary_now = clip_valid && clip_end && pace_ok;
   assign clip_take = first_beat || boundary_now;
@@ -401,4 +409,13 @@
     end
   end
 
+  // The starved-broadcast count takes a hold to rise outside a drain's
+  // last reads, as the pacing above does.
+  always_ff @(posedge clk) begin
+    if (rst_n && $past(rst_n) && hold && !hold_seen) begin
+      assert (reads_left == '0 || reads_left > COUNT_BITS'(4))
+        else $error("px_hold rose with %0d reads of a drain left", reads_left);
+    end
+  end
+
 endmodule
diff -ruN a/rtl/ras_pkg.sv b/rtl/ras_pkg.sv
--- a/rtl/ras_pkg.sv
+++ b/rtl/ras_pkg.sv
@@ -32,7 +32,8 @@
   localparam int ERR_DEPTH = 1;
   localparam int ERR_FORMAT = 2;
   localparam int ERR_SLOW = 3;
-  localparam int ERR_FLAGS = 4;
+  localparam int ERR_LATE = 4;
+  localparam int ERR_FLAGS = 5;
 
   // SCAN
   localparam int TILE_CHAINS = 8;
diff -ruN a/rtl/ras_regs.sv b/rtl/ras_regs.sv
--- a/rtl/ras_regs.sv
+++ b/rtl/ras_regs.sv
@@ -36,6 +36,8 @@
   input  logic [ERR_FLAGS-1:0] error_flags,
   input  logic [31:0]          stripes_done,
   input  logic [31:0]          frames_done,
+  input  logic [31:0]          starved_cycles,
+  input  logic [31:0]          late_frames,
   input  logic                 busy,
   input  logic                 mbist_mode,
   input  logic                 bist_done,
@@ -45,7 +47,7 @@
   // Every register is reset synchronously, so that nothing that clk_core
   // samples changes between clock edges.
 
-  localparam logic [31:0] ID_VALUE = 32'h5445_5201;
+  localparam logic [31:0] ID_VALUE = 32'h5445_5202;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
 
@@ -58,6 +60,8 @@
   localparam logic [9:0] ADDR_STRIPES = 10'h005;
   localparam logic [9:0] ADDR_FRAMES = 10'h006;
   localparam logic [9:0] ADDR_BIST = 10'h007;
+  localparam logic [9:0] ADDR_STARVED = 10'h008;
+  localparam logic [9:0] ADDR_LATE = 10'h009;
 
   // WRITE CHANNELS
   logic        aw_held;
@@ -201,9 +205,11 @@
       ADDR_STRIPES: read_data = stripes_done;
       ADDR_FRAMES: read_data = frames_done;
       ADDR_BIST: read_data = {30'b0, bist_fail, bist_done};
+      ADDR_STARVED: read_data = starved_cycles;
+      ADDR_LATE: read_data = late_frames;
       default: read_resp = SLVERR;
     endcase
-    if (core_in_reset && ar_word >= ADDR_ERROR && ar_word <= ADDR_BIST) begin
+    if (core_in_reset && ar_word >= ADDR_ERROR && ar_word <= ADDR_LATE) begin
       read_resp = SLVERR;
     end
     if (read_resp != OKAY) begin
diff -ruN a/rtl/ras_starve.sv b/rtl/ras_starve.sv
--- a/rtl/ras_starve.sv
+++ b/rtl/ras_starve.sv
@@ -0,0 +1,153 @@
+// Broadcast cycles lost to the walker, counted frame by frame at each boundary.
+module ras_starve
+  import ras_pkg::*;
+(
+  input  logic        clk,
+  input  logic        rst_n,
+
+  // CLIPPER
+  input  logic [1:0]  bc_valid,
+  input  logic [1:0]  bc_sign,
+  input  logic        bc_boundary,
+  input  logic        bc_last,
+  input  logic        stage_valid,
+  input  logic        read_held,
+
+  // STATUS
+  output logic        event_late,
+  output logic [31:0] starved_cycles,
+  output logic [31:0] late_frames
+);
+
+  // Every register here is reset synchronously, as in ras_status, since
+  // ras_regs samples the counters on clk_cfg edges.
+
+  localparam int COUNT_BITS = 24;
+  localparam logic [COUNT_BITS:0] DRAIN_CYCLES = (COUNT_BITS + 1)'(2 * FRAME_COLS);
+
+  // REGISTERED COPIES
+  // Everything below works one cycle behind the broadcast register, so that
+  // nothing is added to its input or to the walker's paths.
+  logic first_seen;
+  logic boundary_seen;
+  logic last_seen;
+  logic stage_seen;
+  logic held_seen;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      first_seen <= 1'b0;
+      boundary_seen <= 1'b0;
+      last_seen <= 1'b0;
+      stage_seen <= 1'b0;
+      held_seen <= 1'b0;
+    end else begin
+      first_seen <= bc_valid[0] && !bc_sign[0];
+      boundary_seen <= bc_boundary;
+      last_seen <= bc_last;
+      stage_seen <= stage_valid;
+      held_seen <= read_held;
+    end
+  end
+
+  // FRAME COUNTS
+  // A frame opens at the previous boundary, or, for a stripe's first frame,
+  // in the first cycle in which the broadcast stage holds one of its
+  // entries. The counts of the frame's last cycle go in on the edge that
+  // sees its boundary, and the next frame counts from the cycle after.
+  logic                  frame_open;
+  logic                  frame_done;
+  logic [COUNT_BITS-1:0] frame_cycles;
+  logic [COUNT_BITS-1:0] frame_rects;
+  logic [COUNT_BITS-1:0] frame_held;
+  logic [COUNT_BITS:0]   drain_floor;   // 2W + frame_held, kept beside it
+
+  function automatic logic [COUNT_BITS-1:0] count_up(input logic [COUNT_BITS-1:0] count, input logic step);
+    return (step && count != '1) ? count + 1'b1 : count;
+  endfunction
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      frame_open <= 1'b0;
+      frame_done <= 1'b0;
+      frame_cycles <= '0;
+      frame_rects <= '0;
+      frame_held <= '0;
+      drain_floor <= DRAIN_CYCLES;
+    end else begin
+      frame_done <= frame_open && boundary_seen;
+      if (frame_open && boundary_seen) begin
+        frame_open <= !last_seen || stage_seen;
+      end else if (!frame_open) begin
+        frame_open <= stage_seen;
+      end
+      if (!frame_open) begin
+        frame_cycles <= '0;
+        frame_rects <= '0;
+        frame_held <= '0;
+        drain_floor <= DRAIN_CYCLES;
+      end else if (frame_done) begin
+        frame_cycles <= COUNT_BITS'(1);
+        frame_rects <= COUNT_BITS'(first_seen);
+        frame_held <= COUNT_BITS'(held_seen);
+        drain_floor <= DRAIN_CYCLES + (COUNT_BITS + 1)'(held_seen);
+      end else begin
+        frame_cycles <= count_up(frame_cycles, 1'b1);
+        frame_rects <= count_up(frame_rects, first_seen);
+        frame_held <= count_up(frame_held, held_seen);
+        drain_floor <= drain_floor + (COUNT_BITS + 1)'(held_seen && frame_held != '1);
+      end
+    end
+  end
+
+  // EXCESS
+  // T against max(2R, 2W + H), on the cycle after the boundary's counts.
+  // Both floors are compared and subtracted side by side and the larger
+  // one's result is taken, so the path is one carry chain deep.
+  logic [COUNT_BITS:0]   rect_floor;
+  logic                  rect_wins;
+  logic                  rect_over;
+  logic                  drain_over;
+  logic [COUNT_BITS-1:0] rect_gap;
+  logic [COUNT_BITS-1:0] drain_gap;
+  logic                  frame_over;
+  logic [COUNT_BITS-1:0] frame_excess;
+  logic [COUNT_BITS-1:0] excess;
+  logic                  excess_valid;
+
+  assign rect_floor = {frame_rects, 1'b0};
+  assign rect_wins = rect_floor > drain_floor;
+  assign rect_over = {1'b0, frame_cycles} > rect_floor;
+  assign drain_over = {1'b0, frame_cycles} > drain_floor;
+  assign rect_gap = COUNT_BITS'({1'b0, frame_cycles} - rect_floor);
+  assign drain_gap = COUNT_BITS'({1'b0, frame_cycles} - drain_floor);
+  assign frame_over = rect_wins ? rect_over : drain_over;
+  assign frame_excess = rect_wins ? rect_gap : drain_gap;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      excess <= '0;
+      excess_valid <= 1'b0;
+    end else begin
+      excess_valid <= frame_done;
+      if (frame_done) begin
+        excess <= frame_over ? frame_excess : '0;
+      end
+    end
+  end
+
+  // COUNTERS
+  // The sticky flag of ras_status is set on the edge on which LATE counts.
+  assign event_late = excess_valid && excess != '0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      starved_cycles <= '0;
+      late_frames <= '0;
+    end else if (event_late) begin
+      starved_cycles <= starved_cycles + 32'(excess);
+      late_frames <= late_frames + 1'b1;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/ras_status.sv b/rtl/ras_status.sv
--- a/rtl/ras_status.sv
+++ b/rtl/ras_status.sv
@@ -9,6 +9,7 @@
   input  logic                 event_depth,
   input  logic                 event_format,
   input  logic                 event_slow,
+  input  logic                 event_late,
   input  logic                 event_frame_out,
   input  logic                 event_stripe_out,
 
@@ -69,6 +70,7 @@
     events[ERR_DEPTH] = event_depth;
     events[ERR_FORMAT] = event_format;
     events[ERR_SLOW] = event_slow;
+    events[ERR_LATE] = event_late;
   end
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/teruel_ras.sv b/rtl/teruel_ras.sv
--- a/rtl/teruel_ras.sv
+++ b/rtl/teruel_ras.sv
@@ -228,6 +228,8 @@
   logic [13:0] bc_y;
   logic        bc_boundary;
   logic        bc_last;
+  logic        stage_valid;
+  logic        read_held;
   logic        px_hold;
 
   ras_clipper u_clipper (
@@ -247,6 +249,8 @@
     .bc_y        (bc_y),
     .bc_boundary (bc_boundary),
     .bc_last     (bc_last),
+    .stage_valid (stage_valid),
+    .read_held   (read_held),
     .hold        (px_hold),
     .scan_en     (scan_en)
   );
@@ -421,6 +425,23 @@
   logic [ERR_FLAGS-1:0] error_flags;
   logic [31:0]          stripes_done;
   logic [31:0]          frames_done;
+  logic                 event_late;
+  logic [31:0]          starved_cycles;
+  logic [31:0]          late_frames;
+
+  ras_starve u_starve (
+    .clk            (clk_core),
+    .rst_n          (rst_core_sync_n),
+    .bc_valid       (bc_valid),
+    .bc_sign        (bc_sign),
+    .bc_boundary    (bc_boundary),
+    .bc_last        (bc_last),
+    .stage_valid    (stage_valid),
+    .read_held      (read_held),
+    .event_late     (event_late),
+    .starved_cycles (starved_cycles),
+    .late_frames    (late_frames)
+  );
 
   ras_status u_status (
     .clk              (clk_core),
@@ -429,6 +450,7 @@
     .event_depth      (walk_depth),
     .event_format     (load_format || walk_format),
     .event_slow       (load_slow || walk_slow),
+    .event_late       (event_late),
     .event_frame_out  (event_frame_out),
     .event_stripe_out (event_stripe_out),
     .clear_toggle     (clear_toggle),
@@ -468,6 +490,8 @@
     .error_flags      (error_flags),
     .stripes_done     (stripes_done),
     .frames_done      (frames_done),
+    .starved_cycles   (starved_cycles),
+    .late_frames      (late_frames),
     .busy             (busy),
     .mbist_mode       (mbist_mode),
     .bist_done        (mbist_done),
