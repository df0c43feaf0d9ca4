// Rasterizer tile for one 8-row band of the frame.
module ras_tile
  import ras_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,

  // SCAN
  input  logic test_mode,
  input  logic scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out,

  input  logic [1:0] band_id,

  // BROADCAST
  input  logic [1:0]  bc_valid,
  input  logic [1:0]  bc_sign,
  input  logic [15:0] bc_x,
  input  logic [13:0] bc_y,
  input  logic        bc_boundary,

  // CARRY NETWORK
  output logic [DELTA_BITS*FRAME_COLS-1:0] tot_data,
  input  logic [DELTA_BITS*FRAME_COLS-1:0] cin_data,

  // PIXEL BEATS
  input  logic px_hold,
  output logic px_valid,
  output logic [4*PIXEL_BITS-1:0] px_data
);

  localparam int GROUPS = (FRAME_COLS + 7) / 8;
  localparam int WEIGHT_BITS = 7;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESET
  // The core reset is synchronized again here, so that all four tiles leave
  // reset on the same edge.
  logic rst_n;

  ras_reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_n)
  );

  // PORT REGISTERS
  logic [1:0] band;
  logic hold;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      band <= '0;
      hold <= 1'b0;
    end else begin
      band <= band_id;
      hold <= px_hold;
    end
  end

  // DECODE
  logic [GROUPS-1:0] boundary;
  logic [BAND_ROWS-1:0] row_hit;
  logic [GROUPS-1:0][1:0][1:0][3:0] slot_column;
  logic [GROUPS-1:0][1:0][1:0][BAND_ROWS-1:0][WEIGHT_BITS-1:0] slot_weight;
  logic [GROUPS-1:0][1:0][1:0][WEIGHT_BITS-1:0] slot_total;

  ras_tile_decode u_decode (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .band        (band),
    .bc_valid    (bc_valid),
    .bc_sign     (bc_sign),
    .bc_x        (bc_x),
    .bc_y        (bc_y),
    .bc_boundary (bc_boundary),
    .boundary    (boundary),
    .row_hit     (row_hit),
    .slot_column (slot_column),
    .slot_weight (slot_weight),
    .slot_total  (slot_total)
  );

  // BANKS
  logic read;
  logic [BAND_ROWS-1:0][DELTA_BITS-1:0] read_column;

  ras_tile_band u_band (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .boundary    (boundary),
    .row_hit     (row_hit),
    .slot_column (slot_column),
    .slot_weight (slot_weight),
    .read        (read),
    .read_column (read_column)
  );

  // COLUMN TOTALS
  ras_tile_totals u_totals (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .boundary    (boundary[0]),
    .slot_column (slot_column),
    .slot_total  (slot_total),
    .tot_data    (tot_data)
  );

  // DRAIN
  ras_tile_drain u_drain (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .boundary    (boundary[0]),
    .hold        (hold),
    .cin_data    (cin_data),
    .read        (read),
    .read_column (read_column),
    .px_valid    (px_valid),
    .px_data     (px_data)
  );

endmodule
