Whole sign-off of run r10
=========================

``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of commit
``12db7ac``, with an empty build folder: both levels built to GDS, the ECO
included, then ``signoff run`` on the tile and on the top in the same build
folder, then the own checks. The tile passes whole. The top is OPEN: every
check passes but the four that the conforming run holds open, each listed
in ``signoff/pending``. The lock check is not applicable in a checkout that
stands alone. Excerpts of the command's output follow.

The tile
--------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   N/A   macros       the layout holds no macro
   PASS  placement    3 of 3 items passed, 13 s
   PASS  structure    6 of 6 items passed, 15 s
   PASS  antenna      1 of 1 items passed, 22 s
   PASS  routing      6 of 6 items passed, 170 s
   PASS  lvs          8 of 8 items passed, 180 s
   PASS  equiv        5 of 5 items passed, 188 s
   PASS  grid         7 of 7 items passed, 194 s
   PASS  bench        11 of 11 items passed, 195 s
   PASS  rtl          5 of 5 items passed, 234 s
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  crossings    6 of 6 items passed, 239 s
   PASS  parasitics   3 of 3 items passed, 252 s
   PASS  corners      12 of 12 items passed, 252 s
   PASS  electrical   19 of 19 items passed, 252 s
   PASS  slack        42 of 42 items passed, 253 s
   PASS  gatesim      16 of 16 items passed, 294 s
   PASS  power        3 of 3 items passed, 295 s
   PASS  constrained  19 of 19 items passed, 318 s
   PASS  exceptions   3 of 3 items passed, 318 s
   PASS  clocks       10 of 10 items passed, 318 s
   PASS  sdc          20 of 20 items passed, 319 s
   PASS  ir           2 of 2 items passed, 335 s
   PASS  mutants      2 of 2 items passed, 382 s
   PASS  drc          3 of 3 items passed, 384 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=16190 die_area_um2=4.9426e+05 core_area_um2=4.7493e+05 cell_area_um2=3.7603e+05 wire_length_um=7.8132e+05 power_mw=16.615 period_ns=6.45 setup_slack_ns=1.0894 hold_slack_ns=0.068676 timed_endpoints=24726 exceptions=5 excepted_endpoints=6 max_delays_ns=3.5
   SIGNOFF PASS ras_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

The top
-------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   OPEN  bench        15 of 16 items passed, 16 s
   OPEN  coverage     1 of 2 items passed, 16 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  placement    3 of 3 items passed, 28 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  antenna      1 of 1 items passed, 100 s
   PASS  crossings    9 of 9 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 240 s
   OPEN  mutants      0 of 1 items passed, 259 s
   PASS  macros       11 of 11 items passed, 300 s
   PASS  parasitics   3 of 3 items passed, 359 s
   PASS  electrical   28 of 28 items passed, 360 s
   PASS  corners      15 of 15 items passed, 414 s
   PASS  slack        72 of 72 items passed, 417 s
   PASS  power        4 of 4 items passed, 566 s
   OPEN  gatesim      22 of 24 items passed, 667 s
   PASS  exceptions   3 of 3 items passed, 680 s
   PASS  clocks       24 of 24 items passed, 681 s
   PASS  constrained  26 of 26 items passed, 681 s
   PASS  sdc          30 of 30 items passed, 681 s
   PASS  ir           2 of 2 items passed, 730 s
   PASS  routing      6 of 6 items passed, 757 s
   PASS  rtl          6 of 6 items passed, 1034 s
   PASS  lvs          11 of 11 items passed, 1063 s
   PASS  drc          3 of 3 items passed, 2790 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_rate_pct=100 bench_throttled_rate_pct=12.68 synth_cells=67616 die_area_um2=4.9367e+06 core_area_um2=4.9155e+06 cell_area_um2=1.4958e+06 wire_length_um=6.2812e+06 power_mw=198.77 period_ns=6.45 setup_slack_ns=0.075293 hold_slack_ns=0.046087 timed_endpoints=1.275e+05 exceptions=13 excepted_endpoints=26 max_delays_ns=13.2
   SIGNOFF OPEN teruel_ras (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, faults, record

The bench, coverage, mutant and gate-level checks are open on one item
each: ``run/test=conforming`` reads 49.16 and fails, and coverage, mutants
and the gate-level runs need every run to pass. All other bench runs pass on
the RTL and on both netlists (22 of 24 gate-level items).

Own checks
----------

The same checkout, own checks (``make own-checks``), run again at
``a62e786``, which adds only the pending row of the flat-timing miss:

::

   check_floorplan ras_tile: 0 failed
   check_floorplan teruel_ras: 0 failed
   PASS ras_tile drc: 0 router violations (build/ras_tile/reports/route_drc.rpt)
   PASS ras_tile unrouted: 0 unrouted nets
   PASS ras_tile setup: worst setup slack 1.050 ns at the slow corner
   PASS ras_tile hold: worst hold slack 0.070 ns at the fast corner
   PASS teruel_ras drc: 0 router violations (build/teruel_ras/reports/route_drc_eco.rpt)
   PASS teruel_ras unrouted: 0 unrouted nets
   PASS teruel_ras setup: worst setup slack 0.000 ns at the slow corner
   PASS teruel_ras hold: worst hold slack 0.090 ns at the fast corner
   PASS top_cell: build/teruel_ras/final.gds has the top structure teruel_ras (the DEF's design is teruel_ras)
   PASS tile_structure: one structure ras_tile, 54 child structures; no other structure has its content
   PASS tile_references: ras_tile is placed 4 times, all from teruel_ras in single references (must be 4)
   PASS tile_placements: u_tile0 R0 north-west, u_tile1 MY north-east, u_tile2 MX south-west, u_tile3 R180 south-east (as in build/teruel_ras/final.def)
   PASS tile_content: ras_tile in build/teruel_ras/final.gds has the shapes of build/ras_tile/final.gds on every layer
   PASS lvs_block: build/signoff/teruel_ras/report.json: macro/ras_tile pass; black boxes, not checked inside: ras_tile (passed in build/signoff/ras_tile/report.json); on build/teruel_ras/final.gds ae9a3
   XSTATE PASS ras_tile
   XSTATE PASS teruel_ras
   SCAN PASS ras_tile: 8 chains, longest 435 flops, 1869 shift steps
   SCAN PASS teruel_ras: 40 chains, longest 1759 flops, 7165 shift steps
   EQUIV PASS ras_tile: equivalent, exit 0, 1 s
   EQUIV PASS teruel_ras_synth: equivalent, exit 0, 8 s
   EQUIV PASS teruel_ras_final: equivalent, exit 0, 3 s
   FAIL setup_func_slow: worst slack -0.047 ns at scan_out[5], 2 endpoints below 0
   flat-timing: failed, listed in signoff/pending as flat_timing
   PASS insertion: clk_core arrives by 2.355 ns at the latest of 26237 flops and SRAM pins (limit 4.60)
   PASS top_tree: the top's tree reaches the 4 tile clock pins by 0.971 ns (limit 2.20)
   PASS top_balance: top flops lie -0.010 to +0.214 ns from the tiles' mean arrival of 2.141 ns (limit 0.30 either way)
   PASS sram_balance: SRAM pins lie -0.207 to +0.044 ns from the tiles' mean arrival of 2.141 ns (limit 0.30 either way)
   PASS cfg_balance: clk_cfg flops lie +0.086 to +0.103 ns from clk_core's mean arrival of 2.183 ns at its flops (limit 0.30 either way)

Each own check then ran on its planted fault (``make own-check-faults``), and
each failed on it as it must; the floorplan check's two runs on faulty
copies are those whose FAIL lines the fault targets look for:

::

   XSTATE FAIL ras_tile: undefined outputs in 311 cycles
   build/checks/xstate/ras_tile_fault: the check failed on the fault, as it must
   XSTATE FAIL teruel_ras: undefined outputs in 26968 cycles, 1 phases did not complete
   build/checks/xstate/teruel_ras_fault: the check failed on the fault, as it must
   SCAN FAIL ras_tile: 1 of 8 chains shift wrongly
   build/checks/scan/ras_tile_fault: the check failed on the fault, as it must
   EQUIV PASS ras_tile_fault: the proof failed on the fault, as it must (NOT-EQUIVALENT, exit 1, 2 s)
   build/checks/flat/signoff/faults/hold.log: the check failed on the fault, as it must
   FAIL setup_func_slow: worst slack -26.793 ns at u_tile2/u_band/g_row[6].draining[71]$_DFF_PP0_/D, 6675 endpoints below 0
   build/checks/flat/signoff/faults/scaled.log: the check failed on the fault, as it must
   FAIL setup_func_slow: worst slack -0.057 ns at scan_out[5], 2 endpoints below 0
   build/checks/flat/signoff/faults/half.log: the check failed on the fault, as it must
   FAIL setup_func_slow: worst slack -0.047 ns at scan_out[5], 2 endpoints below 0
   build/checks/flat/signoff/faults/cin_false.log: the check failed on the fault, as it must
   build/checks/flat/signoff/faults/tile2_clock/insertion.log: the check failed on the fault, as it must
   EQUIV PASS teruel_ras_synth_fault: the proof failed on the fault, as it must (NOT-EQUIVALENT, exit 1, 29 s)
   EQUIV PASS teruel_ras_final_fault: the proof failed on the fault, as it must (NOT-EQUIVALENT, exit 1, 4 s)

Release run
-----------

``make signoff`` (without ``--record``) on a clean checkout of ``9dfe95c``,
the commit tagged ``v1.0``, rebuilt both levels with the same results: the
record check now compares the figures with ``runs/signoff.csv`` and passes,
so the top counts 26 checks passed. Its figures equal those above to the
last digit (setup +0.075293 ns, hold +0.046087 ns, 198.77 mW), and the own
checks give the same lines.

::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS ras_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   OPEN  bench        15 of 16 items passed, 19 s
   OPEN  coverage     1 of 2 items passed, 20 s
   OPEN  mutants      0 of 1 items passed, 506 s
   OPEN  gatesim      22 of 24 items passed, 512 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN teruel_ras (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, faults
