// Window accounting of the hierarchy walker and the clipper, for simulation only.
module window_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       stripe_start,
  input logic [1:0] mode,
  input logic [3:0] level,
  input logic       stall,
  input logic       abort,
  input logic       cull_kill,
  input logic       do_emit_end,
  input logic       do_emit_rect,
  input logic       do_leaf,
  input logic       can_emit,
  input logic       do_push,
  input logic       do_pop,
  input logic       do_cull,
  input logic       cull_pending,
  input logic       cull_outside,
  input logic       inst_last
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] HEAD = 2'd2;

  int stripe;
  int frame;
  bit active;
  int waits_level [9];
  int head_waits_level [9];
  int outside;
  int outside_first;
  bit opened_by_push;
  bit cull_first;

  initial begin
    stripe = -1;
    active = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      active = 0;
    end else if (stripe_start) begin
      stripe++;
      frame = 0;
      active = 1;
      outside = 0;
      outside_first = 0;
      opened_by_push = 0;
      for (int k = 0; k < 9; k++) begin
        waits_level[k] = 0;
        head_waits_level[k] = 0;
      end
    end else if (active) begin

      // WAITS BY LEVEL
      if (!(abort || cull_kill) && mode != IDLE && stall && !((do_emit_rect || do_leaf) && !can_emit)) begin
        if (mode == HEAD) head_waits_level[level]++;
        else waits_level[level]++;
      end

      // OUTSIDE ELEMENTS
      if (cull_pending && cull_outside) begin
        outside++;
        if (cull_first) outside_first++;
      end
      if (do_cull) cull_first = opened_by_push;
      if (do_push && !stall && !abort) opened_by_push = 1;
      else if (do_pop && (!stall || abort)) opened_by_push = 0;

      // FRAME END
      if (do_emit_end && !stall) begin
        $display("WINDOW walker stripe %0d frame %0d end %0.3f outside %0d outside_first %0d body_waits %0d %0d %0d %0d %0d %0d %0d %0d %0d head_waits %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                 stripe, frame, $realtime, outside, outside_first,
                 waits_level[0], waits_level[1], waits_level[2], waits_level[3], waits_level[4],
                 waits_level[5], waits_level[6], waits_level[7], waits_level[8],
                 head_waits_level[0], head_waits_level[1], head_waits_level[2], head_waits_level[3],
                 head_waits_level[4], head_waits_level[5], head_waits_level[6], head_waits_level[7],
                 head_waits_level[8]);
        outside = 0;
        outside_first = 0;
        for (int k = 0; k < 9; k++) begin
          waits_level[k] = 0;
          head_waits_level[k] = 0;
        end
        frame++;
        if (inst_last) active = 0;
      end
    end
  end

endmodule

// Frame ends as the clipper broadcasts them.
module clipper_window_monitor (
  input logic clk,
  input logic rst_n,
  input logic bc_boundary,
  input logic bc_last,
  input logic starved
);

  int starved_count;

  initial starved_count = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (starved) starved_count++;
      if (bc_boundary) begin
        $display("WINDOW clipper boundary %0.3f last %0d starved %0d", $realtime, bc_last, starved_count);
        starved_count = 0;
      end
    end
  end

endmodule
