// Sticky error flags and frame counters that software reads through ras_regs.
module ras_status
  import ras_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 event_overflow,
  input  logic                 event_depth,
  input  logic                 event_format,
  input  logic                 event_slow,
  input  logic                 event_frame_out,
  input  logic                 event_stripe_out,

  input  logic                 clear_toggle,
  input  logic [ERR_FLAGS-1:0] clear_mask,
  input  logic                 cfg_in_reset,

  output logic [ERR_FLAGS-1:0] error_flags,
  output logic [31:0]          stripes_done,
  output logic [31:0]          frames_done
);

  // Every register here is reset synchronously: ras_regs samples
  // error_flags and the counters on clk_cfg edges.

  // CLEAR COMMAND
  // clear_toggle and clear_mask change together on a clk_cfg edge. The toggle
  // is acted on two edges after it is sampled, by which time cfg_in_reset is
  // high if the change came from a clk_cfg reset. settled covers the same
  // delay after a clk_core reset, when toggle_seen may differ from the toggle.
  logic                 toggle_sample;
  logic                 toggle_delay;
  logic                 toggle_seen;
  logic [ERR_FLAGS-1:0] mask_sample;
  logic [ERR_FLAGS-1:0] mask_delay;
  logic [2:0]           settled;
  logic                 clear_pulse;
  logic [ERR_FLAGS-1:0] clear_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_sample <= 1'b0;
      toggle_delay <= 1'b0;
      toggle_seen <= 1'b0;
      mask_sample <= '0;
      mask_delay <= '0;
      settled <= '0;
    end else begin
      toggle_sample <= clear_toggle;
      toggle_delay <= toggle_sample;
      toggle_seen <= toggle_delay;
      mask_sample <= clear_mask;
      mask_delay <= mask_sample;
      settled <= {settled[1:0], 1'b1};
    end
  end

  assign clear_pulse = (toggle_delay != toggle_seen) && settled[2] && !cfg_in_reset;
  assign clear_bits = clear_pulse ? mask_delay : '0;

  // ERROR FLAGS
  // A set in the same cycle as a clear wins.
  logic [ERR_FLAGS-1:0] events;

  always_comb begin
    events = '0;
    events[ERR_OVERFLOW] = event_overflow;
    events[ERR_DEPTH] = event_depth;
    events[ERR_FORMAT] = event_format;
    events[ERR_SLOW] = event_slow;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~clear_bits) | events;
    end
  end

  // COUNTERS
  // Each counter is two halves; a flag registered beside the low half says
  // that it is all ones, so the high half does not wait for its carry. Both
  // halves change on the same edge, so a read never sees them apart.
  logic [15:0] stripes_low;
  logic [15:0] stripes_high;
  logic        stripes_low_full;
  logic [15:0] frames_low;
  logic [15:0] frames_high;
  logic        frames_low_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripes_low <= '0;
      stripes_high <= '0;
      stripes_low_full <= 1'b0;
    end else if (event_stripe_out) begin
      stripes_low <= stripes_low + 1'b1;
      stripes_low_full <= stripes_low == 16'hFFFE;
      if (stripes_low_full) begin
        stripes_high <= stripes_high + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_low <= '0;
      frames_high <= '0;
      frames_low_full <= 1'b0;
    end else if (event_frame_out) begin
      frames_low <= frames_low + 1'b1;
      frames_low_full <= frames_low == 16'hFFFE;
      if (frames_low_full) begin
        frames_high <= frames_high + 1'b1;
      end
    end
  end

  assign stripes_done = {stripes_high, stripes_low};
  assign frames_done = {frames_high, frames_low};

endmodule
