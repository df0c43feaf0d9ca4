// Column carries between the bands: tile k gets the sum of tiles 0 to k-1.
module ras_carry
  import ras_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [8*FRAME_COLS-1:0] tot0,
  input  logic [8*FRAME_COLS-1:0] tot1,
  input  logic [8*FRAME_COLS-1:0] tot2,
  output logic [8*FRAME_COLS-1:0] cin1,
  output logic [8*FRAME_COLS-1:0] cin2,
  output logic [8*FRAME_COLS-1:0] cin3
);

  localparam int BITS = 8 * FRAME_COLS;

  // INPUT REGISTERS
  // One for each tile that has a band below it, placed facing that tile.
  // Tile 3's totals carry into nothing, so its tot_data is left open.
  logic [BITS-1:0] tot_reg_0;
  logic [BITS-1:0] tot_reg_1;
  logic [BITS-1:0] tot_reg_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tot_reg_0 <= '0;
    end else begin
      tot_reg_0 <= tot0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tot_reg_1 <= '0;
    end else begin
      tot_reg_1 <= tot1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tot_reg_2 <= '0;
    end else begin
      tot_reg_2 <= tot2;
    end
  end

  // PREFIX SUMS
  logic [BITS-1:0] sum_01;
  logic [BITS-1:0] sum_012;

  always_comb begin
    for (int c = 0; c < FRAME_COLS; c++) begin
      sum_01[8*c +: 8] = tot_reg_0[8*c +: 8] + tot_reg_1[8*c +: 8];
      sum_012[8*c +: 8] = sum_01[8*c +: 8] + tot_reg_2[8*c +: 8];
    end
  end

  // PREFIX REGISTER
  logic [BITS-1:0] prefix_reg_1;
  logic [BITS-1:0] prefix_reg_2;
  logic [BITS-1:0] prefix_reg_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix_reg_1 <= '0;
      prefix_reg_2 <= '0;
      prefix_reg_3 <= '0;
    end else begin
      prefix_reg_1 <= tot_reg_0;
      prefix_reg_2 <= sum_01;
      prefix_reg_3 <= sum_012;
    end
  end

  assign cin1 = prefix_reg_1;
  assign cin2 = prefix_reg_2;
  assign cin3 = prefix_reg_3;

  // CARRY BOUND
  // Two of the four edges from a tile's total register to the carry applied
  // are here; the tile asserts its own two.
  function automatic logic [BITS-1:0] add_columns(input logic [BITS-1:0] left, input logic [BITS-1:0] right);
    for (int c = 0; c < FRAME_COLS; c++) begin
      add_columns[8*c +: 8] = left[8*c +: 8] + right[8*c +: 8];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n, 1) && $past(rst_n, 2)) begin
      assert (cin1 == $past(tot0, 2)
              && cin2 == add_columns($past(tot0, 2), $past(tot1, 2))
              && cin3 == add_columns(add_columns($past(tot0, 2), $past(tot1, 2)), $past(tot2, 2)))
        else $error("carry-in is not the prefix of the column totals two edges earlier");
    end
  end

endmodule
