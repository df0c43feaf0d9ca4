// Broadcast input register and the decode of each corner into row weights and column selects.
module ras_tile_decode
  import ras_pkg::*;
#(
  localparam int GROUPS = (FRAME_COLS + 7) / 8,
  localparam int WEIGHT_BITS = 7
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] band,

  // BROADCAST
  input  logic [1:0]  bc_valid,
  input  logic [1:0]  bc_sign,
  input  logic [15:0] bc_x,
  input  logic [13:0] bc_y,
  input  logic        bc_boundary,

  // DECODE REGISTERS
  // A corner touches one even and one odd column. Each parity has two slots,
  // and a second corner on the same column as the first is added into slot 0,
  // so a pixel sees two slots and adds one weight.
  output logic [GROUPS-1:0] boundary,                                          // the banks swap after the next edge
  output logic [BAND_ROWS-1:0] row_hit,                                        // rows that take a deposit at the next edge
  output logic [GROUPS-1:0][1:0][1:0][3:0] slot_column,                        // group, parity, slot: one-hot column
  output logic [GROUPS-1:0][1:0][1:0][BAND_ROWS-1:0][WEIGHT_BITS-1:0] slot_weight,
  output logic [GROUPS-1:0][1:0][1:0][WEIGHT_BITS-1:0] slot_total              // sum of the slot's weights in the band
);

  // INPUT REGISTER
  logic [1:0] in_valid;
  logic [1:0] in_sign;
  logic [1:0][7:0] in_x;
  logic [1:0][6:0] in_y;
  logic in_boundary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_sign <= '0;
      in_x <= '0;
      in_y <= '0;
      in_boundary <= 1'b0;
    end else begin
      in_valid <= bc_valid;
      in_sign <= bc_sign;
      in_x <= bc_x;
      in_y <= bc_y;
      in_boundary <= bc_boundary;
    end
  end

  // CORNER SPANS
  // A weight is the product of an x span and a y span of 0 to 4 quarter
  // pixels, at most 16, so it fits six bits with its sign.
  localparam int CORNER_BITS = 6;

  function automatic logic [CORNER_BITS-1:0] signed_weight(
    input logic [2:0] x_span,
    input logic [2:0] y_span,
    input logic negative
  );
    logic [CORNER_BITS-1:0] magnitude;
    magnitude = {3'b000, x_span} * {3'b000, y_span};
    return negative ? -magnitude : magnitude;
  endfunction

  function automatic logic [WEIGHT_BITS-1:0] widen(input logic [CORNER_BITS-1:0] weight);
    return {weight[CORNER_BITS-1], weight};
  endfunction

  logic [1:0][5:0] column;
  logic [1:0][6:0] next_column;
  logic [1:0][4:0] row;
  logic [1:0][5:0] next_row;
  logic [1:0][2:0] right_span;
  logic [1:0][2:0] top_span;
  logic [1:0][2:0] bottom_span;
  logic [1:0] top_in_band;
  logic [1:0] bottom_in_band;
  logic [BAND_ROWS-1:0] row_hit_next;

  always_comb begin
    row_hit_next = '0;
    for (int n = 0; n < 2; n++) begin
      column[n] = in_x[n][7:2];
      next_column[n] = {1'b0, column[n]} + 7'd1;
      row[n] = in_y[n][6:2];
      next_row[n] = {1'b0, row[n]} + 6'd1;
      right_span[n] = {1'b0, in_x[n][1:0]};
      bottom_span[n] = {1'b0, in_y[n][1:0]};
      top_span[n] = 3'd4 - bottom_span[n];
      top_in_band[n] = in_valid[n] && row[n][4:3] == band;
      bottom_in_band[n] = in_valid[n] && next_row[n][5:3] == {1'b0, band};
      if (top_in_band[n]) begin
        row_hit_next[row[n][2:0]] = 1'b1;
      end
      if (bottom_in_band[n]) begin
        row_hit_next[next_row[n][2:0]] = 1'b1;
      end
    end
  end

  // WEIGHTS BY PARITY
  // Column p of a corner has the parity of p, and column p + 1 the other one.
  // The weights leave out the band, which only the selects below look at, so
  // that the adders start from the input register.
  logic [1:0][1:0][5:0] half;                                     // corner, parity: column / 2
  logic [1:0][1:0][CORNER_BITS-1:0] top_weight;
  logic [1:0][1:0][CORNER_BITS-1:0] bottom_weight;
  logic [1:0][1:0][CORNER_BITS-1:0] column_weight;                // top and bottom rows together

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      for (int parity = 0; parity < 2; parity++) begin
        logic [2:0] x_span;
        if (column[n][0] == parity[0]) begin
          half[n][parity] = {1'b0, column[n][5:1]};
          x_span = 3'd4 - right_span[n];
        end else begin
          half[n][parity] = next_column[n][6:1];
          x_span = right_span[n];
        end
        top_weight[n][parity] = signed_weight(x_span, top_span[n], in_sign[n]);
        bottom_weight[n][parity] = signed_weight(x_span, bottom_span[n], in_sign[n]);
        column_weight[n][parity] = signed_weight(x_span, 3'd4, in_sign[n]);
      end
    end
  end

  // SLOTS
  // Slot 0 of a parity holds the first corner and, on the same column, the
  // second; slot 1 holds the second corner on a column of its own. Every sum
  // of two weights is formed beside the row compares, and each row then
  // picks one.
  logic [1:0] shared;
  logic [1:0][1:0][5:0] slot_half;
  logic [1:0][1:0][BAND_ROWS-1:0][WEIGHT_BITS-1:0] slot_weight_next;
  logic [1:0][1:0][WEIGHT_BITS-1:0] slot_total_next;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      logic [WEIGHT_BITS-1:0] top_top;
      logic [WEIGHT_BITS-1:0] top_bottom;
      logic [WEIGHT_BITS-1:0] bottom_top;
      logic [WEIGHT_BITS-1:0] bottom_bottom;
      logic [1:0][WEIGHT_BITS-1:0] band_total;
      shared[parity] = half[0][parity] == half[1][parity];
      slot_half[parity][0] = half[0][parity];
      slot_half[parity][1] = half[1][parity];
      top_top = widen(top_weight[0][parity]) + widen(top_weight[1][parity]);
      top_bottom = widen(top_weight[0][parity]) + widen(bottom_weight[1][parity]);
      bottom_top = widen(bottom_weight[0][parity]) + widen(top_weight[1][parity]);
      bottom_bottom = widen(bottom_weight[0][parity]) + widen(bottom_weight[1][parity]);
      for (int n = 0; n < 2; n++) begin
        band_total[n] = ({WEIGHT_BITS{top_in_band[n] && bottom_in_band[n]}} & widen(column_weight[n][parity]))
                      | ({WEIGHT_BITS{top_in_band[n] && !bottom_in_band[n]}} & widen(top_weight[n][parity]))
                      | ({WEIGHT_BITS{!top_in_band[n] && bottom_in_band[n]}} & widen(bottom_weight[n][parity]));
      end
      slot_total_next[parity][0] = band_total[0] + (band_total[1] & {WEIGHT_BITS{shared[parity]}});
      slot_total_next[parity][1] = band_total[1];
      for (int r = 0; r < BAND_ROWS; r++) begin
        logic first_top;
        logic first_bottom;
        logic second_top;
        logic second_bottom;
        logic first_only;
        first_top = top_in_band[0] && row[0][2:0] == r[2:0];
        first_bottom = bottom_in_band[0] && next_row[0][2:0] == r[2:0];
        second_top = top_in_band[1] && row[1][2:0] == r[2:0];
        second_bottom = bottom_in_band[1] && next_row[1][2:0] == r[2:0];
        slot_weight_next[parity][1][r] = ({WEIGHT_BITS{second_top}} & widen(top_weight[1][parity]))
                                       | ({WEIGHT_BITS{second_bottom}} & widen(bottom_weight[1][parity]));
        second_top = second_top && shared[parity];
        second_bottom = second_bottom && shared[parity];
        first_only = !second_top && !second_bottom;
        slot_weight_next[parity][0][r] = ({WEIGHT_BITS{first_top && second_top}} & top_top)
                                       | ({WEIGHT_BITS{first_top && second_bottom}} & top_bottom)
                                       | ({WEIGHT_BITS{first_bottom && second_top}} & bottom_top)
                                       | ({WEIGHT_BITS{first_bottom && second_bottom}} & bottom_bottom)
                                       | ({WEIGHT_BITS{first_top && first_only}} & widen(top_weight[0][parity]))
                                       | ({WEIGHT_BITS{first_bottom && first_only}} & widen(bottom_weight[0][parity]))
                                       | ({WEIGHT_BITS{!first_top && !first_bottom && second_top}} & widen(top_weight[1][parity]))
                                       | ({WEIGHT_BITS{!first_top && !first_bottom && second_bottom}} & widen(bottom_weight[1][parity]));
      end
    end
  end

  // COLUMN SELECTS
  logic [GROUPS-1:0][1:0][1:0][3:0] slot_column_next;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int i = 0; i < 4; i++) begin
          slot_column_next[g][parity][0][i] = slot_half[parity][0] == 6'(4 * g + i);
          slot_column_next[g][parity][1][i] = slot_half[parity][1] == 6'(4 * g + i) && !shared[parity];
        end
      end
    end
  end

  // DECODE REGISTERS
  // Every column group gets its own copy of the weights and of the boundary,
  // so that no register drives more than eight columns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary <= '0;
      row_hit <= '0;
      slot_column <= '0;
      slot_weight <= '0;
      slot_total <= '0;
    end else begin
      boundary <= {GROUPS{in_boundary}};
      row_hit <= row_hit_next;
      slot_column <= slot_column_next;
      for (int g = 0; g < GROUPS; g++) begin
        slot_weight[g] <= slot_weight_next;
        slot_total[g] <= slot_total_next;
      end
    end
  end

endmodule
