Whole sign-off of run r14 (releases 1.3 and 1.4)
================================================

``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of commit
``d8dd1b2``, with an empty build folder, ran from start to end on its own
from 04:10 to 06:25 UTC, beside other runs on the machine: release 1.3's
tile and top and release 1.4's top built from the RTL to GDS, ``signoff
run`` on the tile, on release 1.3's top and on release 1.4's top in the
same build folder, every own check and planted fault of both tops, and
both hand-off sets. All 44 steps passed (``signoff: 0 of 44 steps
failed``); no step was started by hand. The one file that the run changed
in the checkout is ``runs/signoff.csv``, whose new rows are release 1.4's.

- The tile passes whole, 28 checks, with the figures of run r13 to the
  last digit.
- Release 1.3's top rebuilt to the byte (finished DEF sha256
  ``c19c08fc...`` as in r13) and is OPEN as in r13: setup +0.364 ns, hold
  +0.050 ns, 194.68 mW, and every check passing but bench, coverage,
  mutants and the gate-level runs, which the conforming run holds.
- Release 1.4's top (layout of run r14c, finished DEF sha256
  ``972c14a3...``) is OPEN on the same four checks, with 27 passing:
  setup +0.157 ns at the slow corner (``stripe_start`` to
  ``next_left[5]`` of the root walk), hold +0.087 ns, 197.37 mW, static
  drop 0.131% on VDD and 0.142% on VSS, 85,401 synthesized cells. Its
  frozen table keeps ports, pins, pin order and outline against release
  1.3's finished top, and records 68,554 cells moved, 59,112 added and
  168,410 nets rerouted.
- Release 1.4's own checks: floorplan, route, feeds, tile GDS, four-state
  reset runs on the patched RTL and netlist, the scan shift through all 40
  chains (17,333 of 17,333 top flops on the 8 top chains), the proof of
  the RTL against the synthesized and the final netlist, flat timing (0 of
  18 sessions failed; setup +0.157 ns, band carry stages +4.174, +0.203
  and +3.919 ns), the insertion check (2.575 ns at the latest of 31,170
  sinks; top flops -0.072 to +0.165 ns from the tiles' mean), the seven
  status monitor runs and five faults, and the mends' two runs and two
  faults.
- The hand-off set of release 1.4 (``build/eco/handoff``) holds 211 files
  and its manifest passes; release 1.3's (``build/handoff``) holds 237.

Release 1.4's top
-----------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 24 s
   OPEN  bench        15 of 16 items passed, 25 s
   OPEN  coverage     1 of 2 items passed, 26 s
   PASS  placement    3 of 3 items passed, 41 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  grid         7 of 7 items passed, 109 s
   PASS  antenna      1 of 1 items passed, 130 s
   OPEN  mutants      0 of 1 items passed, 281 s
   PASS  macros       11 of 11 items passed, 310 s
   PASS  equiv        6 of 6 items passed, 313 s
   PASS  crossings    9 of 9 items passed, 348 s
   PASS  parasitics   3 of 3 items passed, 426 s
   PASS  electrical   28 of 28 items passed, 428 s
   PASS  corners      15 of 15 items passed, 441 s
   PASS  slack        72 of 72 items passed, 467 s
   PASS  frozen       4 of 4 items passed, 597 s
   OPEN  gatesim      22 of 24 items passed, 666 s
   PASS  power        4 of 4 items passed, 710 s
   PASS  exceptions   3 of 3 items passed, 820 s
   PASS  clocks       24 of 24 items passed, 822 s
   PASS  constrained  26 of 26 items passed, 822 s
   PASS  sdc          30 of 30 items passed, 822 s
   PASS  ir           2 of 2 items passed, 985 s
   PASS  lvs          11 of 11 items passed, 1270 s
   PASS  routing      6 of 6 items passed, 1298 s
   PASS  rtl          6 of 6 items passed, 1578 s
   PASS  drc          3 of 3 items passed, 3422 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN teruel_ras_eco (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, faults, record

   figures: synth_cells=85401 power_mw=197.37 setup_slack_ns=0.15729 hold_slack_ns=0.08723 timed_endpoints=1.7656e+05
   goals: cells_moved = 68554, cells_added = 59112, nets_rerouted = 1.6841e+05, with no bound
