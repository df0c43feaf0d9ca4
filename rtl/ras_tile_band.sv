// Filling and draining banks of the band's 8-bit deltas.
module ras_tile_band
  import ras_pkg::*;
#(
  localparam int GROUPS = (FRAME_COLS + 7) / 8,
  localparam int WEIGHT_BITS = 7
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // DECODE REGISTERS
  input  logic [GROUPS-1:0] boundary,
  input  logic [BAND_ROWS-1:0] row_hit,
  input  logic [GROUPS-1:0][1:0][1:0][3:0] slot_column,
  input  logic [GROUPS-1:0][1:0][1:0][BAND_ROWS-1:0][WEIGHT_BITS-1:0] slot_weight,

  // DRAIN
  input  logic read,                                        // column 0 of the draining bank leaves at the next edge
  output logic [BAND_ROWS-1:0][DELTA_BITS-1:0] read_column
);

  // The banks swap by contents: at the boundary's deposit edge the filling
  // bank, with that edge's deposits, moves into the draining bank and the
  // filling bank clears. The drain then shifts its bank one column toward
  // column 0 on each read, with zeros entering at column W - 1, so a column
  // is cleared as it is read and the drain needs no column multiplexer.
  for (genvar r = 0; r < BAND_ROWS; r++) begin : g_row
    logic filling_clock;
    logic draining_clock;
    logic [FRAME_COLS-1:0][DELTA_BITS-1:0] filling;
    logic [FRAME_COLS-1:0][DELTA_BITS-1:0] draining;
    logic [FRAME_COLS-1:0][DELTA_BITS-1:0] deposit_sum;
    logic [FRAME_COLS-1:0][DELTA_BITS-1:0] filling_next;
    logic [FRAME_COLS-1:0][DELTA_BITS-1:0] draining_next;
    logic [FRAME_COLS-1:0][DELTA_BITS-1:0] draining_shifted;

    // The gate is open in reset. A reset held low from power-up gives the
    // flops no falling edge, so a two-state simulation clears the bank only
    // on a clock edge.
    ras_clock_gate u_filling_gate (
      .clk       (clk),
      .enable    (row_hit[r] | boundary[0] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (filling_clock)
    );

    ras_clock_gate u_draining_gate (
      .clk       (clk),
      .enable    (read | boundary[0]),
      .scan_en   (scan_en),
      .gated_clk (draining_clock)
    );

    assign draining_shifted = {DELTA_BITS'(0), draining[FRAME_COLS-1:1]};

    // PIXEL ADDERS
    always_comb begin
      for (int c = 0; c < FRAME_COLS; c++) begin
        logic [WEIGHT_BITS-1:0] weight;
        weight = ({WEIGHT_BITS{slot_column[c / 8][c % 2][0][(c % 8) / 2]}} & slot_weight[c / 8][c % 2][0][r])
               | ({WEIGHT_BITS{slot_column[c / 8][c % 2][1][(c % 8) / 2]}} & slot_weight[c / 8][c % 2][1][r]);
        deposit_sum[c] = filling[c] + {{(DELTA_BITS - WEIGHT_BITS){weight[WEIGHT_BITS-1]}}, weight};
        filling_next[c] = deposit_sum[c] & {DELTA_BITS{~boundary[c / 8]}};
        draining_next[c] = boundary[c / 8] ? deposit_sum[c] : draining_shifted[c];
      end
    end

    // BANKS
    always_ff @(posedge filling_clock or negedge rst_n) begin
      if (!rst_n) begin
        filling <= '0;
      end else begin
        filling <= filling_next;
      end
    end

    always_ff @(posedge draining_clock or negedge rst_n) begin
      if (!rst_n) begin
        draining <= '0;
      end else begin
        draining <= draining_next;
      end
    end

    assign read_column[r] = draining[0];
  end

endmodule
