// Running column totals of the band, sent to the carry network at each frame end.
module ras_tile_totals
  import ras_pkg::*;
#(
  localparam int GROUPS = (FRAME_COLS + 7) / 8,
  localparam int WEIGHT_BITS = 7
) (
  input  logic clk,
  input  logic rst_n,

  // DECODE REGISTERS
  input  logic boundary,
  input  logic [GROUPS-1:0][1:0][1:0][3:0] slot_column,
  input  logic [GROUPS-1:0][1:0][1:0][WEIGHT_BITS-1:0] slot_total,

  output logic [DELTA_BITS*FRAME_COLS-1:0] tot_data
);

  logic restart;                                        // the edge after the boundary's deposit edge
  logic [FRAME_COLS-1:0][DELTA_BITS-1:0] total;
  logic [FRAME_COLS-1:0][DELTA_BITS-1:0] total_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= boundary;
    end
  end

  // COLUMN ADDERS
  // At the edge after a frame end every total starts again from that edge's
  // deposit, which may be none.
  always_comb begin
    for (int c = 0; c < FRAME_COLS; c++) begin
      logic [WEIGHT_BITS-1:0] part;
      part = ({WEIGHT_BITS{slot_column[c / 8][c % 2][0][(c % 8) / 2]}} & slot_total[c / 8][c % 2][0])
           | ({WEIGHT_BITS{slot_column[c / 8][c % 2][1][(c % 8) / 2]}} & slot_total[c / 8][c % 2][1]);
      total_next[c] = (total[c] & {DELTA_BITS{~restart}})
                    + {{(DELTA_BITS - WEIGHT_BITS){part[WEIGHT_BITS-1]}}, part};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      total <= total_next;
    end
  end

  assign tot_data = total;

endmodule
