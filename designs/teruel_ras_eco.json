{
  "top": "teruel_ras",
  "files": ["build/eco/src/rtl/ras_pkg.sv", "build/eco/src/rtl/ras_clock_gate.sv", "build/eco/src/rtl/ras_reset_sync.sv", "build/eco/src/rtl/ras_sync.sv", "build/eco/src/rtl/ras_sram_256x64.sv",
            "build/eco/src/rtl/ras_tile_decode.sv", "build/eco/src/rtl/ras_tile_band.sv", "build/eco/src/rtl/ras_tile_totals.sv", "build/eco/src/rtl/ras_tile_drain.sv", "build/eco/src/rtl/ras_tile.sv",
            "build/eco/src/rtl/ras_layout_in.sv", "build/eco/src/rtl/ras_cell_lib.sv", "build/eco/src/rtl/ras_expander_search.sv", "build/eco/src/rtl/ras_expander_root.sv",
            "build/eco/src/rtl/ras_expander_cache.sv", "build/eco/src/rtl/ras_expander_leaf.sv", "build/eco/src/rtl/ras_expander_walk.sv", "build/eco/src/rtl/ras_expander.sv", "build/eco/src/rtl/ras_clipper.sv", "build/eco/src/rtl/ras_carry.sv",
            "build/eco/src/rtl/ras_gather.sv", "build/eco/src/rtl/ras_status.sv", "build/eco/src/rtl/ras_regs.sv", "build/eco/src/rtl/ras_mbist.sv", "build/eco/src/rtl/ras_starve.sv",
            "build/eco/src/rtl/teruel_ras.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 6.45, "target_ns": 6.45},
             {"port": "clk_cfg", "period_ns": 12.9, "target_ns": 12.9}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {"top": "teruel_ras_tb", "files": ["build/eco/src/tb/teruel_ras_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload", "+test=stripes", "+test=backpressure", "+test=reset_core", "+test=reset_cfg+reset_sweep",
                         "+test=errors+level9", "+test=corners", "+test=throttled", "+test=bist_pass", "+test=bist_fail",
                         "+test=random +seed=1 +passes=2", "+test=conforming"]},
  "spec": "build/eco/src/doc/specification.rst",
  "model": "model/ras_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "ras_tile"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/teruel_ras/config.mk", "sdc": ["flow/teruel_ras/func.sdc"]},
  "goal": {"figure": "bench_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
