`timescale 1ns/1ps

module ras_tile_tb;

  import ras_pkg::*;

  localparam int W = FRAME_COLS;
  localparam int QP_WIDTH = FRAME_QP;
  localparam int QP_HEIGHT = 4 * FRAME_ROWS;
  localparam int BEATS = 2 * FRAME_COLS;
  localparam int RING = 4096;                   // history of hold and read counts, in edges
  localparam int EDGE_LIMIT = 200000;

  // CARRY CHOICES
  localparam int CARRY_ZERO = 0;
  localparam int CARRY_TRUE = 1;                // sum of the rows above the band
  localparam int CARRY_NEAR = 2;                // true prefix plus a small offset a column
  localparam int CARRY_RANDOM = 3;
  localparam int CARRY_TARGET = 4;              // one pixel a column lands on a chosen value
  localparam int CARRY_FILL = 5;                // every column takes carry_arg

  // BOUNDARY PLACEMENT
  localparam int BOUNDARY_ALONE = 0;
  localparam int BOUNDARY_MERGED = 1;

  typedef struct {
    bit [1:0] valid;
    bit [1:0] sign;
    bit [15:0] x;
    bit [13:0] y;
    bit boundary;
    int carry_kind;
    int carry_arg;
  } beat_t;

  typedef struct {
    int frame;
    int column;
    int half;
    bit [19:0] data;
  } pixel_beat_t;

  typedef struct {
    int x0;
    int y0;
    int x1;
    int y1;
  } rect_t;

  // PORTS
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [1:0] band_id = '0;
  logic [1:0] bc_valid = '0;
  logic [1:0] bc_sign = '0;
  logic [15:0] bc_x = '0;
  logic [13:0] bc_y = '0;
  logic bc_boundary = 1'b0;
  logic [8*W-1:0] tot_data;
  logic [8*W-1:0] cin_data = '0;
  logic px_hold = 1'b0;
  logic px_valid;
  logic [19:0] px_data;

  ras_tile dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .band_id     (band_id),
    .bc_valid    (bc_valid),
    .bc_sign     (bc_sign),
    .bc_x        (bc_x),
    .bc_y        (bc_y),
    .bc_boundary (bc_boundary),
    .tot_data    (tot_data),
    .cin_data    (cin_data),
    .px_hold     (px_hold),
    .px_valid    (px_valid),
    .px_data     (px_data)
  );

  // RUN OPTIONS
  real period_ns = 6.45;
  string test_name = "single";
  int seed = 1;
  int failures = 0;

  // PSEUDO-RANDOM SOURCE
  int unsigned rng_state = 32'h2545_f491;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int below(int n);
    if (n <= 1) return 0;
    return int'(rnd() % n);
  endfunction

  function automatic int range(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
  endfunction

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // TOP RESET SYNCHRONIZER
  // The top leaves reset on the same edge as the tile, so its broadcast register can change on
  // the first edge after the tile's own chain has released.
  logic [1:0] top_sync = 2'b00;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) top_sync <= 2'b00;
    else top_sync <= {top_sync[0], 1'b1};
  end

  wire top_active = test_mode ? rst_core_n : top_sync[1];

  // REFERENCE STATE
  int band = 0;
  int edge_count = 8;
  bit checking = 1'b0;
  bit in_reset = 1'b0;
  int check_grace = 0;

  beat_t beat_queue[$];                         // clipper output not yet broadcast
  beat_t pipe [3];                              // broadcast 1, 2 and 3 edges ago
  int full_delta [W][FRAME_ROWS];               // deltas of the filling frame, all rows
  int edge_weight [W];
  int total_model [W];
  bit totals_restart;
  int band_delta [W][BAND_ROWS];
  int carry [W];

  pixel_beat_t expected[$];
  int frames_done = 0;
  int frames_in_band = 0;
  int last_eb = -100000;
  int last_boundary_issue = -100000;
  int cin_edge = -1;
  logic [8*W-1:0] cin_next;
  bit garbage_cin = 1'b0;

  bit hold_ring [RING];
  int read_ring [RING];
  int drain_left = 0;
  int reads_done = 0;
  int beats_seen = 0;
  int latency = -1;
  int first_read_edge = -1;

  int hold_style = 0;
  int hold_start_pct = 12;
  int hold_left = 0;
  int hold_request = 0;

  int diagonal_pct = 0;                         // rectangles whose corners pair across the diagonal

  // COVERAGE COUNTS
  int tight_boundaries = 0;
  int tight_after_hold = 0;
  int exact_gaps = 0;
  int held_boundaries = 0;
  int beats_checked = 0;
  int held_read_cycles = 0;
  int longest_hold = 0;
  int hold_run = 0;
  int empty_totals_checked = 0;
  int resets_done = 0;
  int probes_sent = 0;
  int resets_on_beat = 0;
  int pulses = 0;
  int pulses_on_beat = 0;
  bit drain_saw_hold = 1'b0;
  bit release_probe = 1'b0;
  bit tile_running = 1'b0;                      // out of reset at the last edge

  // CORNER METHOD
  function automatic void deposit_corner(int x, int y, bit negative);
    int p = x / 4;
    int fx = x % 4;
    int q = y / 4;
    int fy = y % 4;
    for (int dx = 0; dx < 2; dx++) begin
      for (int dy = 0; dy < 2; dy++) begin
        int column = p + dx;
        int row = q + dy;
        int weight = (dx == 1 ? fx : 4 - fx) * (dy == 1 ? fy : 4 - fy);
        if (negative) weight = -weight;
        if (column < W && row < FRAME_ROWS) begin
          full_delta[column][row] += weight;
          if (row / BAND_ROWS == band) edge_weight[column] += weight;
        end
      end
    end
  endfunction

  function automatic void deposit_beat(beat_t b);
    for (int c = 0; c < W; c++) edge_weight[c] = 0;
    for (int n = 0; n < 2; n++) begin
      if (b.valid[n]) deposit_corner(int'(b.x[8*n +: 8]), int'(b.y[7*n +: 7]), b.sign[n]);
    end
    for (int c = 0; c < W; c++) begin
      total_model[c] = ((totals_restart ? 0 : total_model[c]) + edge_weight[c]) & 255;
    end
    totals_restart = 1'b0;
  endfunction

  // CARRY CHOICE
  function automatic void choose_carry(int kind, int arg);
    int upper [W];
    int row_sum [BAND_ROWS];
    int targets [9] = '{0, 1, 15, 16, 17, 128, 239, 240, 255};
    int previous = 0;
    int prefix = 0;
    for (int c = 0; c < W; c++) begin
      upper[c] = 0;
      for (int r = 0; r < band * BAND_ROWS; r++) upper[c] += full_delta[c][r];
    end
    for (int i = 0; i < BAND_ROWS; i++) row_sum[i] = 0;

    for (int c = 0; c < W; c++) begin
      int column_sum = 0;
      int wanted;
      case (kind)
        CARRY_ZERO: carry[c] = 0;
        CARRY_TRUE: carry[c] = upper[c];
        CARRY_NEAR: begin
          prefix += upper[c];
          wanted = prefix + range(-18, 18);
          carry[c] = wanted - previous;
          previous = wanted;
        end
        CARRY_RANDOM: carry[c] = int'(rnd() % 256);
        CARRY_TARGET: begin
          // pick the row, then the carry that brings it to the target
          int row = below(BAND_ROWS);
          for (int i = 0; i < BAND_ROWS; i++) begin
            column_sum += band_delta[c][i];
            row_sum[i] += column_sum;
          end
          wanted = targets[below(9)] - row_sum[row];
          carry[c] = wanted - previous;
          previous = wanted;
        end
        default: carry[c] = arg;
      endcase
      carry[c] &= 255;
    end
  endfunction

  // FRAME END
  function automatic void finish_frame(int at_edge, int kind, int arg);
    int run_sum [BAND_ROWS];
    int pixel [BAND_ROWS];
    for (int c = 0; c < W; c++) begin
      for (int i = 0; i < BAND_ROWS; i++) band_delta[c][i] = full_delta[c][band * BAND_ROWS + i];
    end
    choose_carry(kind, arg);

    for (int i = 0; i < BAND_ROWS; i++) run_sum[i] = 0;
    for (int c = 0; c < W; c++) begin
      int column_sum = carry[c];
      for (int i = 0; i < BAND_ROWS; i++) begin
        column_sum = (column_sum + band_delta[c][i]) & 255;
        run_sum[i] = (run_sum[i] + column_sum) & 255;
        pixel[i] = run_sum[i] > 16 ? 16 : run_sum[i];
      end
      for (int h = 0; h < 2; h++) begin
        pixel_beat_t beat;
        beat.frame = frames_done;
        beat.column = c;
        beat.half = h;
        beat.data = '0;
        for (int i = 0; i < 4; i++) beat.data[5*i +: 5] = 5'(pixel[4*h + i]);
        expected.push_back(beat);
      end
      cin_next[8*c +: 8] = 8'(carry[c]);
    end
    cin_edge = at_edge + 2;

    // the clipper rule must leave the previous drain complete here
    if (drain_left != 0) begin
      fail($sformatf("bench scheduling: frame %0d ended with %0d reads of the previous drain left",
                     frames_done, drain_left));
    end
    if (at_edge - last_eb == BEATS) exact_gaps++;
    drain_left = BEATS;
    drain_saw_hold = 1'b0;
    last_eb = at_edge;
    frames_done++;
    frames_in_band++;
    for (int c = 0; c < W; c++) begin
      for (int r = 0; r < FRAME_ROWS; r++) full_delta[c][r] = 0;
    end
  endfunction

  function automatic void flush_model();
    beat_t idle;
    idle = '{default: 0};
    beat_queue.delete();
    expected.delete();
    for (int k = 0; k < 3; k++) pipe[k] = idle;
    for (int c = 0; c < W; c++) begin
      total_model[c] = 0;
      for (int r = 0; r < FRAME_ROWS; r++) full_delta[c][r] = 0;
    end
    for (int e = 0; e < RING; e++) begin
      hold_ring[e] = 1'b0;
      read_ring[e] = 0;
    end
    totals_restart = 1'b0;
    drain_left = 0;
    reads_done = 0;
    beats_seen = 0;
    cin_edge = -1;
    last_eb = -100000;
    last_boundary_issue = -100000;
    hold_left = 0;
    hold_request = 0;
  endfunction

  // CLIPPER HOLD-BACK
  // A boundary goes out only if the drain of the previous frame has had its 2W unheld cycles by
  // the new boundary's deposit edge, three edges from now.
  bit boundary_tight;

  function automatic bit boundary_allowed(int at_edge);
    int left = drain_left;
    boundary_tight = 1'b0;
    for (int k = 1; k <= 3; k++) begin
      int future = at_edge + k;
      if (left > 0 && !hold_ring[(future - 2) % RING]) begin
        left--;
        if (left == 0 && k == 3) boundary_tight = 1'b1;
      end
      if (k == 1 && pipe[1].boundary) left = BEATS;
      if (k == 2 && pipe[0].boundary) left = BEATS;
    end
    return left == 0;
  endfunction

  function automatic beat_t idle_beat();
    beat_t b;
    b.valid = 2'b00;
    b.sign = 2'(rnd());
    b.x = 16'(rnd());
    b.y = 14'(rnd());
    b.boundary = 1'b0;
    b.carry_kind = CARRY_ZERO;
    b.carry_arg = 0;
    return b;
  endfunction

  function automatic beat_t choose_beat(int at_edge);
    beat_t b;
    if (beat_queue.size() == 0) return idle_beat();
    if (beat_queue[0].boundary && !boundary_allowed(at_edge)) begin
      held_boundaries++;
      return idle_beat();
    end
    b = beat_queue.pop_front();
    if (b.boundary) begin
      last_boundary_issue = at_edge;
      if (boundary_tight) begin
        tight_boundaries++;
        if (drain_saw_hold) tight_after_hold++;
      end
    end
    return b;
  endfunction

  // HOLD PLAN
  function automatic bit next_hold();
    int pick;
    if (hold_style == 0 || latency < 0) begin
      hold_left = 0;
      return 1'b0;
    end
    if (hold_request > 0) begin
      hold_left = hold_request;
      hold_request = 0;
    end
    if (hold_left > 0) begin
      hold_left--;
      return 1'b1;
    end
    if (!chance(hold_start_pct)) return 1'b0;
    pick = below(100);
    if (pick < 55) hold_left = range(1, 2);
    else if (pick < 85) hold_left = range(3, 12);
    else if (pick < 97) hold_left = range(13, 60);
    else hold_left = range(100, 250);
    hold_left--;
    return 1'b1;
  endfunction

  function automatic logic [8*W-1:0] random_carry_word();
    logic [8*W-1:0] word;
    for (int c = 0; c < W; c++) word[8*c +: 8] = 8'(rnd());
    return word;
  endfunction

  // OUTPUT CHECKS
  function automatic void check_outputs(bit seen_valid, logic [19:0] seen_data, logic [8*W-1:0] seen_tot);
    int reads_then;
    string what;
    if (check_grace > 0) begin
      check_grace--;
      return;
    end
    if (!checking) return;

    what = (edge_count - 1 == last_eb) ? "totals at Eb+1" : "running total";
    for (int c = 0; c < W; c++) begin
      if (int'(seen_tot[8*c +: 8]) != total_model[c]) begin
        fail($sformatf("frame %0d band %0d column %0d: %s expected %0d seen %0d (cycle %0d)",
                       (edge_count - 1 == last_eb) ? frames_done - 1 : frames_done, band, c, what,
                       total_model[c], seen_tot[8*c +: 8], edge_count));
        break;
      end
    end
    if (edge_count - 1 == last_eb) begin
      bit all_zero = 1'b1;
      for (int c = 0; c < W; c++) if (total_model[c] != 0) all_zero = 1'b0;
      if (all_zero) empty_totals_checked++;
    end

    if (seen_valid) begin
      if (expected.size() == 0) begin
        fail($sformatf("band %0d: px beat with no frame to drain (cycle %0d, data %h)",
                       band, edge_count, seen_data));
      end else begin
        pixel_beat_t want = expected.pop_front();
        for (int i = 0; i < 4; i++) begin
          if (seen_data[5*i +: 5] != want.data[5*i +: 5]) begin
            fail($sformatf("frame %0d band %0d column %0d row %0d: pixel expected %0d seen %0d (cycle %0d)",
                           want.frame, band, want.column, BAND_ROWS * band + 4 * want.half + i,
                           want.data[5*i +: 5], seen_data[5*i +: 5], edge_count));
            break;
          end
        end
        beats_checked++;
      end
      beats_seen++;
      if (latency < 0) begin
        latency = edge_count - first_read_edge;
        $display("read-to-beat delay %0d cycles", latency);
        if (first_read_edge < 0 || latency < 1 || latency > 1000) begin
          fail($sformatf("band %0d: first px beat at cycle %0d does not follow a read", band, edge_count));
        end
      end
    end

    // Beats follow the reads at a fixed delay. A column is read over two cycles, so a beat may
    // lead or trail its read by one cycle while an odd number of reads is done.
    if (latency > 0) begin
      reads_then = read_ring[(edge_count - latency) % RING];
      if (!(beats_seen == reads_then ||
            (reads_then % 2 == 1 && (beats_seen == reads_then - 1 || beats_seen == reads_then + 1)))) begin
        if (expected.size() != 0 && beats_seen < reads_then) begin
          fail($sformatf("frame %0d band %0d column %0d row %0d: beat missing, %0d reads done %0d cycles ago but %0d beats seen (cycle %0d)",
                         expected[0].frame, band, expected[0].column, BAND_ROWS * band + 4 * expected[0].half,
                         reads_then, latency, beats_seen, edge_count));
        end else begin
          fail($sformatf("band %0d: %0d px beats seen by cycle %0d but only %0d reads done %0d cycles earlier (beat ahead of its read)",
                         band, beats_seen, edge_count, reads_then, latency));
        end
      end
    end
  endfunction

  // TOP MODEL
  // One process samples the tile's outputs before each edge, checks them against the reference,
  // then advances the reference and drives the tile's inputs as the top's registers would.
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        flush_model();
        checking = 1'b1;
        check_grace = 1;
        resets_done++;
      end else begin
        edge_count++;
        check_outputs(px_valid, px_data, tot_data);
        hold_ring[edge_count % RING] = 1'b0;
        hold_ring[(edge_count + 2) % RING] = 1'b0;
        read_ring[edge_count % RING] = 0;
      end
      bc_valid <= '0;
      bc_sign <= '0;
      bc_x <= '0;
      bc_y <= '0;
      bc_boundary <= 1'b0;
      cin_data <= '0;
      px_hold <= 1'b0;
    end else begin
      edge_count++;
      in_reset = 1'b0;
      check_outputs(px_valid, px_data, tot_data);
      if (edge_count > EDGE_LIMIT) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, edge_count));
        $finish;
      end

      if (!top_active) begin
        hold_ring[edge_count % RING] = 1'b0;
        hold_ring[(edge_count + 2) % RING] = 1'b0;
        read_ring[edge_count % RING] = 0;
        bc_valid <= '0;
        bc_sign <= '0;
        bc_x <= '0;
        bc_y <= '0;
        bc_boundary <= 1'b0;
        cin_data <= '0;
        px_hold <= 1'b0;

        // The tile's second stage still holds it in reset at the next edge, so a beat driven on
        // the first edge after release must leave no trace. No top does this on its own.
        if (release_probe) begin
          bc_valid <= 2'b11;
          bc_sign <= 2'(rnd());
          bc_x <= {8'(range(0, QP_WIDTH - 1)), 8'(range(0, QP_WIDTH - 1))};
          bc_y <= {7'(32 * band + range(0, 31)), 7'(32 * band + range(0, 31))};
          bc_boundary <= 1'(rnd());
          release_probe = 1'b0;
          probes_sent++;
        end
      end else begin
        beat_t issue;
        tile_running = 1'b1;

        // drain reads of this cycle
        if (hold_ring[(edge_count - 2) % RING]) begin
          hold_run++;
          if (hold_run > longest_hold) longest_hold = hold_run;
        end else begin
          hold_run = 0;
        end
        if (drain_left > 0) begin
          if (!hold_ring[(edge_count - 2) % RING]) begin
            drain_left--;
            reads_done++;
            if (first_read_edge < 0) first_read_edge = edge_count;
          end else begin
            held_read_cycles++;
            drain_saw_hold = 1'b1;
          end
        end
        read_ring[edge_count % RING] = reads_done;

        // deposit of the beat broadcast three edges ago
        deposit_beat(pipe[2]);
        if (pipe[2].boundary) begin
          finish_frame(edge_count, pipe[2].carry_kind, pipe[2].carry_arg);
          totals_restart = 1'b1;
        end

        // carry-in, valid only for the tile's capture at Eb+3 when garbage_cin is set
        if (edge_count == cin_edge) cin_data <= cin_next;
        else if (garbage_cin) cin_data <= random_carry_word();

        // hold, planned two edges ahead for the clipper's count
        hold_ring[(edge_count + 2) % RING] = next_hold();
        px_hold <= hold_ring[edge_count % RING];

        // broadcast register
        issue = choose_beat(edge_count);
        bc_valid <= issue.valid;
        bc_sign <= issue.sign;
        bc_x <= issue.x;
        bc_y <= issue.y;
        bc_boundary <= issue.boundary;
        pipe[2] = pipe[1];
        pipe[1] = pipe[0];
        pipe[0] = issue;
      end
    end
  end

  // RESET ASSERTION
  // Every flop of the tile clears as the reset falls, in either mode, so the outputs must be
  // quiet long before the next clock edge. This is judged only once the tile has run: from a
  // random start its synchronized reset may already be low, and then its flops see no falling
  // edge and clear at the first clock edge instead.
  always @(negedge rst_core_n) begin
    bit judged;
    judged = tile_running;
    tile_running = 1'b0;
    #(period_ns * 0.02);
    if (judged && !rst_core_n && (px_valid !== 1'b0 || tot_data !== '0)) begin
      fail($sformatf("band %0d: px_valid %b and tot_data %h just after reset was asserted (test_mode %b, cycle %0d)",
                     band, px_valid, tot_data, test_mode, edge_count));
    end
  end

  // STIMULUS
  rect_t frame_rects[$];

  function automatic beat_t corner_beat(int xa, int ya, bit sa, int xb, int yb, bit sb);
    beat_t b = idle_beat();
    int xs [2] = '{xa, xb};
    int ys [2] = '{ya, yb};
    bit ss [2] = '{sa, sb};
    for (int n = 0; n < 2; n++) begin
      if (xs[n] < QP_WIDTH && ys[n] < QP_HEIGHT) begin
        b.valid[n] = 1'b1;
        b.sign[n] = ss[n];
        b.x[8*n +: 8] = 8'(xs[n]);
        b.y[7*n +: 7] = 7'(ys[n]);
      end
    end
    return b;
  endfunction

  function automatic int clip(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  // end coordinate in (from, limit], often thin or reaching the limit
  function automatic int random_end(int from, int limit);
    int pick = below(100);
    if (pick < 20) return limit;
    if (pick < 45) return clip(from + range(1, 4), from + 1, limit);
    if (pick < 75) return clip(from + range(1, 24), from + 1, limit);
    return range(from + 1, limit);
  endfunction

  function automatic int random_x0();
    int pick = below(100);
    if (pick < 10) return 0;
    if (pick < 25) return range(QP_WIDTH - 8, QP_WIDTH - 1);
    return below(QP_WIDTH);
  endfunction

  // start in y, often on the band's edges
  function automatic int random_y0();
    int pick = below(100);
    if (pick < 10) return 0;
    if (pick < 35) return clip(32 * band + range(-5, 3), 0, QP_HEIGHT - 1);
    if (pick < 55) return clip(32 * band + 32 + range(-5, 3), 0, QP_HEIGHT - 1);
    return below(QP_HEIGHT);
  endfunction

  function automatic int random_y1(int y0);
    int pick = below(100);
    int edge_y;
    if (pick < 30) begin
      edge_y = (pick < 15 ? 32 * band : 32 * band + 32) + range(-4, 4);
      if (edge_y > y0 && edge_y <= QP_HEIGHT) return edge_y;
    end
    return random_end(y0, QP_HEIGHT);
  endfunction

  function automatic rect_t random_rect();
    rect_t r;
    r.x0 = random_x0();
    r.x1 = random_end(r.x0, QP_WIDTH);
    r.y0 = random_y0();
    r.y1 = random_y1(r.y0);
    return r;
  endfunction

  // a rectangle with a corner in the band's last two columns, deposited first after a boundary
  function automatic rect_t late_column_rect();
    rect_t r;
    r.x0 = range(QP_WIDTH - 8, QP_WIDTH - 1);
    r.x1 = chance(50) ? QP_WIDTH : range(r.x0 + 1, QP_WIDTH);
    r.y0 = range(32 * band, 32 * band + 31);
    r.y1 = random_y1(r.y0);
    return r;
  endfunction

  // under two pixels wide, across one row boundary of the band or next to it
  function automatic rect_t small_rect();
    rect_t r;
    int row = clip(8 * band + range(-1, 7), 0, FRAME_ROWS - 2);
    r.x0 = below(QP_WIDTH);
    r.x1 = clip(r.x0 + range(1, 6), r.x0 + 1, QP_WIDTH);
    r.y0 = 4 * row + below(4);
    r.y1 = 4 * row + 4 + below(4);
    return r;
  endfunction

  // a rectangle whose corners deposit nothing into the band
  function automatic rect_t outside_rect();
    rect_t r;
    int pick;
    r.x0 = random_x0();
    r.x1 = random_end(r.x0, QP_WIDTH);
    forever begin
      pick = below(3);
      if (pick == 0 && band > 0) begin
        r.y0 = range(0, 32 * band - 5);
        r.y1 = range(r.y0 + 1, 32 * band - 4);
        return r;
      end
      if (pick == 1 && band < TILES - 1) begin
        r.y0 = range(32 * band + 32, QP_HEIGHT - 1);
        r.y1 = random_end(r.y0, QP_HEIGHT);
        return r;
      end
      if (pick == 2 && band > 0) begin
        r.y0 = range(0, 32 * band - 4);
        r.y1 = range(32 * band + 32, QP_HEIGHT);
        return r;
      end
    end
  endfunction

  function automatic rect_t make_rect(int x0, int y0, int x1, int y1);
    rect_t r;
    r.x0 = x0;
    r.y0 = y0;
    r.x1 = x1;
    r.y1 = y1;
    return r;
  endfunction

  task automatic push_gap(int gap_pct);
    while (gap_pct > 0 && chance(gap_pct)) beat_queue.push_back(idle_beat());
  endtask

  // lone corners with free signs, as a stress of the accumulate path
  task automatic push_noise(int count);
    repeat (count) begin
      beat_t b = idle_beat();
      for (int n = 0; n < 2; n++) begin
        if (chance(80)) begin
          b.valid[n] = 1'b1;
          b.x[8*n +: 8] = 8'(below(QP_WIDTH));
          b.y[7*n +: 7] = 7'(chance(50) ? clip(32 * band + range(-4, 35), 0, QP_HEIGHT - 1) : below(QP_HEIGHT));
        end
      end
      beat_queue.push_back(b);
    end
  endtask

  // broadcast frame_rects as the clipper does, then the frame end
  task automatic push_frame(int placement, int carry_kind, int carry_arg, int gap_pct);
    int count = frame_rects.size();
    beat_t closing;
    for (int i = 0; i < count; i++) begin
      rect_t r = frame_rects[i];
      beat_t first = corner_beat(r.x0, r.y0, 1'b0, r.x1, r.y0, 1'b1);
      beat_t second = corner_beat(r.x0, r.y1, 1'b1, r.x1, r.y1, 1'b0);

      // The interface takes any two corners a beat. Diagonal pairs put the two corners of a beat
      // on different rows, in either order, so that one corner's top row can meet the other's
      // bottom row on a shared column.
      if (diagonal_pct > 0 && chance(diagonal_pct)) begin
        first = chance(50) ? corner_beat(r.x0, r.y0, 1'b0, r.x1, r.y1, 1'b0)
                           : corner_beat(r.x1, r.y1, 1'b0, r.x0, r.y0, 1'b0);
        second = chance(50) ? corner_beat(r.x0, r.y1, 1'b1, r.x1, r.y0, 1'b1)
                            : corner_beat(r.x1, r.y0, 1'b1, r.x0, r.y1, 1'b1);
        if (chance(50)) begin
          beat_t swap = first;
          first = second;
          second = swap;
        end
      end
      push_gap(gap_pct);
      beat_queue.push_back(first);
      push_gap(gap_pct);
      if (i == count - 1 && placement == BOUNDARY_MERGED) begin
        second.boundary = 1'b1;
        second.carry_kind = carry_kind;
        second.carry_arg = carry_arg;
      end
      beat_queue.push_back(second);
    end
    if (count == 0 || placement == BOUNDARY_ALONE) begin
      push_gap(gap_pct);
      closing = idle_beat();
      closing.boundary = 1'b1;
      closing.carry_kind = carry_kind;
      closing.carry_arg = carry_arg;
      beat_queue.push_back(closing);
    end
    frame_rects.delete();
  endtask

  task automatic wait_queue_below(int size);
    while (beat_queue.size() > size) @(negedge clk_core);
  endtask

  task automatic wait_drained();
    int start = edge_count;
    while (beat_queue.size() != 0 || pipe[0].boundary || pipe[1].boundary || pipe[2].boundary ||
           pipe[0].valid != 0 || pipe[1].valid != 0 || pipe[2].valid != 0 ||
           drain_left != 0 || expected.size() != 0) begin
      @(negedge clk_core);
      if (edge_count - start > 20000) begin
        if (expected.size() != 0) begin
          fail($sformatf("frame %0d band %0d column %0d row %0d: beat never came",
                         expected[0].frame, band, expected[0].column, BAND_ROWS * band + 4 * expected[0].half));
        end else begin
          fail($sformatf("band %0d: broadcast or drain did not finish", band));
        end
        return;
      end
    end
    // any further beat would be an extra one
    repeat (BEATS + 16) @(negedge clk_core);
  endtask

  // asynchronous assertion at a random point of the cycle, band changed while in reset
  task automatic reset_tile(int new_band, int edges, bit probe = 1'b0, bit on_beat = 1'b0);
    @(negedge clk_core);
    if (on_beat) begin
      int waited = 0;
      while (!px_valid && waited < 4 * BEATS) begin
        @(negedge clk_core);
        waited++;
      end
    end else if (chance(50)) begin
      @(posedge clk_core);
    end
    #(period_ns * (0.05 + 0.4 * below(100) / 100.0));
    if (on_beat && px_valid) resets_on_beat++;
    rst_core_n = 1'b0;
    band_id = 2'(new_band);
    band = new_band;
    frames_in_band = 0;
    repeat (edges) @(posedge clk_core);
    @(negedge clk_core);
    release_probe = probe && !test_mode;
    rst_core_n = 1'b1;
    while (!(test_mode ? rst_core_n : top_sync[1])) @(negedge clk_core);
    release_probe = 1'b0;
  endtask

  // a reset pulse that no clock edge sees, in a cycle a given number of edges from now
  task automatic pulse_reset(int edges);
    repeat (edges) @(posedge clk_core);
    #(period_ns * (0.1 + 0.3 * below(100) / 100.0));
    if (px_valid) pulses_on_beat++;
    rst_core_n = 1'b0;
    frames_in_band = 0;
    #(period_ns * 0.15);
    rst_core_n = 1'b1;
    pulses++;
    while (!(test_mode ? rst_core_n : top_sync[1])) @(negedge clk_core);
  endtask

  task automatic random_frame(int max_rects, int gap_pct);
    int count = below(max_rects + 1);
    int carry_pick = below(100);
    int kind = carry_pick < 30 ? CARRY_TRUE : carry_pick < 70 ? CARRY_NEAR :
               carry_pick < 85 ? CARRY_RANDOM : carry_pick < 90 ? CARRY_ZERO : CARRY_TARGET;
    repeat (count) frame_rects.push_back(random_rect());
    if (diagonal_pct > 0) repeat (below(7)) frame_rects.push_back(small_rect());
    if (chance(15)) push_noise(range(1, 6));
    push_frame(chance(50) ? BOUNDARY_MERGED : BOUNDARY_ALONE, kind, 0, gap_pct);
  endtask

  // TESTS
  task automatic test_single();
    for (int k = 0; k < TILES; k++) begin
      reset_tile(k, 4);
      frame_rects.push_back(make_rect(13, k > 0 ? 32 * k - 2 : 1, 4 * (W - 1) + 2, 32 * k + 27));
      push_frame(BOUNDARY_ALONE, CARRY_TRUE, 0, 0);
      push_frame(BOUNDARY_ALONE, CARRY_ZERO, 0, 0);
      wait_drained();
    end
  endtask

  task automatic test_random();
    garbage_cin = 1'b1;
    diagonal_pct = 40;
    for (int k = 0; k < TILES; k++) begin
      reset_tile(k, range(1, 4));
      repeat (14) begin
        random_frame(chance(20) ? 48 : 14, chance(50) ? 0 : range(5, 40));
        wait_queue_below(40);
      end

      // frames of small rectangles in diagonal pairs, with true carries so that pixels stay
      // below the clamp
      diagonal_pct = 100;
      repeat (10) begin
        repeat (range(10, 20)) frame_rects.push_back(small_rect());
        push_frame(chance(50) ? BOUNDARY_MERGED : BOUNDARY_ALONE, CARRY_TRUE, 0, chance(50) ? 0 : 20);
        wait_queue_below(40);
      end
      diagonal_pct = 40;
      wait_drained();
    end
  endtask

  task automatic test_hold();
    garbage_cin = 1'b1;
    hold_style = 1;
    for (int k = 0; k < TILES; k++) begin
      reset_tile(k, 2);
      for (int f = 0; f < 16; f++) begin
        hold_start_pct = (f % 4 == 3) ? 40 : 12;
        if (f == 6) hold_request = range(100, 250);
        frame_rects.push_back(late_column_rect());
        repeat (below(W + 8)) frame_rects.push_back(random_rect());
        push_frame(chance(60) ? BOUNDARY_MERGED : BOUNDARY_ALONE, CARRY_NEAR, 0, 0);
        wait_queue_below(2 * BEATS);
      end
      wait_drained();
    end
    if (tight_after_hold == 0 || longest_hold < 100) begin
      fail($sformatf("hold run exercised too little: %0d boundaries at exactly 2W unheld cycles after a hold, longest hold %0d",
                     tight_after_hold, longest_hold));
    end
  endtask

  task automatic test_carry();
    int fills [6] = '{255, 128, 127, 1, 0, 170};
    garbage_cin = 1'b1;
    for (int k = 0; k < TILES; k++) begin
      reset_tile(k, 3);

      // full-frame stacks around the modulo-256 wrap
      foreach (fills[i]) begin
        int layers = (i % 3 == 0) ? 15 : (i % 3 == 1) ? 16 : 17;
        repeat (layers) frame_rects.push_back(make_rect(0, 0, QP_WIDTH, QP_HEIGHT));
        push_frame(BOUNDARY_MERGED, CARRY_TRUE, 0, 0);
      end

      // the band covered by stacks, carry filled with edge values
      foreach (fills[i]) begin
        repeat (range(1, 17)) frame_rects.push_back(make_rect(0, 32 * k, QP_WIDTH, 32 * k + 32));
        repeat (below(4)) frame_rects.push_back(random_rect());
        push_frame(BOUNDARY_ALONE, CARRY_FILL, fills[i], 0);
      end

      // carries that land pixels on 0, 15, 16, 17 and 255
      repeat (8) begin
        repeat (range(2, 12)) frame_rects.push_back(random_rect());
        push_frame(BOUNDARY_MERGED, CARRY_TARGET, 0, 0);
        wait_queue_below(40);
      end
      repeat (6) begin
        repeat (range(2, 12)) frame_rects.push_back(random_rect());
        push_frame(BOUNDARY_ALONE, CARRY_NEAR, 0, 0);
      end
      wait_drained();
    end
  endtask

  task automatic test_empty_band();
    garbage_cin = 1'b1;
    for (int k = 0; k < TILES; k++) begin
      reset_tile(k, 2);
      for (int pair = 0; pair < 6; pair++) begin
        // frame f deposits into the band up to and in its boundary beat
        repeat (range(1, 8)) frame_rects.push_back(random_rect());
        frame_rects.push_back(make_rect(range(0, QP_WIDTH - 1), 32 * k + range(0, 31), QP_WIDTH, QP_HEIGHT));
        frame_rects.push_back(make_rect(range(0, 40), 32 * k + range(0, 15), range(60, QP_WIDTH), 32 * k + range(16, 31)));
        push_frame(BOUNDARY_MERGED, CARRY_NEAR, 0, 0);

        // frame f+1 starts on the next beat and deposits nothing into the band
        case (pair % 3)
          0: ;
          1: begin
            if (k > 0 || chance(50)) repeat (range(1, 10)) frame_rects.push_back(outside_rect());
          end
          default: begin
            if (k < TILES - 1) repeat (range(1, 3)) frame_rects.push_back(outside_rect());
          end
        endcase
        push_frame(chance(50) ? BOUNDARY_MERGED : BOUNDARY_ALONE, CARRY_TRUE, 0, 0);

        // frames that deposit only in their first beat, then only in their boundary beat
        frame_rects.push_back(make_rect(range(0, 20), 32 * k + range(0, 28), range(40, QP_WIDTH),
                                        clip(32 * k + 32 + range(0, 8), 0, QP_HEIGHT)));
        push_frame(BOUNDARY_ALONE, CARRY_NEAR, 0, 0);
        frame_rects.push_back(make_rect(range(0, 20), k > 0 ? range(0, 32 * k - 4) : 0, range(40, QP_WIDTH),
                                        32 * k + range(1, 31)));
        push_frame(BOUNDARY_MERGED, CARRY_NEAR, 0, 0);
        push_frame(BOUNDARY_ALONE, CARRY_ZERO, 0, 0);
        wait_drained();
      end
    end
    if (empty_totals_checked < 2 * TILES * 6) begin
      fail($sformatf("empty_band run checked only %0d all-zero totals at Eb+1", empty_totals_checked));
    end
  endtask

  task automatic test_reset();
    int frames_seen;
    garbage_cin = 1'b1;
    for (int k = 0; k < TILES; k++) begin
      reset_tile(k, range(1, 5));
      random_frame(10, 0);
      random_frame(10, 0);
      wait_drained();

      // mid-frame, banks holding deposits
      repeat (6) frame_rects.push_back(random_rect());
      push_frame(BOUNDARY_ALONE, CARRY_NEAR, 0, 0);
      repeat (range(2, 10)) frame_rects.push_back(random_rect());
      push_frame(BOUNDARY_ALONE, CARRY_NEAR, 0, 0);
      while (frames_in_band < 3) @(negedge clk_core);
      repeat (range(2, 8)) @(negedge clk_core);
      reset_tile(k, range(1, 5), 1'b1);
      random_frame(12, 0);
      random_frame(12, 0);
      wait_drained();

      // near a boundary: during the carry capture and the first reads
      for (int offset = -3; offset <= 5; offset += 2) begin
        repeat (range(4, 12)) frame_rects.push_back(random_rect());
        push_frame(BOUNDARY_MERGED, CARRY_NEAR, 0, 0);
        repeat (range(4, 12)) frame_rects.push_back(random_rect());
        push_frame(BOUNDARY_MERGED, CARRY_NEAR, 0, 0);
        frames_seen = frames_in_band;
        while (frames_in_band == frames_seen) @(negedge clk_core);
        while (last_boundary_issue < last_eb) @(negedge clk_core);
        while (edge_count < last_boundary_issue + 3 + offset) @(negedge clk_core);
        reset_tile(k, 1, 1'b1);
        random_frame(8, 0);
        random_frame(8, 0);
        wait_drained();
      end

      // in a held drain, with beats of read columns still to come
      hold_style = 1;
      hold_start_pct = 30;
      repeat (3) random_frame(12, 0);
      frames_seen = frames_in_band;
      while (frames_in_band < frames_seen + 2) @(negedge clk_core);
      repeat (range(5, 40)) @(negedge clk_core);
      reset_tile(k, range(1, 3));
      random_frame(12, 0);
      random_frame(12, 0);
      wait_drained();
      hold_style = 0;

      // on a px beat, then a pulse in a drain
      repeat (2) random_frame(12, 0);
      reset_tile(k, range(1, 3), 1'b0, 1'b1);
      frames_seen = frames_in_band;
      repeat (2) random_frame(12, 0);
      while (frames_in_band == frames_seen) @(negedge clk_core);
      pulse_reset(range(6, BEATS));
      random_frame(12, 0);
      wait_drained();
    end

    // scan mode bypasses both reset synchronizers, so the first beat after release counts
    rst_core_n = 1'b0;
    @(negedge clk_core);
    test_mode = 1'b1;
    reset_tile(2, 2);
    frame_rects.push_back(make_rect(range(0, QP_WIDTH - 2), 32 * band + range(0, 30), QP_WIDTH, QP_HEIGHT));
    push_frame(BOUNDARY_MERGED, CARRY_NEAR, 0, 0);
    random_frame(12, 0);
    wait_drained();

    // In scan mode the tile's reset follows the port, so a pulse between two edges must clear
    // every flop. Pulses on four successive cycles of an unheld drain meet both phases of the
    // column reads.
    for (int offset = 0; offset < 6; offset++) begin
      repeat (range(4, 10)) frame_rects.push_back(random_rect());
      push_frame(BOUNDARY_MERGED, CARRY_NEAR, 0, 0);
      repeat (range(4, 10)) frame_rects.push_back(random_rect());
      push_frame(BOUNDARY_ALONE, CARRY_NEAR, 0, 0);
      frames_seen = frames_in_band;
      while (frames_in_band == frames_seen) @(negedge clk_core);
      if (offset < 4) pulse_reset(W / 2 + offset);
      else reset_tile(offset - 2, range(1, 3), 1'b0, 1'b1);
      random_frame(8, 0);
      wait_drained();
    end
    rst_core_n = 1'b0;
    @(negedge clk_core);
    test_mode = 1'b0;
    reset_tile(1, 2);
    random_frame(12, 0);
    wait_drained();
  endtask

  task automatic test_back_to_back();
    garbage_cin = 1'b1;
    for (int k = 0; k < TILES; k++) begin
      reset_tile(k, 2);
      for (int f = 0; f < 16; f++) begin
        int count;
        case (f % 8)
          0: count = 0;
          1: count = 1;
          2: count = W;
          3: count = W + range(1, 6);
          4: count = range(2, W - 2);
          5: count = W - 1;
          6: count = W;
          default: count = range(W / 2, W + 2);
        endcase
        if (count > 0) begin
          frame_rects.push_back(late_column_rect());
          repeat (count - 1) frame_rects.push_back(random_rect());
        end
        push_frame((f % 8 == 5) ? BOUNDARY_ALONE : (f % 8 == 4 || f % 8 == 7) && chance(50) ?
                   BOUNDARY_ALONE : BOUNDARY_MERGED, CARRY_NEAR, 0, 0);
      end
      wait_drained();
    end
    if (exact_gaps < 6 * TILES) begin
      fail($sformatf("back_to_back run had only %0d boundaries exactly 2W cycles apart", exact_gaps));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (rng_state == 0) rng_state = 1;
    repeat (3) void'(rnd());

    #1;
    rst_core_n = 1'b0;
    band_id = 2'd0;
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    while (!top_active) @(negedge clk_core);

    case (test_name)
      "single": test_single();
      "random": test_random();
      "hold": test_hold();
      "carry": test_carry();
      "empty_band": test_empty_band();
      "reset": test_reset();
      "back_to_back": test_back_to_back();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s seed %0d: %0d frames, %0d beats checked, %0d resets, %0d all-zero totals at Eb+1",
             test_name, seed, frames_done, beats_checked, resets_done, empty_totals_checked);
    $display("boundaries: %0d held back, %0d at exactly 2W unheld cycles (%0d after a hold), %0d exactly 2W apart",
             held_boundaries, tight_boundaries, tight_after_hold, exact_gaps);
    $display("hold: %0d held drain cycles, longest hold %0d cycles; %0d release probes", held_read_cycles,
             longest_hold, probes_sent);
    $display("reset: %0d assertions on a px beat, %0d pulses between edges (%0d on a px beat)", resets_on_beat,
             pulses, pulses_on_beat);
    if (beats_checked == 0) fail("no px beat was checked");
    if (test_name == "reset" && probes_sent < 2 * TILES) fail($sformatf("reset run sent only %0d release probes", probes_sent));
    if (test_name == "reset" && (resets_on_beat < TILES + 2 || pulses_on_beat < TILES)) begin
      fail($sformatf("reset run asserted reset on only %0d px beats, and %0d of %0d pulses met a beat",
                     resets_on_beat, pulses_on_beat, pulses));
    end
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(5ms);
    fail("watchdog: simulation time limit");
    $finish;
  end

endmodule
