{
  "top": "ras_tile",
  "files": ["rtl/ras_pkg.sv", "rtl/ras_clock_gate.sv", "rtl/ras_reset_sync.sv",
            "rtl/ras_tile_decode.sv", "rtl/ras_tile_band.sv", "rtl/ras_tile_totals.sv", "rtl/ras_tile_drain.sv",
            "rtl/ras_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 6.45, "target_ns": 6.45}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "bench": {"top": "ras_tile_tb", "files": ["tb/ras_tile_tb.sv"], "inc": [], "data": [], "seconds": 20,
            "plusargs": ["+test=single", "+test=random +seed=1", "+test=random +seed=7", "+test=hold +seed=2",
                         "+test=carry +seed=3", "+test=empty_band +seed=4", "+test=reset +seed=5",
                         "+test=back_to_back +seed=6"]},
  "spec": "doc/specification.rst",
  "model": "model/ras_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ras_tile/config.mk", "sdc": ["flow/ras_tile/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
