// Root walk: checks the root at stripe start, then hands out the root instances of each frame.
module ras_expander_root
  import ras_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stripe_start,
  input  logic [9:0]         root_addr,             // valid from the cycle after stripe_start
  input  logic [11:0]        frames,

  // LIBRARY
  output logic               req_valid,
  output logic [7:0]         req_group,
  input  logic               req_grant,
  input  logic               rsp_valid,
  input  logic [255:0]       rsp_data,

  // ROOT INSTANCES
  output logic               inst_valid,
  output logic               inst_end,
  output logic               inst_last,
  output logic [9:0]         inst_child,
  output logic [9:0]         inst_body_end,
  output logic [2:0]         inst_orient,
  output logic signed [23:0] inst_x,
  output logic signed [23:0] inst_y,
  output logic               inst_inside,
  input  logic               inst_ready,

  // EVENTS
  output logic               event_format,
  output logic               event_slow
);

  localparam int LIST = ACTIVE_ARRAYS;
  localparam int SLOTS = 4;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int ASKS = 4;

  // ORIENTATION OF A CORNER
  function automatic logic signed [9:0] corner_x(input logic [2:0] orient, input logic [8:0] x, input logic [8:0] y);
    logic signed [9:0] source;
    source = orient[0] ? $signed({1'b0, y}) : $signed({1'b0, x});
    case (orient[1:0])
      2'd0: return source;
      2'd1: return orient[2] ? source : -source;
      2'd2: return -source;
      default: return orient[2] ? -source : source;
    endcase
  endfunction

  typedef enum logic [1:0] {
    ASK_WINDOW,
    ASK_REF,
    ASK_ARRAY,
    ASK_HEADER
  } ask_t;

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_ROOT,
    FRONT_WALK,
    FRONT_LIST
  } front_t;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_PREPASS,
    PHASE_FRAME,
    PHASE_END,
    PHASE_DONE
  } phase_t;

  typedef enum logic [2:0] {
    STEP_START,
    STEP_SEARCH,
    STEP_LOAD,
    STEP_ELEMENTS,
    STEP_NEXT
  } step_t;

  // SHARED STATE
  phase_t             phase;
  step_t              step;
  front_t             front;
  logic [10:0]        root_end;
  logic [11:0]        frame_count;
  logic [11:0]        frame_index;
  logic signed [23:0] frame_left;
  logic signed [23:0] frame_right;
  logic               sorted;
  logic [10:0]        cursor;                       // first root placement not yet passed
  logic               flush;                        // the walk of this frame stops here

  // ACTIVE LIST
  // An entry keeps what the walk needs of its array: the REF and ARRAY records
  // are read again in each frame that one of its columns meets, the child's
  // header is not. An entry whose next column starts at or beyond the right
  // edge is passed over without a read.
  logic [LIST-1:0]    list_valid;
  logic [LIST-1:0]    list_dead;                    // finished in this frame, still matched
  logic [LIST-1:0]    list_visible;                 // next column starts before the right edge
  logic [10:0]        list_ptr [LIST];
  logic [9:0]         list_length [LIST];           // the child's LENGTH
  logic signed [9:0]  list_rel_x0 [LIST];
  logic signed [9:0]  list_rel_x1 [LIST];
  logic [11:0]        list_col [LIST];              // first column of the next frame
  logic signed [23:0] list_left [LIST];             // its left edge

  // FRONT: ROOT WINDOW, READS AND DESCRIPTOR SLOTS
  // Root placements are decoded in order into a queue of slots, from a window
  // of two root groups (walk and pre-pass) or from the active list, whose
  // records are read back to back. Each slot waits for its reads.
  logic [10:0]        walk_ptr;                     // next root record to decode
  logic               root_next;                    // read the root's header next
  logic [4:0]         list_issue;                   // next list entry to queue
  logic               epoch;                        // slots and reads of a stopped walk are dropped

  logic [1:0]         win_tagged;
  logic [1:0]         win_valid;
  logic [7:0]         win_group [2];
  logic [255:0]       win_data [2];

  logic [1:0]         slot_pending [SLOTS];
  logic [SLOTS-1:0]   slot_end;                     // past the root's body
  logic [SLOTS-1:0]   slot_bad;                     // CHILD is not a HEADER
  logic [SLOTS-1:0]   slot_listed;
  logic [3:0]         slot_entry [SLOTS];
  logic [10:0]        slot_ptr [SLOTS];
  logic [2:0]         slot_orient [SLOTS];
  logic [9:0]         slot_child [SLOTS];
  logic signed [23:0] slot_dx [SLOTS];
  logic signed [23:0] slot_dy [SLOTS];
  logic [SLOTS-1:0]   slot_array;
  logic [11:0]        slot_cols [SLOTS];            // columns minus 1
  logic [11:0]        slot_rows [SLOTS];            // rows minus 1
  logic [15:0]        slot_pitch_x [SLOTS];
  logic [15:0]        slot_pitch_y [SLOTS];
  logic [9:0]         slot_body_end [SLOTS];
  logic signed [9:0]  slot_rel_x0 [SLOTS];          // child box after orientation
  logic signed [9:0]  slot_rel_x1 [SLOTS];
  logic [SLOT_BITS-1:0] slot_head;
  logic [SLOT_BITS-1:0] slot_tail;
  logic [SLOT_BITS:0] slot_count;

  // READ REQUESTS, IN ISSUE ORDER, AND READS IN FLIGHT
  logic [7:0]         ask_group [ASKS];
  ask_t               ask_kind [ASKS];
  logic [SLOT_BITS-1:0] ask_slot [ASKS];
  logic [2:0]         ask_count;
  logic [7:0]         fly_group [ASKS];
  ask_t               fly_kind [ASKS];
  logic [SLOT_BITS-1:0] fly_slot [ASKS];
  logic [ASKS-1:0]    fly_epoch;
  logic [2:0]         fly_count;

  assign req_valid = ask_count != 3'd0;
  assign req_group = ask_group[0];

  // WALK DECODE
  logic [7:0]         walk_group;
  logic               win_aligned;
  logic               win_shift;
  logic [1:0]         walk_slot;
  logic [63:0]        walk_rec0;
  logic [63:0]        walk_rec1;
  logic               walk_rec1_ready;
  logic               slot_free;
  logic               ask_room1;
  logic               ask_room2;

  assign walk_group = walk_ptr[9:2];
  assign win_aligned = win_tagged[0] && win_group[0] == walk_group;
  assign win_shift = !win_aligned && win_tagged[1] && win_group[1] == walk_group;
  assign walk_slot = walk_ptr[1:0];
  assign walk_rec0 = win_data[0][64*walk_slot +: 64];
  assign walk_rec1 = (walk_slot == 2'd3) ? win_data[1][63:0] : win_data[0][64*2'(walk_slot + 2'd1) +: 64];
  assign walk_rec1_ready = (walk_slot == 2'd3) ? win_valid[1] : win_valid[0];
  assign slot_free = slot_count != (SLOT_BITS + 1)'(SLOTS);
  assign ask_room1 = ask_count < 3'(ASKS);
  assign ask_room2 = ask_count < 3'(ASKS - 1);

  // What the decoder does with the record at walk_ptr in this cycle.
  logic               decode_ready;
  logic               decode_end;
  logic               decode_skip;
  logic               decode_place;
  logic [10:0]        decode_step;
  logic               decode_array;

  always_comb begin
    decode_ready = 1'b0;
    decode_end = 1'b0;
    decode_skip = 1'b0;
    decode_place = 1'b0;
    decode_step = 11'd1;
    decode_array = 1'b0;
    if (front == FRONT_WALK && slot_free && ask_room1) begin
      if (walk_ptr > root_end) begin
        decode_ready = 1'b1;
        decode_end = 1'b1;
      end else if (win_aligned && win_valid[0]) begin
        decode_ready = 1'b1;
        if (walk_rec0[63:62] != REC_REF) begin
          decode_skip = 1'b1;
        end else if (walk_rec0[0] && walk_ptr == root_end) begin
          decode_skip = 1'b1;
        end else if (walk_rec0[0] && !walk_rec1_ready) begin
          decode_ready = 1'b0;
        end else if (walk_rec0[0] && walk_rec1[63:62] != REC_ARRAY) begin
          decode_skip = 1'b1;
        end else begin
          decode_array = walk_rec0[0];
          decode_step = walk_rec0[0] ? 11'd2 : 11'd1;
          decode_skip = walk_rec0[58:49] > root_addr;
          decode_place = walk_rec0[58:49] <= root_addr;
        end
      end
    end
  end

  // LIST ISSUE
  logic [3:0]         list_next;
  logic               list_more;
  logic               list_issue_now;
  logic               list_two_groups;

  always_comb begin
    list_next = '0;
    list_more = 1'b0;
    for (int entry = LIST - 1; entry >= 0; entry--) begin
      if (list_valid[entry] && !list_dead[entry] && list_visible[entry] && 5'(entry) >= list_issue) begin
        list_next = 4'(entry);
        list_more = 1'b1;
      end
    end
  end

  // The ARRAY record is in the next group when the REF ends its group.
  assign list_two_groups = list_ptr[list_next][1:0] == 2'd3;
  assign list_issue_now = front == FRONT_LIST && list_more && slot_free && ask_room2;

  // RESPONSES
  logic [SLOT_BITS-1:0] rsp_slot;
  logic [10:0]        rsp_ptr;
  logic [63:0]        rsp_ref;
  logic [63:0]        rsp_array;
  logic [63:0]        rsp_header;
  logic signed [9:0]  rsp_ax;
  logic signed [9:0]  rsp_bx;
  logic               rsp_live;

  assign rsp_slot = fly_slot[0];
  assign rsp_ptr = slot_ptr[rsp_slot];
  assign rsp_ref = rsp_data[64*rsp_ptr[1:0] +: 64];
  assign rsp_array = (fly_kind[0] == ASK_ARRAY) ? rsp_data[63:0] : rsp_data[64*2'(rsp_ptr[1:0] + 2'd1) +: 64];
  assign rsp_header = rsp_data[64*slot_child[rsp_slot][1:0] +: 64];
  assign rsp_ax = corner_x(slot_orient[rsp_slot], rsp_header[35:27], rsp_header[26:18]);
  assign rsp_bx = corner_x(slot_orient[rsp_slot], rsp_header[17:9], rsp_header[8:0]);
  assign rsp_live = fly_epoch[0] == epoch && !flush;

  // BACK SIGNALS FOR THE FRONT
  logic               take_slot;                    // the back is done with the head slot
  logic               start_walk;
  logic [10:0]        start_ptr;
  logic               start_list;

  // A window whose read is out keeps its tag through a flush.
  logic [1:0]         win_flying;

  always_comb begin
    win_flying = '0;
    for (int a = 0; a < ASKS; a++) begin
      for (int w = 0; w < 2; w++) begin
        if (3'(a) < fly_count && fly_kind[a] == ASK_WINDOW && fly_group[a] == win_group[w]) begin
          win_flying[w] = 1'b1;
        end
      end
    end
  end

  // ASK QUEUE CONTENTS THIS CYCLE
  logic [1:0]         ask_new;
  logic [7:0]         ask_new_group [2];
  ask_t               ask_new_kind [2];
  logic [SLOT_BITS-1:0] ask_new_slot [2];

  always_comb begin
    ask_new = '0;
    ask_new_group[0] = '0;
    ask_new_group[1] = '0;
    ask_new_kind[0] = ASK_WINDOW;
    ask_new_kind[1] = ASK_WINDOW;
    ask_new_slot[0] = slot_tail;
    ask_new_slot[1] = slot_tail;
    if (front == FRONT_LIST) begin
      if (list_issue_now) begin
        ask_new = list_two_groups ? 2'd2 : 2'd1;
        ask_new_group[0] = list_ptr[list_next][9:2];
        ask_new_kind[0] = ASK_REF;
        ask_new_group[1] = list_ptr[list_next][9:2] + 8'd1;
        ask_new_kind[1] = ASK_ARRAY;
      end
    end else if (front != FRONT_IDLE && !win_aligned && !win_shift && ask_room2) begin
      ask_new = 2'd2;
      ask_new_group[0] = walk_group;
      ask_new_group[1] = walk_group + 8'd1;
    end else if (front != FRONT_IDLE && win_shift && ask_room1) begin
      ask_new = 2'd1;
      ask_new_group[0] = walk_group + 8'd1;
    end else if (decode_place) begin
      ask_new = 2'd1;
      ask_new_group[0] = walk_rec0[58:51];
      ask_new_kind[0] = ASK_HEADER;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front <= FRONT_IDLE;
      root_next <= 1'b0;
      walk_ptr <= '0;
      list_issue <= '0;
      epoch <= 1'b0;
      root_end <= '0;
      win_tagged <= '0;
      win_valid <= '0;
      slot_end <= '0;
      slot_bad <= '0;
      slot_listed <= '0;
      slot_array <= '0;
      slot_head <= '0;
      slot_tail <= '0;
      slot_count <= '0;
      ask_count <= '0;
      fly_count <= '0;
      fly_epoch <= '0;
      for (int w = 0; w < 2; w++) begin
        win_group[w] <= '0;
        win_data[w] <= '0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        slot_pending[s] <= '0;
        slot_entry[s] <= '0;
        slot_ptr[s] <= '0;
        slot_orient[s] <= '0;
        slot_child[s] <= '0;
        slot_dx[s] <= '0;
        slot_dy[s] <= '0;
        slot_cols[s] <= '0;
        slot_rows[s] <= '0;
        slot_pitch_x[s] <= '0;
        slot_pitch_y[s] <= '0;
        slot_body_end[s] <= '0;
        slot_rel_x0[s] <= '0;
        slot_rel_x1[s] <= '0;
      end
      for (int a = 0; a < ASKS; a++) begin
        ask_group[a] <= '0;
        ask_kind[a] <= ASK_WINDOW;
        ask_slot[a] <= '0;
        fly_group[a] <= '0;
        fly_kind[a] <= ASK_WINDOW;
        fly_slot[a] <= '0;
      end
    end else if (stripe_start) begin
      front <= FRONT_IDLE;
      root_next <= 1'b1;
      root_end <= 11'h7FF;
      epoch <= !epoch;
      win_tagged <= '0;
      win_valid <= '0;
      slot_head <= '0;
      slot_tail <= '0;
      slot_count <= '0;
      ask_count <= '0;
    end else begin
      // READS IN FLIGHT
      if (rsp_valid) begin
        for (int a = 0; a < ASKS - 1; a++) begin
          fly_group[a] <= fly_group[a + 1];
          fly_kind[a] <= fly_kind[a + 1];
          fly_slot[a] <= fly_slot[a + 1];
          fly_epoch[a] <= fly_epoch[a + 1];
        end
      end
      if (req_valid && req_grant) begin
        fly_group[2'(fly_count - 3'(rsp_valid))] <= ask_group[0];
        fly_kind[2'(fly_count - 3'(rsp_valid))] <= ask_kind[0];
        fly_slot[2'(fly_count - 3'(rsp_valid))] <= ask_slot[0];
        fly_epoch[2'(fly_count - 3'(rsp_valid))] <= epoch;
      end
      fly_count <= fly_count + 3'(req_valid && req_grant) - 3'(rsp_valid);

      // ASK QUEUE
      // A stopped walk drops its asks; a window whose ask is dropped loses its tag.
      if (flush) begin
        ask_count <= '0;
      end else begin
        for (int a = 0; a < ASKS; a++) begin
          if (req_valid && req_grant && a < ASKS - 1) begin
            ask_group[a] <= ask_group[a + 1];
            ask_kind[a] <= ask_kind[a + 1];
            ask_slot[a] <= ask_slot[a + 1];
          end
        end
        for (int n = 0; n < 2; n++) begin
          if (2'(n) < ask_new) begin
            ask_group[2'(ask_count - 3'(req_valid && req_grant) + 3'(n))] <= ask_new_group[n];
            ask_kind[2'(ask_count - 3'(req_valid && req_grant) + 3'(n))] <= ask_new_kind[n];
            ask_slot[2'(ask_count - 3'(req_valid && req_grant) + 3'(n))] <= ask_new_slot[n];
          end
        end
        ask_count <= ask_count - 3'(req_valid && req_grant) + 3'(ask_new);
      end

      // WINDOW
      if (rsp_valid && fly_kind[0] == ASK_WINDOW) begin
        if (win_tagged[0] && win_group[0] == fly_group[0] && !win_valid[0]) begin
          win_valid[0] <= 1'b1;
          win_data[0] <= rsp_data;
        end else if (win_tagged[1] && win_group[1] == fly_group[0] && !win_valid[1]) begin
          win_valid[1] <= 1'b1;
          win_data[1] <= rsp_data;
        end
      end
      if (flush) begin
        for (int w = 0; w < 2; w++) begin
          if (!win_valid[w] && !win_flying[w]) begin
            win_tagged[w] <= 1'b0;
          end
        end
      end else if (front != FRONT_IDLE && front != FRONT_LIST && !win_aligned && !win_shift && ask_room2) begin
        win_tagged <= 2'b11;
        win_valid <= 2'b00;
        win_group[0] <= walk_group;
        win_group[1] <= walk_group + 8'd1;
      end else if (front != FRONT_IDLE && front != FRONT_LIST && win_shift && ask_room1) begin
        win_group[0] <= win_group[1];
        win_data[0] <= (rsp_valid && fly_kind[0] == ASK_WINDOW && fly_group[0] == win_group[1]) ? rsp_data : win_data[1];
        win_valid[0] <= win_valid[1] || (rsp_valid && fly_kind[0] == ASK_WINDOW && fly_group[0] == win_group[1]);
        win_tagged[1] <= 1'b1;
        win_valid[1] <= 1'b0;
        win_group[1] <= walk_group + 8'd1;
      end

      // FRONT MODE
      // The root address holds from the cycle after stripe_start.
      root_next <= 1'b0;
      if (root_next) begin
        front <= FRONT_ROOT;
        walk_ptr <= {1'b0, root_addr};
      end else if (front == FRONT_ROOT && win_aligned && win_valid[0]) begin
        root_end <= {1'b0, root_addr} + 11'(walk_rec0[61:52]);
        walk_ptr <= {1'b0, root_addr} + 11'd1;
        front <= FRONT_WALK;
      end else if (flush) begin
        front <= FRONT_IDLE;
        epoch <= !epoch;
      end else if (start_list) begin
        front <= FRONT_LIST;
        list_issue <= '0;
      end else if (start_walk) begin
        front <= FRONT_WALK;
        walk_ptr <= start_ptr;
      end else if (front == FRONT_LIST && !list_more) begin
        front <= FRONT_WALK;
        walk_ptr <= cursor;
      end else if (decode_ready && decode_end) begin
        front <= FRONT_IDLE;
      end else if (decode_ready) begin
        walk_ptr <= walk_ptr + decode_step;
      end

      // SLOTS
      // A slot is taken at the tail and given up at the head, in order.
      if (flush) begin
        slot_head <= '0;
        slot_tail <= '0;
        slot_count <= '0;
      end else begin
        if ((decode_ready && (decode_end || decode_place)) || list_issue_now) begin
          slot_end[slot_tail] <= decode_end;
          slot_bad[slot_tail] <= 1'b0;
          slot_listed[slot_tail] <= list_issue_now;
          slot_entry[slot_tail] <= list_next;
          slot_ptr[slot_tail] <= list_issue_now ? list_ptr[list_next] : walk_ptr;
          slot_pending[slot_tail] <= list_issue_now ? (list_two_groups ? 2'd2 : 2'd1) : (decode_end ? 2'd0 : 2'd1);
          slot_orient[slot_tail] <= walk_rec0[61:59];
          slot_child[slot_tail] <= walk_rec0[58:49];
          slot_dx[slot_tail] <= walk_rec0[48:25];
          slot_dy[slot_tail] <= walk_rec0[24:1];
          slot_array[slot_tail] <= list_issue_now || decode_array;
          slot_cols[slot_tail] <= decode_array ? walk_rec1[61:50] : 12'd0;
          slot_rows[slot_tail] <= decode_array ? walk_rec1[49:38] : 12'd0;
          slot_pitch_x[slot_tail] <= decode_array ? walk_rec1[37:22] : 16'd0;
          slot_pitch_y[slot_tail] <= decode_array ? walk_rec1[21:6] : 16'd0;
          slot_body_end[slot_tail] <= list_length[list_next];
          slot_rel_x0[slot_tail] <= list_rel_x0[list_next];
          slot_rel_x1[slot_tail] <= list_rel_x1[list_next];
          slot_tail <= slot_tail + 1'b1;
        end
        if (take_slot) begin
          slot_head <= slot_head + 1'b1;
        end
        slot_count <= slot_count + (SLOT_BITS + 1)'((decode_ready && (decode_end || decode_place)) || list_issue_now)
                      - (SLOT_BITS + 1)'(take_slot);
        if (list_issue_now) begin
          list_issue <= {1'b0, list_next} + 5'd1;
        end

        // Reads land in their slot.
        if (rsp_valid && rsp_live && fly_kind[0] != ASK_WINDOW) begin
          slot_pending[rsp_slot] <= slot_pending[rsp_slot] - 2'd1;
          // A list entry holds its child's LENGTH, which the child address completes.
          if (fly_kind[0] == ASK_REF) begin
            slot_orient[rsp_slot] <= rsp_ref[61:59];
            slot_child[rsp_slot] <= rsp_ref[58:49];
            slot_dx[rsp_slot] <= rsp_ref[48:25];
            slot_dy[rsp_slot] <= rsp_ref[24:1];
            slot_body_end[rsp_slot] <= rsp_ref[58:49] + slot_body_end[rsp_slot];
          end
          if (fly_kind[0] == ASK_ARRAY || (fly_kind[0] == ASK_REF && rsp_ptr[1:0] != 2'd3)) begin
            slot_cols[rsp_slot] <= rsp_array[61:50];
            slot_rows[rsp_slot] <= rsp_array[49:38];
            slot_pitch_x[rsp_slot] <= rsp_array[37:22];
            slot_pitch_y[rsp_slot] <= rsp_array[21:6];
          end
          if (fly_kind[0] == ASK_HEADER) begin
            slot_bad[rsp_slot] <= rsp_header[63:62] != REC_HEADER;
            slot_body_end[rsp_slot] <= slot_child[rsp_slot] + rsp_header[61:52];
            slot_rel_x0[rsp_slot] <= (rsp_ax < rsp_bx) ? rsp_ax : rsp_bx;
            slot_rel_x1[rsp_slot] <= (rsp_ax < rsp_bx) ? rsp_bx : rsp_ax;
          end
        end
      end
    end
  end

  // BACK: PLACEMENTS AND ELEMENTS
  logic               head_ready;
  logic [SLOT_BITS-1:0] head;
  logic               head_listed;
  logic [3:0]         head_entry;
  logic signed [23:0] head_left;                    // left edge of element 0
  logic signed [23:0] head_right;

  assign head = slot_head;
  assign head_ready = slot_count != '0 && slot_pending[head] == 2'd0;
  assign head_listed = slot_listed[head];
  assign head_entry = slot_entry[head];
  assign head_left = slot_dx[head] + 24'(slot_rel_x0[head]);
  assign head_right = slot_dx[head] + 24'(slot_rel_x1[head]);

  logic               list_hit;
  logic               list_room;
  logic [3:0]         list_free;

  // An entry that finished in this frame's list pass keeps matching the walk
  // until the frame ends, so that a cursor still behind it doesn't expand it
  // again. Its slot can be taken once the walk has passed it.
  always_comb begin
    list_hit = 1'b0;
    list_room = 1'b0;
    list_free = '0;
    for (int entry = LIST - 1; entry >= 0; entry--) begin
      if (!list_valid[entry] || (list_dead[entry] && list_ptr[entry] < slot_ptr[head])) begin
        list_free = 4'(entry);
        list_room = 1'b1;
      end
      if (list_valid[entry] && list_ptr[entry] == slot_ptr[head]) begin
        list_hit = 1'b1;
      end
    end
  end

  // ELEMENT STATE
  logic               prepass;
  logic signed [23:0] previous_left;
  logic               have_left;
  logic               pinned;
  logic [10:0]        pin_ptr;
  logic [10:0]        stop_ptr;
  logic               frame_begin;                  // the front starts the new frame's walk
  logic [11:0]        col;
  logic signed [23:0] col_x;
  logic signed [23:0] col_left;
  logic signed [23:0] col_right;
  logic signed [23:0] next_left;                    // left edge of the next column
  logic               columns_done;
  logic               exhausted;                    // the last column has been seen
  logic [11:0]        row;
  logic signed [23:0] row_y;
  logic               next_found;
  logic [11:0]        next_col;
  logic signed [23:0] next_found_left;              // its left edge
  logic               search_wait;

  logic               out_free;
  logic               elements_end;
  logic               push;
  logic               last_push;
  logic signed [23:0] after_right;                  // right edge of the column after this one
  logic               finishing;
  logic               final_found;
  logic [11:0]        final_col;
  logic signed [23:0] final_left;
  logic               final_exhausted;
  logic               need_search;
  logic               retire;
  logic signed [23:0] listed_left;
  logic               bad_event;

  // SEARCH
  logic               search_start;
  logic [11:0]        search_first;
  logic signed [23:0] search_offset;
  logic signed [23:0] search_threshold;
  logic               search_busy;
  logic               search_found;
  logic [11:0]        search_index;
  logic signed [23:0] search_result;

  ras_expander_search u_search (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (search_start),
    .first_index  (search_first),
    .first_offset (search_offset),
    .pitch        (slot_pitch_x[head]),
    .last_index   (slot_cols[head]),
    .threshold    (search_threshold),
    .busy         (search_busy),
    .found        (search_found),
    .index        (search_index),
    .offset       (search_result)
  );

  // Column searches run on offsets: a column meets an edge E when its offset
  // plus the child's relative right edge passes E.
  always_comb begin
    search_start = !search_wait && (step == STEP_SEARCH || step == STEP_NEXT);
    search_first = (step == STEP_NEXT) ? col : 12'd0;
    search_offset = (step == STEP_NEXT) ? col_x : slot_dx[head];
    search_threshold = ((step == STEP_NEXT) ? frame_right : frame_left) - 24'(slot_rel_x1[head]);
  end

  assign out_free = !inst_valid || inst_ready;
  assign listed_left = list_left[head_entry];
  assign elements_end = slot_body_end[head] == slot_child[head] || columns_done || col_left >= frame_right
                        || col_right <= frame_left;
  assign push = step == STEP_ELEMENTS && !elements_end && out_free;
  assign last_push = row == slot_rows[head] && (col == slot_cols[head] || next_left >= frame_right);
  assign after_right = col_right + 24'(slot_pitch_x[head]);

  // The first column whose box reaches past the frame's right edge opens the
  // next frame. Stepping finds it, unless no column was seen or the last one
  // seen ends on the edge: then a search does.
  always_comb begin
    finishing = 1'b0;
    final_found = next_found;
    final_col = next_col;
    final_left = next_found_left;
    final_exhausted = exhausted;
    if (step == STEP_NEXT) begin
      finishing = search_wait && !search_busy;
      final_found = search_found;
      final_col = search_index;
      final_left = search_result + 24'(slot_rel_x0[head]);
    end else if (step == STEP_ELEMENTS && elements_end) begin
      finishing = 1'b1;
      if (!next_found && !exhausted && col_right > frame_right) begin
        final_found = 1'b1;
        final_col = col;
        final_left = col_left;
      end
    end else if (push && last_push) begin
      finishing = 1'b1;
      final_exhausted = col == slot_cols[head];
      if (!next_found && col_right > frame_right) begin
        final_found = 1'b1;
        final_col = col;
        final_left = col_left;
      end else if (!next_found && col != slot_cols[head] && after_right > frame_right) begin
        final_found = 1'b1;
        final_col = col + 12'd1;
        final_left = next_left;
      end
    end
    need_search = finishing && step != STEP_NEXT && slot_array[head] && !final_found && !final_exhausted;
    retire = finishing && !need_search;
  end

  // BACK CONTROL
  always_comb begin
    take_slot = 1'b0;
    flush = 1'b0;
    bad_event = 1'b0;
    start_walk = frame_begin && !sorted;
    start_ptr = {1'b0, root_addr} + 11'd1;
    start_list = frame_begin && sorted;
    if ((phase == PHASE_PREPASS || phase == PHASE_FRAME) && step == STEP_START && head_ready) begin
      if (slot_end[head] || slot_bad[head] || prepass) begin
        take_slot = 1'b1;
        bad_event = prepass && slot_bad[head] && !slot_end[head];
      end else if (!head_listed && sorted && list_hit) begin
        take_slot = 1'b1;
      end else if (!head_listed && sorted && head_left >= frame_right) begin
        flush = 1'b1;
      end
    end else if (step == STEP_SEARCH) begin
      take_slot = search_wait && !search_busy && !search_found;
    end else if (retire) begin
      take_slot = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      step <= STEP_START;
      frame_count <= '0;
      frame_index <= '0;
      frame_left <= '0;
      frame_right <= 24'(FRAME_QP);
      sorted <= 1'b1;
      prepass <= 1'b0;
      previous_left <= '0;
      have_left <= 1'b0;
      cursor <= '0;
      pinned <= 1'b0;
      pin_ptr <= '0;
      stop_ptr <= '0;
      frame_begin <= 1'b0;
      list_valid <= '0;
      list_dead <= '0;
      for (int entry = 0; entry < LIST; entry++) begin
        list_ptr[entry] <= '0;
        list_length[entry] <= '0;
        list_rel_x0[entry] <= '0;
        list_rel_x1[entry] <= '0;
        list_col[entry] <= '0;
        list_left[entry] <= '0;
      end
      col <= '0;
      col_x <= '0;
      col_left <= '0;
      col_right <= '0;
      next_left <= '0;
      columns_done <= 1'b0;
      exhausted <= 1'b0;
      row <= '0;
      row_y <= '0;
      next_found <= 1'b0;
      next_col <= '0;
      next_found_left <= '0;
      search_wait <= 1'b0;
      inst_valid <= 1'b0;
      inst_end <= 1'b0;
      inst_last <= 1'b0;
      inst_child <= '0;
      inst_body_end <= '0;
      inst_orient <= '0;
      inst_x <= '0;
      inst_y <= '0;
      inst_inside <= 1'b0;
      event_format <= 1'b0;
      event_slow <= 1'b0;
    end else if (stripe_start) begin
      phase <= PHASE_PREPASS;
      step <= STEP_START;
      frame_count <= frames;
      frame_index <= '0;
      frame_left <= '0;
      frame_right <= 24'(FRAME_QP);
      sorted <= 1'b1;
      prepass <= 1'b1;
      have_left <= 1'b0;
      pinned <= 1'b0;
      frame_begin <= 1'b0;
      list_valid <= '0;
      list_dead <= '0;
      inst_valid <= 1'b0;
      event_format <= 1'b0;
      event_slow <= 1'b0;
    end else begin
      event_format <= (prepass && decode_ready && decode_skip) || bad_event;
      event_slow <= 1'b0;
      frame_begin <= 1'b0;
      if (inst_ready) begin
        inst_valid <= 1'b0;
      end
      case (phase)
        PHASE_PREPASS,
        PHASE_FRAME: begin
          case (step)
            STEP_START: begin
              next_found <= 1'b0;
              columns_done <= 1'b0;
              exhausted <= 1'b0;
              search_wait <= 1'b0;
              row <= '0;
              row_y <= slot_dy[head];
              if (head_ready) begin
                if (slot_end[head]) begin
                  // The root ends: the pre-pass is over, or the walk of the frame.
                  if (prepass) begin
                    prepass <= 1'b0;
                    event_slow <= !sorted;
                    cursor <= {1'b0, root_addr} + 11'd1;
                    frame_begin <= 1'b1;
                  end else begin
                    stop_ptr <= slot_ptr[head];
                    phase <= PHASE_END;
                  end
                end else if (slot_bad[head]) begin
                end else if (prepass) begin
                  // Rule 2 must be known before frame 0, because an unsorted
                  // root is walked to its end in every frame.
                  if (have_left && head_left < previous_left) begin
                    sorted <= 1'b0;
                  end
                  have_left <= 1'b1;
                  previous_left <= head_left;
                end else if (!head_listed && sorted && list_hit) begin
                end else if (!head_listed && sorted && head_left >= frame_right) begin
                  stop_ptr <= slot_ptr[head];
                  phase <= PHASE_END;
                end else if (head_listed) begin
                  col <= list_col[head_entry];
                  col_x <= listed_left - 24'(slot_rel_x0[head]);
                  col_left <= listed_left;
                  col_right <= listed_left - 24'(slot_rel_x0[head]) + 24'(slot_rel_x1[head]);
                  next_left <= listed_left + 24'(slot_pitch_x[head]);
                  step <= STEP_ELEMENTS;
                end else if (slot_array[head] && head_right <= frame_left) begin
                  step <= STEP_SEARCH;
                end else begin
                  col <= '0;
                  col_x <= slot_dx[head];
                  col_left <= head_left;
                  col_right <= head_right;
                  next_left <= head_left + 24'(slot_pitch_x[head]);
                  step <= STEP_ELEMENTS;
                end
              end
            end

            // FIRST VISIBLE COLUMN
            STEP_SEARCH: begin
              search_wait <= 1'b1;
              if (search_wait && !search_busy) begin
                search_wait <= 1'b0;
                col <= search_index;
                col_x <= search_result;
                step <= search_found ? STEP_LOAD : STEP_START;
              end
            end

            STEP_LOAD: begin
              col_left <= col_x + 24'(slot_rel_x0[head]);
              col_right <= col_x + 24'(slot_rel_x1[head]);
              next_left <= col_x + 24'(slot_rel_x0[head]) + 24'(slot_pitch_x[head]);
              step <= STEP_ELEMENTS;
            end

            // ELEMENTS
            // Column by column from the first visible one, all rows of each.
            STEP_ELEMENTS: begin
              if (push) begin
                inst_valid <= 1'b1;
                inst_end <= 1'b0;
                inst_child <= slot_child[head];
                inst_body_end <= slot_body_end[head];
                inst_orient <= slot_orient[head];
                inst_x <= col_x;
                inst_y <= row_y;
                inst_inside <= col_left >= frame_left && col_right <= frame_right;
                if (!next_found && col_right > frame_right) begin
                  next_found <= 1'b1;
                  next_col <= col;
                  next_found_left <= col_left;
                end
                if (row != slot_rows[head]) begin
                  row <= row + 12'd1;
                  row_y <= row_y + 24'(slot_pitch_y[head]);
                end else begin
                  columns_done <= col == slot_cols[head] || next_left >= frame_right;
                  exhausted <= col == slot_cols[head];
                  col <= col + 12'd1;
                  col_x <= col_x + 24'(slot_pitch_x[head]);
                  col_left <= next_left;
                  col_right <= after_right;
                  next_left <= next_left + 24'(slot_pitch_x[head]);
                  row <= '0;
                  row_y <= slot_dy[head];
                end
              end
              if (need_search) begin
                step <= STEP_NEXT;
              end else if (retire) begin
                step <= STEP_START;
              end
            end

            STEP_NEXT: begin
              search_wait <= 1'b1;
              if (retire) begin
                search_wait <= 1'b0;
                step <= STEP_START;
              end
            end

            default: begin
              step <= STEP_START;
            end
          endcase

          // ACTIVE LIST AND CURSOR
          if (retire) begin
            if (head_listed) begin
              list_dead[head_entry] <= !final_found;
              list_col[head_entry] <= final_col;
              list_left[head_entry] <= final_left;
            end else if (sorted && slot_array[head] && final_found && list_room) begin
              list_valid[list_free] <= 1'b1;
              list_dead[list_free] <= 1'b0;
              list_ptr[list_free] <= slot_ptr[head];
              list_length[list_free] <= slot_body_end[head] - slot_child[head];
              list_rel_x0[list_free] <= slot_rel_x0[head];
              list_rel_x1[list_free] <= slot_rel_x1[head];
              list_col[list_free] <= final_col;
              list_left[list_free] <= final_left;
            end else if (sorted && final_found) begin
              // A wide array that finds no room breaks rule 3 (or broke it in an
              // earlier frame); the cursor stays on it, and the next frame
              // searches it again. So does the cursor on a placement that
              // reaches into the next frame.
              event_slow <= slot_array[head];
              if (!pinned) begin
                pinned <= 1'b1;
                pin_ptr <= slot_ptr[head];
              end
            end
          end
        end

        PHASE_END: begin
          if (out_free) begin
            inst_valid <= 1'b1;
            inst_end <= 1'b1;
            inst_last <= frame_index == frame_count - 12'd1;
            cursor <= pinned ? pin_ptr : stop_ptr;
            pinned <= 1'b0;
            frame_index <= frame_index + 12'd1;
            frame_left <= frame_left + 24'(FRAME_QP);
            frame_right <= frame_right + 24'(FRAME_QP);
            list_valid <= list_valid & ~list_dead;
            list_dead <= '0;
            step <= STEP_START;
            frame_begin <= frame_index != frame_count - 12'd1;
            phase <= (frame_index == frame_count - 12'd1) ? PHASE_DONE : PHASE_FRAME;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // LIST VISIBILITY
  // A register is early enough: the list pass starts two cycles after
  // frame_right steps on, and later still after an entry's last write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_visible <= '0;
    end else begin
      for (int entry = 0; entry < LIST; entry++) begin
        list_visible[entry] <= list_left[entry] < frame_right;
      end
    end
  end

endmodule
