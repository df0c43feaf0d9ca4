// Attaches the cycle monitor to every hierarchy walker.

// A name that the walker lacks would otherwise become an implicit net.
`default_nettype none

bind ras_expander_walk expander_monitor u_monitor (
  .clk            (clk),
  .rst_n          (rst_n),
  .stripe_start   (stripe_start),
  .mode           (mode),
  .stall          (stall),
  .do_emit_end    (do_emit_end),
  .do_emit_rect   (do_emit_rect),
  .do_push        (do_push),
  .do_pop         (do_pop),
  .cull_kill      (cull_kill),
  .abort          (abort),
  .can_emit       (can_emit),
  .cur_valid      (cur_valid),
  .cur_in_flight  (cur_in_flight),
  .next_in_flight (next_in_flight),
  .inst_valid     (inst_valid),
  .inst_end       (inst_end),
  .inst_last      (inst_last),
`ifdef MONITOR_LEAF
  .leaf_taken     (leaf_taken),
  .do_leaf        (do_leaf),
`else
  .leaf_taken     (1'b0),
  .do_leaf        (1'b0),
`endif
  .emit_valid     (emit_valid),
  .emit_end       (emit_end),

  // The root walk's reads are seen only in the expander above.
  .walk_read      (req_valid && req_grant),
  .root_read      (ras_expander.root_req_grant),
  .read           (ras_expander.rd_en),

`ifdef MONITOR_TRACE
  .ref_child      (ref_child),
  .ref_array      (ref_array),
  .rec1_ready     (rec1_ready),
  .cache_valid    (u_cache.way_valid),
  .cache_groups   ({u_cache.way_group[3], u_cache.way_group[2], u_cache.way_group[1], u_cache.way_group[0]}),
  .fill_valid     (rsp_valid),
  .fill_group     (rsp_group)
`else
  .ref_child      ('0),
  .ref_array      (1'b0),
  .rec1_ready     (1'b0),
  .cache_valid    ('0),
  .cache_groups   ('0),
  .fill_valid     (1'b0),
  .fill_group     ('0)
`endif
);

`default_nettype wire
