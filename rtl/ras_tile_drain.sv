// Drain of the band: column reads, carry-in, prefix and row sums, and the pixel beats.
module ras_tile_drain
  import ras_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic boundary,                                   // the banks swap after the next edge
  input  logic hold,                                       // registered px_hold
  input  logic [DELTA_BITS*FRAME_COLS-1:0] cin_data,

  // BAND
  output logic read,                                       // column 0 of the draining bank is read at the next edge
  input  logic [BAND_ROWS-1:0][DELTA_BITS-1:0] read_column,

  // PIXEL BEATS
  output logic px_valid,
  output logic [4*PIXEL_BITS-1:0] px_data
);

  localparam int STEPS = 2 * FRAME_COLS;
  localparam int STEP_BITS = 7;                            // 2W is at most 72
  localparam int COLUMN_BITS = STEP_BITS - 1;
  localparam int STAGES = 3;

  // READ SCHEDULE
  // A frame takes 2W unheld steps, with a read at every even one.
  logic active;
  logic [STEP_BITS-1:0] step;
  logic last_step;

  assign last_step = step == STEP_BITS'(STEPS - 1);
  assign read = active & ~hold & ~step[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
    end else if (boundary) begin
      active <= 1'b1;
      step <= '0;
    end else if (active && !hold) begin
      active <= ~last_step;
      step <= step + 1'b1;
    end
  end

  // CARRY-IN REGISTER
  // It loads three edges after the boundary's deposit edge, once the carry
  // network has captured the totals and formed their prefix, and holds for
  // the whole drain.
  logic [2:0] boundary_delay;
  logic carry_load;
  logic carry_clock;
  logic [FRAME_COLS-1:0][DELTA_BITS-1:0] carry;

  assign carry_load = boundary_delay[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_delay <= '0;
    end else begin
      boundary_delay <= {boundary_delay[1:0], boundary};
    end
  end

  ras_clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (carry_load),
    .scan_en   (scan_en),
    .gated_clk (carry_clock)
  );

  always_ff @(posedge carry_clock or negedge rst_n) begin
    if (!rst_n) begin
      carry <= '0;
    end else begin
      carry <= cin_data;
    end
  end

  // COLUMN PREFIX
  // The read register takes the prefix of rows 0 to 3 and that of rows 4 to 7
  // apart, and the next stage adds row 3's sum to rows 4 to 7, so that no
  // stage chains more than four adders.
  localparam int HALF_ROWS = BAND_ROWS / 2;

  logic [BAND_ROWS-1:0][DELTA_BITS-1:0] half_prefix;
  logic [BAND_ROWS-1:0][DELTA_BITS-1:0] column_prefix;

  always_comb begin
    logic [DELTA_BITS-1:0] top_running;
    logic [DELTA_BITS-1:0] bottom_running;
    top_running = '0;
    bottom_running = '0;
    for (int r = 0; r < HALF_ROWS; r++) begin
      top_running = top_running + read_column[r];
      bottom_running = bottom_running + read_column[HALF_ROWS + r];
      half_prefix[r] = top_running;
      half_prefix[HALF_ROWS + r] = bottom_running;
    end
  end

  // WAIT FOR THE CARRY
  // The carry of column 0 is ready four edges after the boundary's deposit
  // edge and three after its read, so every column passes three stages.
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0][COLUMN_BITS-1:0] stage_column;
  logic [STAGES-1:0][BAND_ROWS-1:0][DELTA_BITS-1:0] stage_prefix;

  always_comb begin
    for (int r = 0; r < HALF_ROWS; r++) begin
      column_prefix[r] = stage_prefix[0][r];
      column_prefix[HALF_ROWS + r] = stage_prefix[0][HALF_ROWS + r] + stage_prefix[0][HALF_ROWS - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_column <= '0;
      stage_prefix <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], read};
      stage_first <= {stage_first[STAGES-2:0], step == '0};
      stage_column <= {stage_column[STAGES-2:0], step[STEP_BITS-1:1]};
      stage_prefix[0] <= half_prefix;
      stage_prefix[1] <= column_prefix;
      stage_prefix[2] <= stage_prefix[1];
    end
  end

  // ROW SUMS
  logic [DELTA_BITS-1:0] carry_column;
  logic [BAND_ROWS-1:0][DELTA_BITS-1:0] row_sum;
  logic [BAND_ROWS-1:0][DELTA_BITS-1:0] row_sum_next;
  logic sum_valid;

  always_comb begin
    carry_column = '0;
    for (int c = 0; c < FRAME_COLS; c++) begin
      carry_column = carry_column | (carry[c] & {DELTA_BITS{stage_column[STAGES-1] == COLUMN_BITS'(c)}});
    end
  end

  always_comb begin
    for (int r = 0; r < BAND_ROWS; r++) begin
      row_sum_next[r] = (row_sum[r] & {DELTA_BITS{~stage_first[STAGES-1]}})
                      + stage_prefix[STAGES-1][r]
                      + carry_column;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_sum <= '0;
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= stage_valid[STAGES-1];
      if (stage_valid[STAGES-1]) begin
        row_sum <= row_sum_next;
      end
    end
  end

  // CLAMP AND BEATS
  function automatic logic [PIXEL_BITS-1:0] clamp(input logic [DELTA_BITS-1:0] value);
    return value > DELTA_BITS'(16) ? PIXEL_BITS'(16) : value[PIXEL_BITS-1:0];
  endfunction

  logic second_beat;
  logic [4*PIXEL_BITS-1:0] top_rows;
  logic [4*PIXEL_BITS-1:0] bottom_rows;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      top_rows[PIXEL_BITS*i +: PIXEL_BITS] = clamp(row_sum[i]);
      bottom_rows[PIXEL_BITS*i +: PIXEL_BITS] = clamp(row_sum[4 + i]);
    end
  end

  // The row sums hold for a cycle after they change, because reads are at
  // least two cycles apart, so rows 4 to 7 need no register of their own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
      px_valid <= 1'b0;
      px_data <= '0;
    end else begin
      second_beat <= sum_valid;
      px_valid <= sum_valid | second_beat;
      if (sum_valid) begin
        px_data <= top_rows;
      end else if (second_beat) begin
        px_data <= bottom_rows;
      end else begin
        px_data <= '0;
      end
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n)) begin
      assert (!boundary || !active || (last_step && !hold))
        else $error("boundary before the drain of the previous frame finished its 2W read cycles");
      assert (!carry_load || !stage_valid[STAGES-1])
        else $error("carry-in register loads while a column takes its carry");
      assert (!$past(boundary, 4) || $past(hold, 3) || !$past(rst_n, 4) || !$past(rst_n, 3) || !$past(rst_n, 2)
              || !$past(rst_n, 1) || (stage_valid[STAGES-1] && stage_first[STAGES-1]))
        else $error("carry of column 0 not applied four edges after the column totals were final");
    end
  end

endmodule
