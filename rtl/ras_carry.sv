// Column carries between the bands: tile k gets the sum of tiles 0 to k-1.
module ras_carry
  import ras_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [8*FRAME_COLS-1:0] tot0,
  input  logic [8*FRAME_COLS-1:0] tot1,
  input  logic [8*FRAME_COLS-1:0] tot2,
  input  logic [8*FRAME_COLS-1:0] tot3,
  output logic [8*FRAME_COLS-1:0] cin1,
  output logic [8*FRAME_COLS-1:0] cin2,
  output logic [8*FRAME_COLS-1:0] cin3
);

  localparam int BITS = 8 * FRAME_COLS;

  // INPUT REGISTERS
  // One for each tile, placed facing it. Tile 3's totals have no reader
  // below it, so synthesis removes its register.
  logic [BITS-1:0] tot_reg_0;
  logic [BITS-1:0] tot_reg_1;
  logic [BITS-1:0] tot_reg_2;
  logic [BITS-1:0] tot_reg_3;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tot_reg_3 <= '0;
    end else begin
      tot_reg_3 <= tot3;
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

endmodule
