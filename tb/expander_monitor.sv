// Cycle monitor of the hierarchy walker, for simulation only.
module expander_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        stripe_start,

  // WALKER
  input logic [1:0]  mode,
  input logic        stall,
  input logic        do_emit_end,
  input logic        do_emit_rect,
  input logic        do_push,
  input logic        do_pop,
  input logic        cull_kill,
  input logic        abort,
  input logic        can_emit,
  input logic        cur_valid,
  input logic        cur_in_flight,
  input logic        next_in_flight,
  input logic        inst_valid,
  input logic        inst_end,
  input logic        inst_last,
  input logic        leaf_taken,
  input logic        do_leaf,                 // a leaf to retire, stalled or not
  input logic        emit_valid,
  input logic        emit_end,

  // LIBRARY
  input logic        walk_read,
  input logic        root_read,
  input logic        read,

  // LEAF TRACE
  input logic [9:0]  ref_child,
  input logic        ref_array,
  input logic        rec1_ready,
  input logic [3:0]  cache_valid,
  input logic [31:0] cache_groups,
  input logic        fill_valid,
  input logic [7:0]  fill_group
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] HEAD = 2'd2;

  // CATEGORIES
  typedef enum int {
    PUSH, HEADER, RECT, LEAF, TAKE_END, MISS, LATENCY, FIFO_FULL, IDLE_WAIT, CULL, CATEGORIES
  } category_t;

  localparam string NAMES [CATEGORIES] = '{"push", "header", "rect", "leaf", "take_end", "miss", "latency",
                                            "fifo_full", "idle", "cull"};

  // EVENTS
  typedef enum int {
    PLACED, WRITTEN, LEAVES, WALK_READS, ROOT_READS, READS, EVENTS
  } event_t;

  localparam string EVENT_NAMES [EVENTS] = '{"placed", "written", "leaves", "walker_reads", "root_reads", "reads"};

  int frame_count [CATEGORIES + EVENTS];
  int stripe_count [CATEGORIES + EVENTS];
  int stripe;
  int frame;
  bit active;
  category_t category;

  // WAIT EPISODES
  // A wait is a cache miss when the awaited group was not in flight in its
  // first cycle, so that the walker had to ask for it itself.
  bit waiting;
  bit wait_on_next;
  bit wait_missed;

  // LEAF TRACE STATE
  // The record in hand is new when the cycle before moved the walk. Its
  // look-up would have been made in that cycle, so the cache is kept a cycle.
  bit moved;
  bit popped;
  bit fresh_head;
  bit fresh_resume;
  bit fresh_window;
  logic [4:0] look_valid;                  // the four ways and the fill bus
  logic [39:0] look_groups;
  logic [4:0] last_valid;
  logic [39:0] last_groups;
  bit last_rec1_ready;

  function automatic string counts(input int values [CATEGORIES + EVENTS]);
    string line;
    int total;
    total = 0;
    for (int k = 0; k < CATEGORIES; k++) total += values[k];
    line = $sformatf("cycles %0d", total);
    for (int k = 0; k < CATEGORIES; k++) line = {line, $sformatf(" %s %0d", NAMES[k], values[k])};
    for (int k = 0; k < EVENTS; k++) line = {line, $sformatf(" %s %0d", EVENT_NAMES[k], values[CATEGORIES + k])};
    return line;
  endfunction

  function automatic bit cached(input logic [7:0] group);
    for (int way = 0; way < 5; way++)
      if (look_valid[way] && look_groups[8*way +: 8] == group) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    stripe = -1;
    frame = 0;
    active = 0;
    waiting = 0;
    wait_on_next = 0;
    wait_missed = 0;
    moved = 0;
    popped = 0;
    last_valid = '0;
    last_groups = '0;
    last_rec1_ready = 0;
    for (int k = 0; k < CATEGORIES + EVENTS; k++) begin
      frame_count[k] = 0;
      stripe_count[k] = 0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      active = 0;
    end else if (stripe_start) begin
      if (active) $display("MONITOR stripe %0d ended without its last frame end", stripe);
      stripe++;
      frame = 0;
      active = 1;
      waiting = 0;
      moved = 0;
      for (int k = 0; k < CATEGORIES + EVENTS; k++) begin
        frame_count[k] = 0;
        stripe_count[k] = 0;
      end
    end else if (active) begin

      // CLASSIFY
      if (abort || cull_kill) begin
        category = CULL;
      end else if (mode == IDLE) begin
        category = !inst_valid ? IDLE_WAIT : stall ? FIFO_FULL : TAKE_END;
      end else if (stall && (do_emit_rect || do_leaf) && !can_emit) begin
        category = FIFO_FULL;
      end else if (stall) begin
        if (!waiting || wait_on_next != cur_valid) wait_missed = cur_valid ? !next_in_flight : !cur_in_flight;
        category = wait_missed ? MISS : LATENCY;
      end else if (leaf_taken && mode != HEAD) begin
        category = LEAF;
      end else if (mode == HEAD) begin
        category = HEADER;
      end else if (do_push) begin
        category = PUSH;
      end else begin
        category = RECT;
      end
      waiting = category == MISS || category == LATENCY;
      wait_on_next = cur_valid;
      frame_count[category]++;

      // COUNT EVENTS
      if (do_emit_rect && !stall) frame_count[CATEGORIES + PLACED]++;
      if (emit_valid && !emit_end) frame_count[CATEGORIES + WRITTEN]++;
      if (leaf_taken && !stall) frame_count[CATEGORIES + LEAVES]++;
      if (walk_read) frame_count[CATEGORIES + WALK_READS]++;
      if (root_read) frame_count[CATEGORIES + ROOT_READS]++;
      if (read) frame_count[CATEGORIES + READS]++;

`ifdef MONITOR_TRACE
      // TRACE REFS
      if (moved) begin
        fresh_head = mode == HEAD;
        fresh_resume = popped && mode != HEAD;
        fresh_window = last_rec1_ready;
        look_valid = last_valid;
        look_groups = last_groups;
      end
      if (do_push && !stall && !abort)
        $display("MONITOR push stripe %0d frame %0d child %0d array %0d head %0d resume %0d window %0d cached %0d",
                 stripe, frame, ref_child, ref_array, fresh_head, fresh_resume, fresh_window,
                 cached(ref_child[9:2]));
      moved = !stall || abort;
      popped = do_pop && (!stall || abort);
      last_valid = {fill_valid, cache_valid};
      last_groups = {fill_group, cache_groups};
      last_rec1_ready = rec1_ready;
`endif

      // FRAME END
      if (do_emit_end && !stall) begin
        $display("MONITOR stripe %0d frame %0d %s", stripe, frame, counts(frame_count));
        for (int k = 0; k < CATEGORIES + EVENTS; k++) begin
          stripe_count[k] += frame_count[k];
          frame_count[k] = 0;
        end
        frame++;
        if (inst_last) begin
          $display("MONITOR stripe %0d total frames %0d %s", stripe, frame, counts(stripe_count));
          active = 0;
        end
      end
    end
  end

endmodule
