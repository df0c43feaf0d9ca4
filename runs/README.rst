Run records
===========

Each record below tells what a run decided, with lines from its reports. The
pictures show each level placed (``make pictures``; the tile of run r11, the top of run r13),
``ras_tile.placed.png`` and ``teruel_ras.placed.png``, and finished
(``make routed-pictures``), ``ras_tile.final.png`` and
``teruel_ras.final.png``, and release 1.4's finished top of run r14,
``teruel_ras_r14.final.png``, reduced to 32 colours.

Up to r06, slacks are at the slow corner with ideal clocks, on the estimate
of the placed wires, and hold is from the same estimate before any hold
repair. From r07 on, clocks are propagated: a clock-tree row is setup at the
slow corner and hold at the fast one on placed wires, a global-route row is
the same on global routes, and a final row is from extracted wires, one
corner a session (setup slow, hold fast). From r10 on, every stage times
the corner's own wires (capacitance scaled by 1.12 at slow and 0.88 at
fast, the LEF's via resistance in extraction), as sign-off does. Overflow is
in tracks over the adjusted capacity of global routing, and DRC is the
router's count.

=====  ==========  ============  ========  ========  =========  ========  =====  =================  =========================
run    level       stage         WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC    area               cells
=====  ==========  ============  ========  ========  =========  ========  =====  =================  =========================
r01    ras_tile    placed        +0.85     0.00      -          -         -      1101.60 x 884.52   37,186 synthesized
r02    teruel_ras  floorplan     -         -         -          -         -      2503.20 x 2506.14  75,530 synthesized
r03    teruel_ras  placed        -0.48     -304.21   -0.63      -         -      2676.00 x 2672.46  75,530 synthesized
r04    teruel_ras  placed        -0.19     -0.70     -          -         -      2572.32 x 2559.06  74,903 synthesized
r05    ras_tile    placed        +0.71     0.00      +0.27      -         -      1131.36 x 744.66   27,632 / 31,623 placed
r05    teruel_ras  placed        -0.04     -0.38     -0.61      -         -      2572.32 x 2487.24  68,561 / 83,687 placed
r06    ras_tile    placed        +0.97     0.00      +0.27      -         -      961.44 x 514.08    16,238 / 18,466 placed
r06    teruel_ras  placed        -0.07     -0.19     -0.60      -         -      2232.48 x 2207.52  66,543 / 82,469 placed
r07    ras_tile    clock tree    +1.51     0.00      +0.05      -         -      961.44 x 514.08    19,104 placed
r07    ras_tile    final         +1.51     0.00      +0.07      0         0      961.44 x 514.08    19,400 and 12,383 fill
r07    teruel_ras  clock tree    +0.39     0.00      +0.10      -         -      2232.48 x 2222.64  85,045 placed
r07    teruel_ras  glob. route   -         -         -          41,422    -      2232.48 x 2222.64  85,045 and 1,264 diodes
r09    ras_tile    clock tree    +1.37     0.00      +0.05      -         -      961.44 x 514.08    16,187 synthesized
r09    ras_tile    final         +1.31     0.00      +0.07      0         0      961.44 x 514.08    19,276 and 14,672 fill
r09    teruel_ras  clock tree    +0.14     0.00      +0.09      -         -      2232.48 x 2203.74  66,488 synthesized
r09    teruel_ras  glob. route   -0.32     -0.63     +0.07      0         -      2232.48 x 2203.74  after two repair rounds
r09    teruel_ras  ECO, routed   -0.11     -0.11     -          -         0      2232.48 x 2203.74  before the ECO
r09    teruel_ras  final         +0.19     0.00      +0.09      0         0      2232.48 x 2203.74  87,422 and 55,429 fill
r10    ras_tile    clock tree    +1.13     0.00      +0.05      -         -      961.44 x 514.08    16,190 synthesized
r10    ras_tile    final         +1.05     0.00      +0.07      0         0      961.44 x 514.08    18,248 placed
r10    teruel_ras  clock tree    +0.17     0.00      +0.09      -         -      2232.48 x 2211.30  67,628 synthesized
r10    teruel_ras  glob. route   -0.05     -0.46     +0.03      0         -      2232.48 x 2211.30  after two repair rounds
r10    teruel_ras  ECO, routed   -0.14     -0.89     +0.09      -         0      2232.48 x 2211.30  before the ECO
r10    teruel_ras  final         0.00      0.00      +0.09      0         0      2232.48 x 2211.30  82,754 placed
r11    ras_tile    final         +1.05     0.00      +0.07      0         0      961.44 x 514.08    views with margins only
r11    teruel_ras  clock tree    +0.32     0.00      +0.10      -         -      2232.48 x 2445.66  83,165 synthesized
r11    teruel_ras  glob. route   -0.46     -55.43    +0.10      0         -      2232.48 x 2445.66  after three repair rounds
r11    teruel_ras  ECO, routed   -0.50     -71.67    -0.02      -         0      2232.48 x 2445.66  before the ECO
r11    teruel_ras  final         -0.40     -72.30    +0.05      0         0      2232.48 x 2445.66  after the ECO
r12a   teruel_ras  glob. route   -0.04     -0.13     -0.00      0         -      2351.04 x 2351.16  83,165 synthesized
r12b   teruel_ras  glob. route   +0.12     0.00      -0.02      0         -      2335.68 x 2336.04  83,165 synthesized
r12b   teruel_ras  final         +0.05     0.00      +0.10      0         0      2335.68 x 2336.04  after the ECO
r12    teruel_ras  clock tree    +0.05     0.00      +0.09      -         -      2343.36 x 2343.60  83,810 synthesized
r12    teruel_ras  ECO, routed   -0.45     -9.14     -0.05      -         0      2343.36 x 2343.60  aim 0.35 ns on routes
r12    teruel_ras  final         -0.13     -2.49     +0.07      0         0      2343.36 x 2343.60  router's own repair
r12c   teruel_ras  clock tree    +0.30     0.00      +0.09      -         -      2343.36 x 2343.60  walker cells padded
r12c   teruel_ras  ECO, routed   -0.09     -0.16     -          -         0      2343.36 x 2343.60  before the ECO
r12c   teruel_ras  final         +0.11     0.00      +0.09      0         0      2343.36 x 2343.60  after the ECO
r12    teruel_ras  sign-off      +0.163    0.00      +0.089     0         0      2343.36 x 2343.60  release run at 1c4e7f1
r13A   teruel_ras  glob. route   -0.13     -1.43     -          -         -      2343.36 x 2343.60  1.2 netlist, clipper fenced
r13a   teruel_ras  clock tree    +0.19     0.00      +0.10      -         -      2365.92 x 2366.28  87,664 synthesized
r13a   teruel_ras  final         -0.11     -1.54     +0.09      -         0      2365.92 x 2366.28  die sized at 56%
r13b   teruel_ras  clock tree    +0.11     0.00      +0.09      -         -      2343.36 x 2343.60  83,317 synthesized
r13b   teruel_ras  final         -0.04     -0.28     +0.07      -         0      2343.36 x 2343.60  queue of 48, gated
r13c   teruel_ras  placed        -0.05     -0.08     -          -         -      2343.36 x 2343.60  84,212 synthesized
r13c   teruel_ras  clock tree    +0.36     0.00      +0.10      -         -      2343.36 x 2343.60  queue of 64, gated
r13c   teruel_ras  glob. route   -0.05     -0.19     +0.01      0         -      2343.36 x 2343.60  first routes
r13c   teruel_ras  final         +0.31     0.00      +0.08      0         0      2343.36 x 2343.60  no ECO repair needed
r13    teruel_ras  final         +0.31     0.00      +0.08      0         0      2343.36 x 2343.60  r13c and a port buffer
r13    teruel_ras  sign-off      +0.364    0.00      +0.050     0         0      2343.36 x 2343.60  release run at b5586dd
e01    eco         ECO route     -         -         -          -         47     2343.36 x 2343.60  counter at the centre
e02    eco         ECO route     -         -         -          -         8227   2343.36 x 2343.60  legalizer moved it 1.35 mm
e03    eco         ECO route     -         -         -          -         12425  2343.36 x 2343.60  two library-arm channels
e04    eco         ECO route     -         -         -          -         138    2343.36 x 2343.60  one library-arm channel
e05    eco         ECO route     -         -         -          -         107    2343.36 x 2343.60  as e04, every net again
e06    eco         ECO final     -41.68    -3528.02  +0.084     -         0      2343.36 x 2343.60  buffer-arm channel, stopped
e07    eco         ECO route     -         -         -          -         1      2343.36 x 2343.60  nearest run, stopped
e08    eco         ECO route     -         -         -          -         215    2343.36 x 2343.60  calls of 48 and 24 rounds
e09    eco         placed        -         -         -          -         -      2343.36 x 2343.60  setup repair, stopped
e10    eco         placed        -15.17    -         -          -         -      2343.36 x 2343.60  estimate, stopped
e11    eco         placed        -18.60    -         -          -         -      2343.36 x 2343.60  cone order, stopped
e12    eco         placed        -36.66    -         -          -         -      2343.36 x 2343.60  repair and legalizer, stopped
e13    eco         placed        -4.95     -         -          -         -      2343.36 x 2343.60  packed by neighbours, stopped
e14    eco         placed        -         -         -          -         -      2343.36 x 2343.60  repairs, 3 ends left, stopped
e15a   eco         placed        -         -         -          -         -      2343.36 x 2343.60  tool's ECO, 26,066 moved, stopped
e15b   eco         placed        -9.25     -         -          -         -      2343.36 x 2343.60  tool's ECO, start locked, stopped
e15c   eco         placed        -11.92    -         -          -         -      2343.36 x 2343.60  one carry chain, stopped
e15d   eco         placed        -1.37     -         -          -         -      2343.36 x 2343.60  packed, repaired, stopped
e15e   eco         placed        -3.52     -         -          -         -      2343.36 x 2343.60  two homes, stopped
e15f   eco         placed        -8.35     -         -          -         -      2343.36 x 2343.60  no new placing, stopped
r14a   teruel_ras  final         -0.62     -9.75     +0.06      -         0      2343.36 x 2343.60  85,854 synthesized
r14x   teruel_ras  clock tree    +0.35     0.00      -          -         -      2343.36 x 2343.60  r14a less the walker mend
r14b   teruel_ras  final         -0.31     -84.31    +0.05      -         0      2343.36 x 2343.60  one carry chain
r14b   teruel_ras  sign-off      -0.238    -37.04    -          -         -      2343.36 x 2343.60  220 pins moved
r14y   teruel_ras  ECO, routed   +0.17     0.00      +0.09      -         0      2343.36 x 2343.60  r14b less the walker mend
r14c   teruel_ras  glob. route   +0.05     0.00      -          0         -      2343.36 x 2343.60  85,413 synthesized
r14c   teruel_ras  final         +0.06     0.00      +0.07      0         0      2343.36 x 2343.60  mend beside, 1.3's pins
r14    teruel_ras  sign-off      +0.157    0.00      +0.087     0         0      2343.36 x 2343.60  release 1.4, run at d8dd1b2
=====  ==========  ============  ========  ========  =========  ========  =====  =================  =========================

- ``eco_bench.rst``: release 1.4's patch: synthesis, the patched sign-off
  bench, the status monitor's runs and the planted faults they catch.
- ``eco_closure.rst``: the ECO tries e01 to e15 on release 1.3's finished
  top, where the new cells stood and what the router left.
- ``r01_first_synthesis.rst``: the first tile synthesis and its count by
  unit, from which ``FRAME_COLS`` is set.
- ``r02_first_top.rst``: the first complete synthesis, which needed 7.15 mm2
  at 56%.
- ``r03_read_registers.rst``: the SRAM read registers fenced beside their
  pins.
- ``r04_long_wires.rst``: the tile frame for the reworked RTL, and a limit on
  unbuffered wires.
- ``r05_placed.rst``: both levels placed, with the checks and the faults,
  at ``FRAME_COLS`` = 32.
- ``r06_w17.rst``: the same at ``FRAME_COLS`` = 17, the value set from these
  counts.
- ``r08_centre_congestion.rst``: three floorplan changes taken to global
  route against the top's congestion across the centre; none reaches zero
  overflow, and turned SRAMs come nearest.
- ``r09_top_routed.rst``: the staggered arms, edge alleys and repair
  changes that took the top through detailed routing, the ECO, and the
  first whole sign-off of both levels.
- ``signoff_r09.rst``: excerpts of the whole sign-off of both levels on the
  layouts of run r09.
- ``r10_closure.rst``: the flow timed on sign-off's corners, the experiments
  that closed the top's setup on them, the long nets, the flat timing and
  the tile models' accuracy, and the flow's slack against sign-off's.
- ``signoff_r10.rst``: excerpts of ``make signoff`` on a clean checkout of
  ``12db7ac``: the tile PASS, the top OPEN on the conforming run alone, and
  the own checks, and the release run on ``9dfe95c`` (release 1.0), which
  gave the same figures.
- ``handoff_r10.rst``: the manifest of ``make handoff`` on run r10's
  layouts, and the read-back of every stand-alone constraint file.
- ``r11_closure.rst``: the release 1.1 top: the global-route overflow of the
  larger netlist and the changes that removed it, the repair rounds whose
  later routes lengthened the nets they fixed, the ECO variants, and why the
  record cache has 14 ways.
- ``signoff_r11.rst``: excerpts of ``make signoff`` on a clean checkout of
  ``9ab5300`` (release 1.1) and of the own checks.
- ``handoff_r11.rst``: the manifest of ``make handoff`` on run r11's
  layouts, with the top's own abstract and timing models.
- ``signoff_r12.rst``: excerpts of ``make signoff`` on a clean checkout of
  ``1c4e7f1`` (release 1.2): the tile PASS, the top OPEN on the conforming
  run alone, and every own check and planted fault.
- ``handoff_r12.rst``: the manifest of ``make handoff`` on run r12's
  layouts, with the top's scan-shift models.
- ``r11_units.rst``: release 1.1's top by unit: placement picture
  (``r11_units.png``), areas, bits between units and the failing paths'
  lengths against their ends' distance.
- ``flat_scan_out.rst``: release 1.1's flat scan-output figure (-0.308 ns)
  against sign-off's (-0.157 ns), traced to the two timers' reading of the
  output budget's reference register.
- ``r12_floorplan.rst``: the SRAM clusters judged at global route against
  r11, the route stage's last repair, the router's repair on extracted
  wires and the walker's spacing that closed the release 1.2 top.
- ``r13_floorplan.rst``: the clipper fenced at the crossing and the walker
  fenced beside its banks (run r13A and its variants), and the route
  margin's derivation.
- ``r13_closure.rst``: the release 1.3 netlists through the whole top flow
  (runs r13a, r13b, r13c).
- ``signoff_r13.rst``: excerpts of ``make signoff`` on a clean checkout of
  ``b5586dd`` (release 1.3), run from start to end on its own: the tile
  PASS, the top OPEN on the conforming run alone, every own check and
  planted fault, and the earlier start on ``2938027`` that failed the
  electrical check at ``pix_ready``.
- ``handoff_r13.rst``: the manifest of ``make handoff`` on run r13's
  layouts.
- ``signoff_r14.rst``: excerpts of ``make signoff`` on a clean checkout of
  ``d8dd1b2``: the tile PASS, release 1.3's top OPEN as in r13, release
  1.4's top OPEN on the conforming run alone, every own check and planted
  fault of both tops, and both hand-off sets.
- ``r14_layout.rst``: release 1.4's patched sources through release 1.3's
  top flow (runs r14a to r14c): the walker's mend that cost 0.3 to 0.6 ns
  inside the record action, and the pins kept.

RTL freeze
----------

The RTL of release 1.3 is frozen at commit ``c956bc3``, the last commit
that changes ``rtl/`` (``7ffa845`` for release 1.2, ``e42a3e0`` for release
1.1, ``820f041`` for release 1.0); later changes need a reason from a
report, a review or a failing test, recorded here.

Bench records
-------------

- ``bench_rate.rst``: the workload's frame rate from the first expander at
  ``W = 32`` to the 92-frame workload at ``W = 17``, commit by commit.
- ``conforming_rate.rst``: the conforming run over 16 random stripes whose
  cells place many single-rectangle leaves, which reads 49.16 on the frozen
  RTL, and where the walker's cycles go.
- ``conforming_fix.rst``: the per-frame bound of a walker that reads one
  library group a cycle, and the leaf look-ahead that was tried and not
  taken.
- ``expander_rate.rst``: the release 1.1 expander chosen by cycle
  accounting on the conforming case and a 600-stripe probe: the leaf table,
  the record cache that keeps held groups, their cells and paths.
- ``expander_tests.rst``: the new case stripes for the release 1.1 expander
  and the planted faults they catch.
- ``walker_trace.rst``: the walker's 56 openings in stripe 10's frame 17
  against the model's 37, the late cull of outside array elements, and the
  defect that left some untested, with its case and planted fault.
- ``window_accounting.rst``: release 1.3's late windows of the conforming
  stripes in walker cycles, the candidates costed on them and on the probe,
  the clipper's queue that was chosen, and the look-ahead trials.
- ``shallow_rate.rst``: two conforming stripes of depth 3 and 1 whose walks
  meet far more records than their frames' ``max(2 R_f, 2W)`` cycles, at
  21.69 and 32.08 on releases 1.3 and 1.4.
- ``r07_routing.rst``: the clock trees, the tile routed to GDS with its views,
  and the top stopped at global routing by the congestion across the centre.
