`timescale 1ns/1ps

module ras_tile_scan_tb;

  localparam int CHAINS = 8;

  // PORTS
  // Shift mode: test_mode high, the reset held inactive, functional inputs
  // at 0 and the clock at 25 MHz.
  logic clk_core = 1'b0;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [135:0] tot_data;
  logic px_valid;
  logic [19:0] px_data;

  ras_tile dut (
    .clk_core    (clk_core),
    .rst_core_n  (1'b1),
    .test_mode   (1'b1),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .band_id     (2'd0),
    .bc_valid    (2'd0),
    .bc_sign     (2'd0),
    .bc_x        (16'd0),
    .bc_y        (14'd0),
    .bc_boundary (1'b0),
    .tot_data    (tot_data),
    .cin_data    (136'd0),
    .px_hold     (1'b0),
    .px_valid    (px_valid),
    .px_data     (px_data)
  );

  always #20 clk_core = !clk_core;

  scan_shift_check #(.LEVEL("ras_tile"), .CHAINS(CHAINS)) u_check (
    .clk      (clk_core),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
