diff -ruN a/rtl/ras_expander_walk.sv b/rtl/ras_expander_walk.sv
--- a/rtl/ras_expander_walk.sv
+++ b/rtl/ras_expander_walk.sv
@@ -1075,8 +1075,15 @@
 
   // EVENTS
   // Held one cycle, so that a cull abort can take back what its instance raised.
+  // A REF with ARRAY set that FORMAT drops in a level-8 body would make
+  // level 9 as well, so it raises DEPTH too. It is found here from the
+  // record action's results, which stay as they are.
   logic              pending_depth;
   logic              pending_format;
+  logic              array_depth;
+
+  assign array_depth = flag_format && rec0_type == REC_REF && level == 4'(STACK_LEVELS)
+                       && !(mode == HEAD && (top_child_bad || !head_is_header));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -1085,7 +1092,7 @@
       event_depth <= 1'b0;
       event_format <= 1'b0;
     end else begin
-      pending_depth <= !stall && !abort && flag_depth;
+      pending_depth <= !stall && !abort && (flag_depth || array_depth);
       pending_format <= !stall && !abort && flag_format;
       event_depth <= pending_depth && !(cull_pending && cull_outside);
       event_format <= pending_format && !(cull_pending && cull_outside);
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
