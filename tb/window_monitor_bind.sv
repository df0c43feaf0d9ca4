`default_nettype none

bind ras_expander_walk window_monitor u_window_monitor (
  .clk          (clk),
  .rst_n        (rst_n),
  .stripe_start (stripe_start),
  .mode         (mode),
  .level        (level),
  .stall        (stall),
  .abort        (abort),
  .cull_kill    (cull_kill),
  .do_emit_end  (do_emit_end),
  .do_emit_rect (do_emit_rect),
  .do_leaf      (do_leaf),
  .can_emit     (can_emit),
  .do_push      (do_push),
  .do_pop       (do_pop),
  .do_cull      (do_cull),
  .cull_pending (cull_pending),
  .cull_outside (cull_outside),
  .inst_last    (inst_last)
);

// The clipper is starved when its broadcast stage could take an entry and none is there.
bind ras_clipper clipper_window_monitor u_clipper_window_monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .bc_boundary (bc_boundary),
  .bc_last     (bc_last),
  .starved     (!second_pending && !clip_valid)
);

`default_nettype wire
