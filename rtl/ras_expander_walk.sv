// Hierarchy walker: expands root instances down to level 8 and emits their rectangles.
module ras_expander_walk
  import ras_pkg::*;
#(
  parameter int WAYS = 14,
  parameter int FIFO_DEPTH = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stripe_start,
  input  logic [9:0]         root_addr,
  input  logic               scan_en,

  // ROOT INSTANCES
  input  logic               inst_valid,
  input  logic               inst_end,
  input  logic               inst_last,
  input  logic [9:0]         inst_child,
  input  logic [9:0]         inst_body_end,
  input  logic [2:0]         inst_orient,
  input  logic signed [23:0] inst_x,
  input  logic signed [23:0] inst_y,
  input  logic               inst_inside,
  output logic               inst_pop,
  input  logic               coming_valid,           // a root instance behind the queue
  input  logic [9:0]         coming_child,
  input  logic [9:0]         coming_body_end,

  // LIBRARY
  output logic               req_valid,
  output logic [7:0]         req_group,
  input  logic               req_grant,
  input  logic               rsp_valid,
  input  logic [7:0]         rsp_group,
  input  logic [255:0]       rsp_data,

  // RECTANGLES
  input  logic [4:0]         fifo_count,
  output logic               emit_valid,
  output logic               emit_end,
  output logic               emit_last,
  output logic signed [23:0] emit_x0,
  output logic signed [23:0] emit_y0,
  output logic signed [23:0] emit_x1,
  output logic signed [23:0] emit_y1,

  // EVENTS
  output logic               event_depth,
  output logic               event_format
);

  localparam int SAVED = STACK_LEVELS - 1;     // level 8 is never saved
  localparam int INFLIGHT = 4;
  localparam int PROBES = 6;
  localparam int HELD = 2 + 2 * SAVED;         // window, then each saved level's resume and array child
  localparam logic signed [23:0] FRAME_BOTTOM = 24'(4 * FRAME_ROWS);   // in quarter pixels

  typedef enum logic [1:0] {
    IDLE,
    BODY,
    HEAD
  } mode_t;

  // ORIENTATION
  // A point (x, y) maps to (sign_x * src_x, sign_y * src_y), where src_x is y
  // for odd turns; these give the signs for each code.
  function automatic logic negate_x(input logic [2:0] orient);
    case (orient[1:0])
      2'd0: return 1'b0;
      2'd1: return !orient[2];
      2'd2: return 1'b1;
      default: return orient[2];
    endcase
  endfunction

  function automatic logic negate_y(input logic [2:0] orient);
    case (orient[1:0])
      2'd0: return orient[2];
      2'd1: return 1'b0;
      2'd2: return !orient[2];
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [2:0] compose(input logic [2:0] outer, input logic [2:0] inner);
    logic [1:0] turns;
    turns = outer[2] ? (outer[1:0] - inner[1:0]) : (outer[1:0] + inner[1:0]);
    return {outer[2] ^ inner[2], turns};
  endfunction

  function automatic logic signed [23:0] add_or_sub(input logic signed [23:0] base,
                                                    input logic signed [23:0] value,
                                                    input logic subtract);
    return subtract ? base - value : base + value;
  endfunction

  // TOP OF STACK
  mode_t             mode;
  logic [3:0]        level;                  // 0 when no instance is open
  logic [9:0]        top_ptr;                // next record of the open body
  logic [1:0]        top_slot;               // place of top_ptr - 1 in its group
  logic [9:0]        top_end;                // its last record
  logic [2:0]        top_orient;
  logic signed [23:0] top_x;
  logic signed [23:0] top_y;
  logic              top_inside;             // placed box inside the frame in x
  logic              top_element;            // the open instance is an array element
  logic              top_child_bad;          // the open child lies past the root: no cell

  // SAVED LEVELS
  // Indexed by level; level 8 is never saved and entry 0 stays unused.
  logic [9:0]        saved_prev [8];         // record before the one to resume at
  logic [9:0]        saved_end [8];
  logic [2:0]        saved_orient [8];
  logic signed [23:0] saved_x [8];
  logic signed [23:0] saved_y [8];
  logic [7:0]        saved_inside;
  logic [7:0]        body_more;              // records left after the child
  logic [7:0]        array_more;             // array elements left after the child
  logic [11:0]       array_col [8];
  logic [11:0]       array_row [8];
  logic [11:0]       array_cols [8];         // columns minus 1
  logic [11:0]       array_rows [8];         // rows minus 1
  logic [15:0]       array_pitch_x [8];
  logic [15:0]       array_pitch_y [8];
  logic [9:0]        array_child [8];

  // RECORD WINDOW
  logic              cur_tagged;
  logic              cur_valid;
  logic [7:0]        cur_group;              // group of top_ptr - 1
  logic [255:0]      cur_data;
  logic              next_tagged;
  logic              next_valid;
  logic [7:0]        next_group;
  logic [255:0]      next_data;

  // FRAME
  logic signed [23:0] frame_left;
  logic signed [23:0] frame_right;

  // CULL BOX
  // Only array elements are culled, and only in x. The element's box under a
  // straddling parent is tested in the cycle after its header, while its first
  // records already run; a box outside the frame aborts the element. An
  // element of one record has ended by then, and its result must not mark the
  // instance that is on top instead as inside.
  logic              cull_pending;
  logic              cull_open;              // its instance was still open after the header
  logic [3:0]        cull_level;
  logic signed [23:0] box_xa;                // placed x of the header's first corner
  logic signed [23:0] box_xb;                // and of its second

  // EMIT PIPELINE
  logic              form_valid;
  logic              form_end;
  logic              form_last;
  logic [8:0]        form_ax;                // record corners in the order of the placed axes
  logic [8:0]        form_bx;
  logic [8:0]        form_ay;
  logic [8:0]        form_by;
  logic              form_negate_x;
  logic              form_negate_y;
  logic              form_nonempty;
  logic signed [23:0] form_x;
  logic signed [23:0] form_y;
  logic              map_valid;
  logic              map_end;
  logic              map_last;
  logic signed [23:0] map_left;
  logic signed [23:0] map_right;
  logic signed [23:0] map_ax;
  logic signed [23:0] map_bx;
  logic signed [23:0] map_ay;
  logic signed [23:0] map_by;
  logic              can_emit;

  // REQUESTS IN FLIGHT
  logic [2:0]        flight_count;
  logic [7:0]        flight_group [INFLIGHT];

  // RECORD SELECTION
  logic [63:0]       window [8];
  logic [2:0]        head_slot;
  logic [63:0]       head_rec;
  logic [63:0]       rec0;
  logic [63:0]       rec1;
  logic              rec0_ready;
  logic              rec1_ready;

  logic              cur_arriving;
  logic              next_arriving;

  assign cur_arriving = cur_tagged && !cur_valid && rsp_valid && rsp_group == cur_group;
  assign next_arriving = next_tagged && !next_valid && rsp_valid && rsp_group == next_group;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      window[slot] = cur_data[64*slot +: 64];
      window[slot + 4] = next_data[64*slot +: 64];
    end
  end

  assign head_slot = {1'b0, top_slot};
  assign head_rec = window[head_slot];
  assign rec0 = window[head_slot + 3'd1];
  assign rec1 = window[head_slot + 3'd2];
  assign rec0_ready = head_slot == 3'd3 ? next_valid : cur_valid;
  assign rec1_ready = head_slot[1] ? next_valid : cur_valid;

  // FIELDS
  logic [1:0]        rec0_type;
  logic [1:0]        rec1_type;
  logic              rect_nonempty;
  logic [2:0]        ref_orient;
  logic [9:0]        ref_child;
  logic signed [23:0] ref_dx;
  logic signed [23:0] ref_dy;
  logic              ref_array;
  logic              ref_child_bad;
  logic [9:0]        head_length;
  logic              head_is_header;
  logic [9:0]        head_end;
  logic [9:0]        body_end;
  logic              last0;
  logic              last1;
  logic [7:0]        leaf_slot;              // window records whose child is a known leaf
  logic              leaf_hit;
  logic [35:0]       leaf_rect;
  logic              leaf_ahead;             // the same for the record after

  assign rec0_type = rec0[63:62];
  assign rec1_type = rec1[63:62];
  assign rect_nonempty = (rec0[35:27] < rec0[17:9]) && (rec0[26:18] < rec0[8:0]);
  assign ref_orient = rec0[61:59];
  assign ref_child = rec0[58:49];
  assign ref_dx = rec0[48:25];
  assign ref_dy = rec0[24:1];
  assign ref_array = rec0[0];
  assign ref_child_bad = ref_child > root_addr;
  assign head_length = head_rec[61:52];
  assign head_is_header = head_rec[63:62] == REC_HEADER;
  assign head_end = top_ptr - 10'd1 + head_length;
  assign body_end = (mode == HEAD) ? head_end : top_end;
  assign last0 = (mode == HEAD) ? (head_length == 10'd1) : (top_ptr == top_end);
  assign last1 = (mode == HEAD) ? (head_length == 10'd2) : (top_ptr + 10'd1 == top_end);

  assign leaf_hit = leaf_slot[head_slot + 3'd1];
  assign leaf_ahead = leaf_slot[head_slot + 3'd2];

  // CHILD PLACEMENT
  logic [2:0]        child_orient;
  logic signed [23:0] child_x;
  logic signed [23:0] child_y;

  assign child_orient = compose(top_orient, ref_orient);
  assign child_x = add_or_sub(top_x, top_orient[0] ? ref_dy : ref_dx, negate_x(top_orient));
  assign child_y = add_or_sub(top_y, top_orient[0] ? ref_dx : ref_dy, negate_y(top_orient));

  // CULL TEST
  logic              cull_outside;
  logic              cull_inside;
  logic              dropping;               // a child whose CHILD is no header is left next cycle
  logic              cull_kill;              // stall now, pop the culled level next cycle
  logic              abort;
  logic              inside_now;             // the open instance lies inside the frame

  assign cull_outside = (box_xa <= frame_left && box_xb <= frame_left)
                        || (box_xa >= frame_right && box_xb >= frame_right);
  assign cull_inside = box_xa >= frame_left && box_xb >= frame_left
                       && box_xa <= frame_right && box_xb <= frame_right;
  assign cull_kill = cull_pending && cull_open && cull_outside;
  assign inside_now = top_inside || (cull_pending && cull_open && cull_inside);

  // ACTIONS
  logic              stall;
  logic              do_emit_rect;
  logic              do_emit_end;
  logic              do_leaf;
  logic              do_take;
  logic              do_push;
  logic              do_advance1;
  logic              do_advance2;
  logic              do_pop;
  logic              do_cull;
  logic              cancel_array;
  logic              flag_format;
  logic              flag_depth;

  // RECORD ACTION
  // What the record at top_ptr asks for, used in BODY and in HEAD when the
  // child needs no cull test.
  logic              rec_stall;
  logic              rec_emit;
  logic              rec_advance1;
  logic              rec_advance2;
  logic              rec_push;
  logic              rec_leaf;
  logic              rec_format;
  logic              rec_depth;

  always_comb begin
    rec_stall = 1'b0;
    rec_emit = 1'b0;
    rec_leaf = 1'b0;
    rec_advance1 = 1'b0;
    rec_advance2 = 1'b0;
    rec_push = 1'b0;
    rec_format = 1'b0;
    rec_depth = 1'b0;
    if (!rec0_ready) begin
      rec_stall = 1'b1;
    end else if (rec0_type == REC_RECT) begin
      rec_stall = rect_nonempty && !can_emit;
      rec_emit = rect_nonempty;
      rec_advance1 = 1'b1;
    end else if (rec0_type != REC_REF) begin
      rec_format = 1'b1;
      rec_advance1 = 1'b1;
    end else if (ref_array && last0) begin
      rec_format = 1'b1;
      rec_advance1 = 1'b1;
    end else if (ref_array && !rec1_ready) begin
      rec_stall = 1'b1;
    end else if (ref_array && rec1_type != REC_ARRAY) begin
      rec_format = 1'b1;
      rec_advance1 = 1'b1;
    end else if (level == 4'(STACK_LEVELS)) begin
      rec_depth = 1'b1;
      rec_advance1 = !ref_array;
      rec_advance2 = ref_array;
    end else if (!ref_array && !ref_child_bad && leaf_hit) begin
      rec_stall = !can_emit;
      rec_leaf = 1'b1;
      rec_advance1 = 1'b1;
    end else begin
      rec_push = 1'b1;
    end
  end

  always_comb begin
    stall = 1'b0;
    do_emit_rect = 1'b0;
    do_emit_end = 1'b0;
    do_leaf = 1'b0;
    do_take = 1'b0;
    do_push = 1'b0;
    do_advance1 = 1'b0;
    do_advance2 = 1'b0;
    do_pop = 1'b0;
    do_cull = 1'b0;
    cancel_array = 1'b0;
    flag_format = 1'b0;
    flag_depth = 1'b0;
    if (abort) begin
      do_pop = 1'b1;
    end else if (cull_kill) begin
      stall = 1'b1;
    end else if (mode == IDLE) begin
      stall = inst_valid && inst_end && !can_emit;
      do_emit_end = inst_valid && inst_end;
      do_take = inst_valid && !inst_end;
    end else if (mode == HEAD && !cur_valid) begin
      stall = 1'b1;
    end else if (mode == HEAD && dropping) begin
      do_pop = 1'b1;
    end else if (mode == HEAD && (top_child_bad || !head_is_header)) begin
      flag_format = 1'b1;
      cancel_array = 1'b1;
    end else if (mode == HEAD && head_length == 10'd0) begin
      do_pop = 1'b1;
    end else begin
      stall = rec_stall;
      do_cull = mode == HEAD && top_element && !inside_now && !rec_stall;
      do_emit_rect = rec_emit;
      do_leaf = rec_leaf;
      do_push = rec_push;
      flag_format = rec_format;
      flag_depth = rec_depth;
      do_pop = (rec_advance1 && last0) || (rec_advance2 && last1);
      do_advance1 = rec_advance1 && !last0;
      do_advance2 = rec_advance2 && !last1;
    end
  end

  // POP TARGET
  // The deepest saved level with work left; an array there opens its next
  // element. An abort pops from the culled level, whose target was taken in
  // the cycle before, while the walk stood still.
  logic              pop_found;
  logic [2:0]        pop_level;
  logic              pop_element;
  logic              open_found;
  logic [2:0]        open_level;
  logic              culled_found;
  logic [2:0]        culled_level;
  logic              abort_found;
  logic [2:0]        abort_pop_level;

  always_comb begin
    open_found = 1'b0;
    open_level = 3'd1;
    culled_found = 1'b0;
    culled_level = 3'd1;
    for (int k = 1; k <= SAVED; k++) begin
      if (4'(k) < level && (body_more[k] || array_more[k])) begin
        open_found = 1'b1;
        open_level = 3'(k);
      end
      if (4'(k) < cull_level && (body_more[k] || array_more[k])) begin
        culled_found = 1'b1;
        culled_level = 3'(k);
      end
    end
  end

  assign pop_found = abort ? abort_found : open_found;
  assign pop_level = abort ? abort_pop_level : open_level;
  assign pop_element = array_more[pop_level];

  // NEXT ELEMENT
  // Rows are walked in alternate directions, so that every step is one pitch.
  logic [2:0]        step_orient;
  logic [11:0]       step_col;
  logic [11:0]       step_row;
  logic              step_along_row;
  logic              step_back;
  logic signed [23:0] step_pitch;
  logic              step_last;
  logic signed [23:0] step_x;
  logic signed [23:0] step_y;
  logic              step_on_y;
  logic              step_negate;
  logic              element_on_top;
  logic [2:0]        element_orient;
  logic [2:0]        element_level;

  // The element that just ended is the level above the array: the top, or a
  // saved level when the element had opened a child of its own.
  assign element_level = pop_level + 3'd1;
  assign element_on_top = {1'b0, pop_level} + 4'd1 == level || pop_level == 3'(SAVED);
  assign element_orient = element_on_top ? top_orient : saved_orient[element_level];

  always_comb begin
    step_orient = saved_orient[pop_level];
    step_col = array_col[pop_level];
    step_row = array_row[pop_level];
    step_back = step_row[0];
    step_along_row = step_back ? (step_col != 12'd0) : (step_col != array_cols[pop_level]);
    if (step_along_row) begin
      step_col = step_back ? step_col - 12'd1 : step_col + 12'd1;
      step_pitch = 24'(array_pitch_x[pop_level]);
      step_on_y = step_orient[0];
      step_negate = (step_orient[0] ? negate_y(step_orient) : negate_x(step_orient)) ^ step_back;
    end else begin
      step_row = step_row + 12'd1;
      step_pitch = 24'(array_pitch_y[pop_level]);
      step_on_y = !step_orient[0];
      step_negate = step_orient[0] ? negate_x(step_orient) : negate_y(step_orient);
    end
    step_x = element_on_top ? top_x : saved_x[element_level];
    step_y = element_on_top ? top_y : saved_y[element_level];
    if (step_on_y) begin
      step_y = add_or_sub(step_y, step_pitch, step_negate);
    end else begin
      step_x = add_or_sub(step_x, step_pitch, step_negate);
    end
    step_last = step_row == array_rows[pop_level]
                && (step_row[0] ? step_col == 12'd0 : step_col == array_cols[pop_level]);
  end

  // EMIT CREDIT
  assign can_emit = ({1'b0, fifo_count} + 6'(map_valid) + 6'(form_valid)) < 6'(FIFO_DEPTH);

  // INSTANCE TAKEN
  // A root instance opens as soon as the previous one has ended.
  logic              take_now;

  assign take_now = do_take || (do_pop && !pop_found && inst_valid && !inst_end);

  // WINDOW TARGET
  // The group holding the record before the next one; the window is that group
  // and the following one, so the header, the record and its ARRAY are all in
  // it. Tags are compared for each possible target before the walk has chosen.
  localparam int TARGETS = 4;               // take, push, next element, resume

  logic [7:0]        candidate [TARGETS];
  logic [7:0]        candidate_next [TARGETS + 1];
  logic [TARGETS-1:0] pick;
  logic              advance;
  logic [7:0]        advance_group;
  logic              target_change;
  logic [7:0]        target_group;
  logic [7:0]        target_next;
  logic [TARGETS-1:0] candidate_is_cur;
  logic [TARGETS-1:0] candidate_is_next;
  logic [TARGETS-1:0] candidate_follows;
  logic              advance_is_cur;
  logic              advance_is_next;
  logic              advance_follows;

  assign candidate[0] = inst_child[9:2];
  assign candidate[1] = ref_child[9:2];
  assign candidate[2] = array_child[pop_level][9:2];
  assign candidate[3] = saved_prev[pop_level][9:2];
  assign advance_group = do_advance2 ? 8'((top_ptr + 10'd1) >> 2) : top_ptr[9:2];

  always_comb begin
    for (int cand = 0; cand < TARGETS; cand++) begin
      candidate_next[cand] = candidate[cand] + 8'd1;
      candidate_is_cur[cand] = cur_tagged && candidate[cand] == cur_group;
      candidate_is_next[cand] = next_tagged && candidate[cand] == next_group;
      candidate_follows[cand] = next_tagged && candidate_next[cand] == next_group;
    end
    candidate_next[TARGETS] = advance_group + 8'd1;
  end

  assign advance_is_cur = cur_tagged && advance_group == cur_group;
  assign advance_is_next = next_tagged && advance_group == next_group;
  assign advance_follows = next_tagged && candidate_next[TARGETS] == next_group;

  assign pick[0] = !stall && take_now;
  assign pick[1] = !stall && do_push;
  assign pick[2] = !stall && do_pop && pop_found && pop_element;
  assign pick[3] = !stall && do_pop && pop_found && !pop_element;
  assign advance = !stall && (do_advance1 || do_advance2);
  assign target_change = (|pick) || advance;

  always_comb begin
    target_group = advance ? advance_group : cur_group;
    for (int cand = 0; cand < TARGETS; cand++) begin
      if (pick[cand]) begin
        target_group = candidate[cand];
      end
    end
  end

  assign target_next = target_group + 8'd1;

  // CACHE
  logic              keep_cur;
  logic              shift_next;
  logic              keep_next;
  logic              cur_hit;
  logic              next_hit;
  logic [255:0]      cur_lookup_data;
  logic [255:0]      next_lookup_data;
  logic [7:0]        probe_group [PROBES];
  logic [PROBES-1:0] probe_hit;

  assign keep_cur = !target_change || (|(pick & candidate_is_cur)) || (advance && advance_is_cur);
  assign shift_next = !keep_cur && ((|(pick & candidate_is_next)) || (advance && advance_is_next));
  assign keep_next = !target_change || (|(pick & candidate_follows)) || (advance && advance_follows);

  // HELD GROUPS
  // The window's groups, and for each saved level with work left the group
  // it resumes in and its array's child, are kept in the cache.
  logic [7:0]        held_group [HELD];
  logic [HELD-1:0]   held_valid;

  always_comb begin
    held_group[0] = cur_group;
    held_valid[0] = cur_tagged;
    held_group[1] = next_group;
    held_valid[1] = next_tagged;
    for (int k = 1; k <= SAVED; k++) begin
      held_group[2*k] = saved_prev[k][9:2];
      held_valid[2*k] = 4'(k) < level && body_more[k];
      held_group[2*k + 1] = array_child[k][9:2];
      held_valid[2*k + 1] = 4'(k) < level && array_more[k];
    end
  end

  ras_expander_cache #(
    .WAYS            (WAYS),
    .CUR_CANDIDATES  (TARGETS),
    .NEXT_CANDIDATES (TARGETS + 1),
    .PROBES          (PROBES),
    .HELD            (HELD)
  ) u_cache (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (stripe_start),
    .scan_en        (scan_en),
    .cur_candidate  (candidate),
    .cur_pick       (pick),
    .cur_hit        (cur_hit),
    .cur_data       (cur_lookup_data),
    .next_candidate (candidate_next),
    .next_pick      ({advance, pick}),
    .next_hit       (next_hit),
    .next_data      (next_lookup_data),
    .probe_group    (probe_group),
    .probe_hit      (probe_hit),
    .held_group     (held_group),
    .held_valid     (held_valid),
    .fill_valid     (rsp_valid),
    .fill_group     (rsp_group),
    .fill_data      (rsp_data)
  );

  // LEAF TABLE
  // A cell whose body is one RECT is learned when it is first opened, and
  // from then on its REFs place that rectangle in their own cycle.
  logic              learn_valid;

  assign learn_valid = !stall && mode == HEAD && cur_valid && !dropping && !top_child_bad
                       && head_is_header && head_length == 10'd1 && rec0_ready && rec0_type == REC_RECT;

  logic [9:0]        slot_child [8];

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_child[slot] = window[slot][58:49];
    end
  end

  ras_expander_leaf u_leaf (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (stripe_start),
    .slot_child   (slot_child),
    .slot_hit     (leaf_slot),
    .lookup_child (ref_child),
    .lookup_rect  (leaf_rect),
    .learn_valid  (learn_valid),
    .learn_child  (top_ptr - 10'd1),
    .learn_rect   (rec0[35:0])
  );

  // IN FLIGHT
  logic              cur_in_flight;
  logic              next_in_flight;
  logic [PROBES-1:0] probe_in_flight;

  always_comb begin
    cur_in_flight = 1'b0;
    next_in_flight = 1'b0;
    probe_in_flight = '0;
    for (int slot = 0; slot < INFLIGHT; slot++) begin
      if (3'(slot) < flight_count && flight_group[slot] == cur_group) begin
        cur_in_flight = 1'b1;
      end
      if (3'(slot) < flight_count && flight_group[slot] == next_group) begin
        next_in_flight = 1'b1;
      end
      for (int probe = 0; probe < PROBES; probe++) begin
        if (3'(slot) < flight_count && flight_group[slot] == probe_group[probe]) begin
          probe_in_flight[probe] = 1'b1;
        end
      end
    end
  end

  // PREFETCH
  // Groups the walk will want soon. The child of the record in hand is asked
  // for at once; the group to resume at near the end of a body, the child of
  // the next record, and the groups of the next root instances one cycle
  // later, through a register.
  logic [PROBES-1:0] probe_want;
  logic [PROBES-1:0] probe_new;
  logic              immediate_valid;
  logic [7:0]        immediate_group;
  logic              probe_valid;
  logic [7:0]        probe_pick;
  logic              prefetch_valid;
  logic [7:0]        prefetch_group;
  logic              next_wanted;

  // The following group is read only while the open body reaches it.
  assign next_wanted = mode == HEAD || (mode != IDLE && top_end[9:2] != cur_group);

  always_comb begin
    probe_group[0] = rec0[58:51];
    probe_want[0] = mode != IDLE && rec0_ready && rec0_type == REC_REF && ref_child <= root_addr && !leaf_hit;
    probe_group[1] = pop_element ? array_child[pop_level][9:2] : saved_prev[pop_level][9:2];
    probe_want[1] = mode == BODY && (top_ptr == top_end || top_ptr + 10'd1 == top_end) && pop_found;
    probe_group[2] = rec1[58:51];
    probe_want[2] = mode != IDLE && rec1_ready && rec1_type == REC_REF && rec1[58:49] <= root_addr && !leaf_ahead;
    probe_group[3] = inst_child[9:2];
    probe_want[3] = inst_valid && !inst_end;
    probe_group[4] = coming_child[9:2];
    probe_want[4] = coming_valid;
    probe_group[5] = coming_child[9:2] + 8'd1;
    probe_want[5] = coming_valid && coming_body_end[9:2] != coming_child[9:2];
  end

  // A following group that the open body doesn't reach is tagged but never
  // read, yet a pop often resumes in it, so it can still be prefetched.
  always_comb begin
    for (int probe = 0; probe < PROBES; probe++) begin
      probe_new[probe] = probe_want[probe] && !probe_hit[probe] && !probe_in_flight[probe]
                         && !(cur_tagged && probe_group[probe] == cur_group)
                         && !(next_tagged && (next_valid || next_wanted) && probe_group[probe] == next_group);
    end
    immediate_valid = probe_new[0];
    immediate_group = probe_group[0];
    probe_valid = 1'b0;
    probe_pick = probe_group[PROBES-1];
    for (int probe = PROBES - 1; probe >= 1; probe--) begin
      if (probe_new[probe]) begin
        probe_valid = 1'b1;
        probe_pick = probe_group[probe];
      end
    end
  end

  // REQUESTS
  always_comb begin
    req_valid = 1'b0;
    req_group = prefetch_group;
    if (flight_count != 3'(INFLIGHT)) begin
      if (cur_tagged && !cur_valid && !cur_in_flight) begin
        req_valid = 1'b1;
        req_group = cur_group;
      end else if (next_tagged && !next_valid && !next_in_flight && next_wanted) begin
        req_valid = 1'b1;
        req_group = next_group;
      end else if (immediate_valid) begin
        req_valid = 1'b1;
        req_group = immediate_group;
      end else if (prefetch_valid) begin
        req_valid = 1'b1;
      end
    end
  end

  // Responses return in request order, the oldest in slot 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_count <= '0;
      prefetch_valid <= 1'b0;
      prefetch_group <= '0;
      for (int slot = 0; slot < INFLIGHT; slot++) begin
        flight_group[slot] <= '0;
      end
    end else begin
      flight_count <= flight_count + 3'(req_valid && req_grant) - 3'(rsp_valid);
      for (int slot = 0; slot < INFLIGHT; slot++) begin
        if (rsp_valid && slot < INFLIGHT - 1) begin
          flight_group[slot] <= flight_group[slot + 1];
        end
        if (req_valid && req_grant && 3'(slot) == flight_count - 3'(rsp_valid)) begin
          flight_group[slot] <= req_group;
        end
      end
      if (stripe_start || (req_valid && req_grant && req_group == prefetch_group)) begin
        prefetch_valid <= 1'b0;
      end else if (probe_valid && !(req_valid && req_grant && req_group == probe_pick)) begin
        prefetch_valid <= 1'b1;
        prefetch_group <= probe_pick;
      end
    end
  end

  // WINDOW REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_tagged <= 1'b0;
      cur_valid <= 1'b0;
      cur_group <= '0;
      cur_data <= '0;
      next_tagged <= 1'b0;
      next_valid <= 1'b0;
      next_group <= '0;
      next_data <= '0;
    end else if (stripe_start) begin
      cur_tagged <= 1'b0;
      cur_valid <= 1'b0;
      next_tagged <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (keep_cur) begin
        if (cur_arriving) begin
          cur_valid <= 1'b1;
          cur_data <= rsp_data;
        end
      end else if (shift_next) begin
        cur_group <= next_group;
        cur_valid <= next_valid || next_arriving;
        cur_data <= next_valid ? next_data : rsp_data;
      end else begin
        cur_tagged <= 1'b1;
        cur_group <= target_group;
        cur_valid <= cur_hit;
        cur_data <= cur_lookup_data;
      end
      if (keep_next) begin
        if (next_arriving) begin
          next_valid <= 1'b1;
          next_data <= rsp_data;
        end
      end else begin
        next_tagged <= 1'b1;
        next_group <= target_next;
        next_valid <= next_hit;
        next_data <= next_lookup_data;
      end
    end
  end

  // WALK STATE
  assign inst_pop = !stall && (take_now || do_emit_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= IDLE;
      level <= '0;
      top_ptr <= '0;
      top_slot <= '0;
      top_end <= '0;
      top_orient <= '0;
      top_x <= '0;
      top_y <= '0;
      top_inside <= 1'b0;
      top_child_bad <= 1'b0;
      top_element <= 1'b0;
      frame_left <= '0;
      frame_right <= 24'(FRAME_QP);
      cull_pending <= 1'b0;
      cull_open <= 1'b0;
      cull_level <= '0;
      abort <= 1'b0;
      abort_found <= 1'b0;
      abort_pop_level <= 3'd1;
      dropping <= 1'b0;
      box_xa <= '0;
      box_xb <= '0;
    end else if (stripe_start) begin
      mode <= IDLE;
      level <= '0;
      cull_pending <= 1'b0;
      cull_open <= 1'b0;
      abort <= 1'b0;
      dropping <= 1'b0;
      frame_left <= '0;
      frame_right <= 24'(FRAME_QP);
    end else begin
      // A cull resolves in the cycle after its header, stalled or not.
      cull_pending <= do_cull;
      cull_open <= do_cull && !do_pop;
      if (do_cull) begin
        cull_level <= level;
      end
      abort <= cull_kill;
      if (cull_kill) begin
        abort_found <= culled_found;
        abort_pop_level <= culled_level;
      end
      dropping <= cancel_array;
      if (!stall || abort) begin
        if (take_now) begin
          mode <= BODY;
          level <= 4'd1;
          top_ptr <= inst_child + 10'd1;
          top_slot <= inst_child[1:0];
          top_end <= inst_body_end;
          top_orient <= inst_orient;
          top_x <= inst_x;
          top_y <= inst_y;
          top_inside <= inst_inside;
        end else if (do_push) begin
          mode <= HEAD;
          level <= level + 4'd1;
          top_ptr <= ref_child + 10'd1;
          top_slot <= ref_child[1:0];
          top_child_bad <= ref_child_bad;
          top_element <= ref_array;
          top_orient <= child_orient;
          top_x <= child_x;
          top_y <= child_y;
          top_inside <= inside_now;
        end else if (do_pop && pop_found && pop_element) begin
          mode <= HEAD;
          level <= {1'b0, pop_level} + 4'd1;
          top_ptr <= array_child[pop_level] + 10'd1;
          top_slot <= array_child[pop_level][1:0];
          top_child_bad <= 1'b0;
          top_element <= 1'b1;
          top_orient <= element_orient;
          top_x <= step_x;
          top_y <= step_y;
          top_inside <= saved_inside[pop_level];
        end else if (do_pop && pop_found) begin
          mode <= BODY;
          level <= {1'b0, pop_level};
          top_ptr <= saved_prev[pop_level] + 10'd1;
          top_slot <= saved_prev[pop_level][1:0];
          top_end <= saved_end[pop_level];
          top_orient <= saved_orient[pop_level];
          top_x <= saved_x[pop_level];
          top_y <= saved_y[pop_level];
          top_inside <= saved_inside[pop_level];
        end else if (do_pop) begin
          mode <= IDLE;
          level <= '0;
        end else begin
          if (mode == HEAD && !cancel_array) begin
            mode <= BODY;
            top_end <= body_end;
          end
          if (do_advance1 || do_advance2) begin
            top_ptr <= top_ptr + (do_advance2 ? 10'd2 : 10'd1);
            top_slot <= top_ptr[1:0] + (do_advance2 ? 2'd1 : 2'd0);
          end
          top_inside <= inside_now;
        end
      if (do_emit_end) begin
        frame_left <= frame_left + 24'(FRAME_QP);
        frame_right <= frame_right + 24'(FRAME_QP);
      end
      end
      // Placed x of the element's two box corners, from the header.
      if (do_cull) begin
        box_xa <= add_or_sub(top_x, 24'(top_orient[0] ? head_rec[26:18] : head_rec[35:27]), negate_x(top_orient));
        box_xb <= add_or_sub(top_x, 24'(top_orient[0] ? head_rec[8:0] : head_rec[17:9]), negate_x(top_orient));
      end
    end
  end

  // SAVED LEVEL WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saved_inside <= '0;
      body_more <= '0;
      array_more <= '0;
      for (int k = 0; k <= SAVED; k++) begin
        saved_prev[k] <= '0;
        saved_end[k] <= '0;
        saved_orient[k] <= '0;
        saved_x[k] <= '0;
        saved_y[k] <= '0;
        array_col[k] <= '0;
        array_row[k] <= '0;
        array_cols[k] <= '0;
        array_rows[k] <= '0;
        array_pitch_x[k] <= '0;
        array_pitch_y[k] <= '0;
        array_child[k] <= '0;
      end
    end else if (stripe_start) begin
      body_more <= '0;
      array_more <= '0;
    end else if (!stall || abort) begin
      for (int k = 1; k <= SAVED; k++) begin
        if (do_push && level == 4'(k)) begin
          saved_prev[k] <= ref_array ? top_ptr + 10'd1 : top_ptr;
          saved_end[k] <= body_end;
          saved_orient[k] <= top_orient;
          saved_x[k] <= top_x;
          saved_y[k] <= top_y;
          saved_inside[k] <= inside_now;
          body_more[k] <= ref_array ? !last1 : !last0;
          array_more[k] <= ref_array && (rec1[61:50] != 12'd0 || rec1[49:38] != 12'd0);
          array_col[k] <= '0;
          array_row[k] <= '0;
          array_cols[k] <= rec1[61:50];
          array_rows[k] <= rec1[49:38];
          array_pitch_x[k] <= rec1[37:22];
          array_pitch_y[k] <= rec1[21:6];
          array_child[k] <= ref_child;
        end
        if (do_pop && pop_found && pop_level == 3'(k)) begin
          if (pop_element) begin
            array_col[k] <= step_col;
            array_row[k] <= step_row;
            array_more[k] <= !step_last;
          end else begin
            body_more[k] <= 1'b0;
            array_more[k] <= 1'b0;
          end
        end
        if (cancel_array && level == 4'(k + 1)) begin
          array_more[k] <= 1'b0;
        end
        if (cull_pending && cull_inside && cull_level == 4'(k) && level == 4'(k + 1)) begin
          saved_inside[k] <= 1'b1;
        end
      end
    end
  end

  // EMIT PIPELINE
  // The record and the placement it goes under are registered first, from
  // the body or from the leaf table, and the corners are placed in the stage
  // after. Each stage ends with the frame edges of its own entry.
  logic              leaf_taken;
  logic [35:0]       emit_rect;
  logic [2:0]        emit_orient;

  assign leaf_taken = !stall && do_leaf;
  assign emit_rect = do_leaf ? leaf_rect : rec0[35:0];
  assign emit_orient = do_leaf ? child_orient : top_orient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      form_valid <= 1'b0;
      form_end <= 1'b0;
      form_last <= 1'b0;
      form_ax <= '0;
      form_bx <= '0;
      form_ay <= '0;
      form_by <= '0;
      form_negate_x <= 1'b0;
      form_negate_y <= 1'b0;
      form_nonempty <= 1'b0;
      form_x <= '0;
      form_y <= '0;
    end else begin
      form_valid <= !stall && (do_emit_rect || do_leaf || do_emit_end);
      form_end <= do_emit_end;
      form_last <= do_emit_end && inst_last;
      if (!stall && (do_emit_rect || do_leaf)) begin
        form_ax <= emit_orient[0] ? emit_rect[26:18] : emit_rect[35:27];
        form_bx <= emit_orient[0] ? emit_rect[8:0] : emit_rect[17:9];
        form_ay <= emit_orient[0] ? emit_rect[35:27] : emit_rect[26:18];
        form_by <= emit_orient[0] ? emit_rect[17:9] : emit_rect[8:0];
        form_negate_x <= negate_x(emit_orient);
        form_negate_y <= negate_y(emit_orient);
        form_nonempty <= (emit_rect[35:27] < emit_rect[17:9]) && (emit_rect[26:18] < emit_rect[8:0]);
        form_x <= do_leaf ? child_x : top_x;
        form_y <= do_leaf ? child_y : top_y;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
      map_end <= 1'b0;
      map_last <= 1'b0;
      map_ax <= '0;
      map_bx <= '0;
      map_ay <= '0;
      map_by <= '0;
      map_left <= '0;
      map_right <= 24'(FRAME_QP);
    end else begin
      map_valid <= form_valid && (form_end || form_nonempty);
      map_end <= form_end;
      map_last <= form_last;
      if (form_valid && !form_end) begin
        map_ax <= add_or_sub(form_x, 24'(form_ax), form_negate_x);
        map_bx <= add_or_sub(form_x, 24'(form_bx), form_negate_x);
        map_ay <= add_or_sub(form_y, 24'(form_ay), form_negate_y);
        map_by <= add_or_sub(form_y, 24'(form_by), form_negate_y);
      end
      if (stripe_start) begin
        map_left <= '0;
        map_right <= 24'(FRAME_QP);
      end else if (map_valid && map_end) begin
        map_left <= map_left + 24'(FRAME_QP);
        map_right <= map_right + 24'(FRAME_QP);
      end
    end
  end

  // A rectangle wholly outside the frame is not written to the FIFO. The
  // clipper would drop it too, but at one entry a cycle, so a run of them
  // leaves the broadcast idle.
  logic              map_outside;

  assign map_outside = (map_ax <= map_left && map_bx <= map_left)
                       || (map_ax >= map_right && map_bx >= map_right)
                       || (map_ay <= 24'sd0 && map_by <= 24'sd0)
                       || (map_ay >= FRAME_BOTTOM && map_by >= FRAME_BOTTOM);

  assign emit_valid = map_valid && (map_end || !map_outside);
  assign emit_end = map_end;
  assign emit_last = map_last;
  assign emit_x0 = (map_ax < map_bx) ? map_ax : map_bx;
  assign emit_x1 = (map_ax < map_bx) ? map_bx : map_ax;
  assign emit_y0 = (map_ay < map_by) ? map_ay : map_by;
  assign emit_y1 = (map_ay < map_by) ? map_by : map_ay;

  // EVENTS
  // Held one cycle, so that a cull abort can take back what its instance raised.
  logic              pending_depth;
  logic              pending_format;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_depth <= 1'b0;
      pending_format <= 1'b0;
      event_depth <= 1'b0;
      event_format <= 1'b0;
    end else begin
      pending_depth <= !stall && !abort && flag_depth;
      pending_format <= !stall && !abort && flag_format;
      event_depth <= pending_depth && !(cull_pending && cull_outside);
      event_format <= pending_format && !(cull_pending && cull_outside);
    end
  end

endmodule
