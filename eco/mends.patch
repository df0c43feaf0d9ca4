diff -ruN a/rtl/ras_expander_walk.sv b/rtl/ras_expander_walk.sv
--- a/rtl/ras_expander_walk.sv
+++ b/rtl/ras_expander_walk.sv
@@ -319,11 +319,13 @@
       rec_advance1 = 1'b1;
     end else if (ref_array && last0) begin
       rec_format = 1'b1;
+      rec_depth = level == 4'(STACK_LEVELS);
       rec_advance1 = 1'b1;
     end else if (ref_array && !rec1_ready) begin
       rec_stall = 1'b1;
     end else if (ref_array && rec1_type != REC_ARRAY) begin
       rec_format = 1'b1;
+      rec_depth = level == 4'(STACK_LEVELS);
       rec_advance1 = 1'b1;
     end else if (level == 4'(STACK_LEVELS)) begin
       rec_depth = 1'b1;
diff -ruN a/rtl/ras_layout_in.sv b/rtl/ras_layout_in.sv
--- a/rtl/ras_layout_in.sv
+++ b/rtl/ras_layout_in.sv
@@ -61,6 +61,7 @@
   logic        last_header_wide;
   logic        nonroot_wide;
   logic        walk_seen;
+  logic [11:0] frames_open;          // STRIPE as it stood when layout_tready was set
 
   logic [63:0] record;
   logic        record_last;
@@ -149,14 +150,16 @@
       state <= IDLE;
       layout_tready <= 1'b0;
       walk_seen <= 1'b0;
+      frames_open <= '0;
       frames <= '0;
     end else begin
       state <= state_next;
       layout_tready <= !mbist_mode && skid_count_next != 2'd2
                        && ((state_next == IDLE && ctrl_enable && !walking) || state_next == TAKE);
       walk_seen <= (state == HANDOVER) && (walk_seen || walking);
+      frames_open <= stripe_frames;
       if (state == IDLE && accept) begin
-        frames <= stripe_frames;
+        frames <= frames_open;
       end
     end
   end
