`timescale 1ns/1ps

module ras_tile_xstate_tb;

  import ras_pkg::*;

  localparam int W = FRAME_COLS;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 800;
  localparam int RESET_CYCLES = 8;
  localparam int DRAIN_GAP = 2 * W + 10;        // unheld cycles from a boundary to the next
  localparam int REPORT_LIMIT = 10;

  // PORTS
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in = '0;
  logic [TILE_CHAINS-1:0] scan_out;
  logic [1:0] band_id = 2'd1;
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

  always #3.225 clk_core = !clk_core;

  // PSEUDO-RANDOM SOURCE
  int unsigned rng_state = 32'h1d87_2b41;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int below(int n);
    return int'(rnd() % n);
  endfunction

  // CHECKER
  // Every output is sampled on the falling edge, half a cycle after the
  // registers that drive it have changed.
  bit checking = 1'b0;
  string phase = "power-up";
  int cycles_checked = 0;
  int control_bad = 0;
  int totals_bad = 0;
  int pixels_bad = 0;
  int reports = 0;
  int pixel_beats = 0;
  int boundaries = 0;

  function automatic void report(string what);
    if (reports < REPORT_LIMIT) begin
      $display("XSTATE %0t %s: %s", $realtime, phase, what);
    end
    reports++;
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      cycles_checked++;
      if ($isunknown({px_valid, scan_out})) begin
        control_bad++;
        report($sformatf("control output undefined: px_valid=%b scan_out=%b", px_valid, scan_out));
      end
      if ($isunknown(tot_data)) begin
        totals_bad++;
        report($sformatf("tot_data undefined: %h", tot_data));
      end
      if (px_valid === 1'b1 && $isunknown(px_data)) begin
        pixels_bad++;
        report($sformatf("px_data undefined while px_valid: %h", px_data));
      end
      if (px_valid === 1'b1) begin
        pixel_beats++;
      end
    end
  end

  // STIMULUS
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
      bc_valid = '0;
      bc_boundary = 1'b0;
      px_hold = 1'b0;
    end
  endtask

  // Random corners and boundaries. A boundary waits until the drain has had
  // its 2W unheld cycles, as the clipper makes it wait at the top.
  int unheld = DRAIN_GAP;

  task automatic traffic(int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
      for (int n = 0; n < 2; n++) begin
        bc_valid[n] = below(100) < 70;
        bc_sign[n] = below(2);
        bc_x[8*n +: 8] = 8'(below(4 * W));
        bc_y[7*n +: 7] = 7'(below(128));
      end
      bc_boundary = 1'b0;
      if (unheld >= DRAIN_GAP && below(100) < 5) begin
        bc_boundary = 1'b1;
        boundaries++;
        unheld = 0;
      end
      px_hold = below(100) < 15;
      if (!px_hold) begin
        unheld++;
      end
      for (int word = 0; word < 8 * W; word += 32) begin
        cin_data[word +: 32] = rnd();
      end
    end
    idle(DRAIN_GAP * 2);
    unheld = DRAIN_GAP;
  endtask

  task automatic pulse_reset(int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    int expected_beats;
    string failure;

    // Power-up: every register starts unknown, and the reset is applied
    // with the clock running. Checks start once it has been low four cycles.
    repeat (4) @(negedge clk_core);
    checking = 1'b1;
    repeat (RESET_CYCLES - 4) @(negedge clk_core);
    rst_core_n = 1'b1;

    phase = "idle after power-up reset";
    idle(IDLE_CYCLES);
    phase = "traffic";
    traffic(TRAFFIC_CYCLES);

    // A reset in the middle of traffic, with the clock running.
    phase = "traffic into reset";
    fork
      traffic(TRAFFIC_CYCLES / 4);
      begin
        repeat (TRAFFIC_CYCLES / 8) @(negedge clk_core);
        pulse_reset(RESET_CYCLES);
      end
    join
    phase = "idle after reset";
    idle(IDLE_CYCLES);
    phase = "traffic after reset";
    traffic(TRAFFIC_CYCLES);

    checking = 1'b0;
    $display("XSTATE cycles checked: %0d, boundaries: %0d, pixel beats: %0d", cycles_checked, boundaries, pixel_beats);
    $display("XSTATE control outputs (px_valid, scan_out): %0d cycles undefined", control_bad);
    $display("XSTATE column totals (tot_data): %0d cycles undefined", totals_bad);
    $display("XSTATE pixel data while px_valid (px_data): %0d cycles undefined", pixels_bad);

    // The traffic must have reached the drain, or the check saw too little.
    expected_beats = 2 * W * 4;
    if (control_bad + totals_bad + pixels_bad > 0) begin
      failure = $sformatf("undefined outputs in %0d cycles", control_bad + totals_bad + pixels_bad);
    end
    if (pixel_beats < expected_beats) begin
      failure = {failure == "" ? "" : {failure, ", "},
                 $sformatf("only %0d pixel beats, at least %0d expected", pixel_beats, expected_beats)};
    end
    if (failure != "") begin
      $display("XSTATE FAIL ras_tile: %s", failure);
      $error("%s", failure);
    end else begin
      $display("XSTATE PASS ras_tile");
    end
    $finish;
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #1ms;
    $display("XSTATE FAIL ras_tile: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
