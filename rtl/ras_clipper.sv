// Frame clipper and corner broadcast register toward the four tiles.
module ras_clipper
  import ras_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // RECTANGLE FIFO
  input  logic               in_valid,
  output logic               in_ready,
  input  logic               in_end,
  input  logic               in_last,
  input  logic signed [23:0] in_x0,
  input  logic signed [23:0] in_y0,
  input  logic signed [23:0] in_x1,
  input  logic signed [23:0] in_y1,

  // BROADCAST
  output logic [1:0]         bc_valid,
  output logic [1:0]         bc_sign,
  output logic [15:0]        bc_x,
  output logic [13:0]        bc_y,
  output logic               bc_boundary,
  output logic               bc_last,

  input  logic               hold,
  input  logic               scan_en
);

  // Bits that hold the values 0 to value
  function automatic int width_of(input int value);
    int bits;
    bits = 1;
    while ((1 << bits) <= value) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int XW = 8;                         // clipped x, 0 to FRAME_QP
  localparam int YW = 8;                         // clipped y, 0 to 128
  localparam int Y_LIMIT = 4 * FRAME_ROWS;
  localparam int DRAIN_READS = 2 * FRAME_COLS;
  localparam int COUNT_BITS = width_of(DRAIN_READS);
  localparam int ORIGIN_BITS = 21;               // 4W * 4095 fits

  // INPUT BUFFER
  // Two entries, so that in_ready comes from a register and the FIFO is
  // still read every cycle.
  logic               head_valid;
  logic               head_end;
  logic               head_last;
  logic signed [23:0] head_x0;
  logic signed [23:0] head_y0;
  logic signed [23:0] head_x1;
  logic signed [23:0] head_y1;
  logic               spare_valid;
  logic               spare_end;
  logic               spare_last;
  logic signed [23:0] spare_x0;
  logic signed [23:0] spare_y0;
  logic signed [23:0] spare_x1;
  logic signed [23:0] spare_y1;
  logic               head_pop;
  logic               head_free;
  logic               accept;

  assign in_ready = !spare_valid;
  assign accept = in_valid && !spare_valid;
  assign head_free = !head_valid || head_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_end <= 1'b0;
      head_last <= 1'b0;
      head_x0 <= '0;
      head_y0 <= '0;
      head_x1 <= '0;
      head_y1 <= '0;
    end else if (head_free) begin
      if (spare_valid) begin
        head_valid <= 1'b1;
        head_end <= spare_end;
        head_last <= spare_last;
        head_x0 <= spare_x0;
        head_y0 <= spare_y0;
        head_x1 <= spare_x1;
        head_y1 <= spare_y1;
      end else if (accept) begin
        head_valid <= 1'b1;
        head_end <= in_end;
        head_last <= in_last;
        head_x0 <= in_x0;
        head_y0 <= in_y0;
        head_x1 <= in_x1;
        head_y1 <= in_y1;
      end else begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_end <= 1'b0;
      spare_last <= 1'b0;
      spare_x0 <= '0;
      spare_y0 <= '0;
      spare_x1 <= '0;
      spare_y1 <= '0;
    end else if (head_free) begin
      spare_valid <= 1'b0;
    end else if (accept) begin
      spare_valid <= 1'b1;
      spare_end <= in_end;
      spare_last <= in_last;
      spare_x0 <= in_x0;
      spare_y0 <= in_y0;
      spare_x1 <= in_x1;
      spare_y1 <= in_y1;
    end
  end

  // FRAME-RELATIVE CLAMP
  // x - origin is clamped to [0, 4W]. The two bounds are compared against
  // registered frame edges and only the low byte is subtracted, so that no
  // compare waits for a full-width difference.
  logic [ORIGIN_BITS-1:0] origin;
  logic [ORIGIN_BITS-1:0] frame_right;
  logic                   right_valid;              // frame_right is set; else the first frame's 4W
  logic [ORIGIN_BITS-1:0] right_edge;

  function automatic logic [XW-1:0] clamp_x(input logic signed [23:0] x, input logic [ORIGIN_BITS-1:0] left,
                                            input logic [ORIGIN_BITS-1:0] right);
    if (25'(x) < $signed({4'b0, left})) begin
      return '0;
    end else if (25'(x) > $signed({4'b0, right})) begin
      return XW'(FRAME_QP);
    end else begin
      return x[XW-1:0] - left[XW-1:0];
    end
  endfunction

  function automatic logic [YW-1:0] clamp_y(input logic signed [23:0] value);
    if (value < 0) begin
      return '0;
    end else if (value > 24'(Y_LIMIT)) begin
      return YW'(Y_LIMIT);
    end else begin
      return value[YW-1:0];
    end
  endfunction

  // Edges of the frame that the head entry belongs to
  assign right_edge = right_valid ? frame_right : ORIGIN_BITS'(FRAME_QP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      origin <= '0;
      frame_right <= '0;
      right_valid <= 1'b0;
    end else if (head_pop && head_end) begin
      origin <= head_last ? '0 : right_edge;
      frame_right <= right_edge + ORIGIN_BITS'(FRAME_QP);
      right_valid <= !head_last;
    end
  end

  logic          clamp_valid;
  logic          clamp_end;
  logic          clamp_last;
  logic [XW-1:0] clamp_x0;
  logic [XW-1:0] clamp_x1;
  logic [YW-1:0] clamp_y0;
  logic [YW-1:0] clamp_y1;
  logic          clamp_free;
  logic          clamp_pop;

  assign clamp_free = !clamp_valid || clamp_pop;
  assign head_pop = head_valid && clamp_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_valid <= 1'b0;
      clamp_end <= 1'b0;
      clamp_last <= 1'b0;
      clamp_x0 <= '0;
      clamp_x1 <= '0;
      clamp_y0 <= '0;
      clamp_y1 <= '0;
    end else if (clamp_free) begin
      clamp_valid <= head_valid;
      clamp_end <= head_end;
      clamp_last <= head_last;
      clamp_x0 <= clamp_x(head_x0, origin, right_edge);
      clamp_x1 <= clamp_x(head_x1, origin, right_edge);
      clamp_y0 <= clamp_y(head_y0);
      clamp_y1 <= clamp_y(head_y1);
    end
  end

  // EMPTY RECTANGLES
  // Dropped here without waiting for room in the queue.
  logic          clamp_empty;
  logic          clip_valid;
  logic          clip_end;
  logic          clip_last;
  logic [XW-1:0] clip_reg_x0;
  logic [XW-1:0] clip_reg_x1;
  logic [YW-1:0] clip_reg_y0;
  logic [YW-1:0] clip_reg_y1;
  logic          clip_take;
  logic          clip_free;

  assign clamp_empty = !clamp_end && (clamp_x0 >= clamp_x1 || clamp_y0 >= clamp_y1);
  assign clip_free = !clip_valid || clip_take;

  // FRAME-RELATIVE QUEUE
  // Holds the walker's lead across frames; its entries are clamped, so a
  // third of the width of the expander's FIFO entries. Each entry is
  // clocked only when it is written.
  localparam int QUEUE_DEPTH = 64;                // a power of two, so no read falls outside
  localparam int QUEUE_BITS = 2 + 2 * XW + 2 * YW;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic [QUEUE_BITS-1:0]   queue [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] queue_read;
  logic [POINTER_BITS-1:0] queue_write;
  logic [POINTER_BITS:0]   queue_count;
  logic                    queue_full;
  logic                    queue_push;
  logic                    queue_pop;

  assign queue_full = queue_count == (POINTER_BITS + 1)'(QUEUE_DEPTH);
  assign clamp_pop = clamp_valid && (clamp_empty || !queue_full);
  assign queue_push = clamp_valid && !clamp_empty && !queue_full;
  assign queue_pop = queue_count != '0 && clip_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + (POINTER_BITS + 1)'(queue_push) - (POINTER_BITS + 1)'(queue_pop);
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_clock;

    ras_clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_push && queue_write == POINTER_BITS'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        queue[entry] <= '0;
      end else begin
        queue[entry] <= {clamp_end, clamp_last, clamp_x0, clamp_x1, clamp_y0, clamp_y1};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_valid <= 1'b0;
      clip_end <= 1'b0;
      clip_last <= 1'b0;
      clip_reg_x0 <= '0;
      clip_reg_x1 <= '0;
      clip_reg_y0 <= '0;
      clip_reg_y1 <= '0;
    end else if (clip_free) begin
      clip_valid <= queue_count != '0;
      {clip_end, clip_last, clip_reg_x0, clip_reg_x1, clip_reg_y0, clip_reg_y1} <= queue[queue_read];
    end
  end

  // BOUNDARY PACING
  // The tiles read the draining bank at every edge from Eb+1 whose
  // registered hold (px_hold one edge earlier) is low. hold_seen mirrors the
  // tile's hold register and reads_left counts the reads still due in the
  // current drain. A boundary loaded at E0 swaps the banks at Eb = E0+3, so
  // the reads up to E0+3 must be done: the one at E0 is known from
  // hold_seen, E0+1 from hold, and E0+2 and E0+3 are taken to follow hold.
  // That holds because the gather raises px_hold only a fixed delay after a
  // frame's last beat, never within the last reads of a drain; the check
  // below catches a hold that breaks it.
  logic                  hold_seen;
  logic                  boundary_d1;
  logic                  boundary_d2;
  logic [COUNT_BITS-1:0] reads_left;
  logic                  reads_enough;
  logic                  pace_ok;

  always_comb begin
    case ({hold, hold_seen})
      2'b00:   reads_enough = reads_left <= COUNT_BITS'(4);
      2'b01:   reads_enough = reads_left <= COUNT_BITS'(3);
      2'b10:   reads_enough = reads_left <= COUNT_BITS'(1);
      default: reads_enough = reads_left == '0;
    endcase
  end

  assign pace_ok = reads_enough && !bc_boundary && !boundary_d1 && !boundary_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_seen <= 1'b0;
      boundary_d1 <= 1'b0;
      boundary_d2 <= 1'b0;
      reads_left <= '0;
    end else begin
      hold_seen <= hold;
      boundary_d1 <= bc_boundary;
      boundary_d2 <= boundary_d1;
      if (boundary_d2) begin
        reads_left <= COUNT_BITS'(DRAIN_READS);
      end else if (!hold_seen && reads_left != '0) begin
        reads_left <= reads_left - 1'b1;
      end
    end
  end

  // BROADCAST SEQUENCE
  // First beat (x0, y0, +) (x1, y0, -), second beat (x0, y1, -) (x1, y1, +).
  // A frame end merges into the second beat when it is next and paced.
  logic          second_pending;
  logic [XW-1:0] second_x0;
  logic [XW-1:0] second_x1;
  logic [YW-1:0] second_y1;
  logic          first_beat;
  logic          boundary_now;
  logic          x1_inside;

  assign first_beat = !second_pending && clip_valid && !clip_end;
  assign boundary_now = clip_valid && clip_end && pace_ok;
  assign clip_take = first_beat || boundary_now;
  assign x1_inside = second_pending ? (second_x1 < XW'(FRAME_QP)) : (clip_reg_x1 < XW'(FRAME_QP));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      second_x0 <= '0;
      second_x1 <= '0;
      second_y1 <= '0;
    end else if (second_pending) begin
      second_pending <= 1'b0;
    end else if (first_beat) begin
      second_pending <= 1'b1;
      second_x0 <= clip_reg_x0;
      second_x1 <= clip_reg_x1;
      second_y1 <= clip_reg_y1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= '0;
      bc_sign <= '0;
      bc_x <= '0;
      bc_y <= '0;
      bc_boundary <= 1'b0;
      bc_last <= 1'b0;
    end else begin
      bc_boundary <= boundary_now;
      bc_last <= boundary_now && clip_last;
      if (second_pending) begin
        bc_valid <= {x1_inside && second_y1 < YW'(Y_LIMIT), second_y1 < YW'(Y_LIMIT)};
        bc_sign <= 2'b01;
        bc_x <= {second_x1, second_x0};
        bc_y <= {second_y1[6:0], second_y1[6:0]};
      end else if (first_beat) begin
        bc_valid <= {x1_inside, 1'b1};
        bc_sign <= 2'b10;
        bc_x <= {clip_reg_x1, clip_reg_x0};
        bc_y <= {clip_reg_y0[6:0], clip_reg_y0[6:0]};
      end else begin
        bc_valid <= 2'b00;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n) && boundary_d2) begin
      assert (reads_left == '0 || (reads_left == COUNT_BITS'(1) && !hold_seen))
        else $error("banks swap before the previous drain has finished");
    end
  end

endmodule
