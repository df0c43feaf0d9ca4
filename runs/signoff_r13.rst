Whole sign-off of run r13 (release 1.3)
=======================================

``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of commit
``b5586dd``, with an empty build folder and an empty ``HOME``, ran from
start to end on its own in 100 minutes (11:18 to 12:59 UTC): both levels
built from the RTL to GDS, the top's ECO included, ``signoff run`` on the
tile and then on the top in the same build folder, every own check and
planted fault, the four-state reset check on the synthesized netlists,
and the hand-off set with its planted faults. All 29 steps passed; no step
was started by hand. The one file that the run changed in the checkout is
``runs/signoff.csv``, which its record rewrote.

The tile passes whole, with the figures of runs r10 to r12 to the last
digit (its RTL and flow are release 1.1's). The top is OPEN: every check
passes but the four that the conforming run holds (bench, coverage,
mutants, gate-level runs), which ``signoff/pending`` lists. Setup is
+0.364 ns at the slow corner in func and mbist and hold +0.050 ns at the
fast corner (removal of ``u_core_reset_seen`` from ``rst_cfg_n`` in
shift mode; +0.082 ns in func and mbist). The lock check is not
applicable in a checkout that stands alone. Excerpts of the output
follow; the long notes on scan inputs are cut.

The tile
--------

::

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 14 s
   PASS  antenna      1 of 1 items passed, 22 s
   PASS  placement    3 of 3 items passed, 35 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  crossings    6 of 6 items passed, 76 s
   PASS  equiv        5 of 5 items passed, 89 s
   PASS  routing      6 of 6 items passed, 175 s
   PASS  coverage     3 of 3 items passed, 175 s
   PASS  rtl          5 of 5 items passed, 175 s
   PASS  parasitics   3 of 3 items passed, 202 s
   PASS  electrical   19 of 19 items passed, 202 s
   PASS  corners      12 of 12 items passed, 202 s
   PASS  slack        42 of 42 items passed, 203 s
   PASS  bench        11 of 11 items passed, 292 s
   PASS  lvs          8 of 8 items passed, 295 s
   PASS  exceptions   3 of 3 items passed, 315 s
   PASS  constrained  19 of 19 items passed, 315 s
   PASS  clocks       10 of 10 items passed, 315 s
   PASS  sdc          20 of 20 items passed, 315 s
   PASS  gatesim      16 of 16 items passed, 347 s
   PASS  power        3 of 3 items passed, 358 s
   PASS  ir           2 of 2 items passed, 408 s
   PASS  drc          3 of 3 items passed, 422 s
   PASS  mutants      2 of 2 items passed, 434 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: synth_cells=16190 die_area_um2=4.9426e+05 core_area_um2=4.7493e+05 cell_area_um2=3.7603e+05 wire_length_um=7.8132e+05 power_mw=16.615 period_ns=6.45 setup_slack_ns=1.0894 hold_slack_ns=0.068676 timed_endpoints=24726 exceptions=5 excepted_endpoints=6 max_delays_ns=3.5
   SIGNOFF PASS ras_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

The top
-------

::

   PASS  design       14 of 14 items passed, 2 s
   OPEN  bench        15 of 16 items passed, 22 s
           fail run/test=conforming: BENCH FAIL conforming: case conforming stripe 3 reads 91.30%, a conforming stripe must read 100 (cycle 15130), after: FIGURE conforming_rate_pct 91.30; see 
   OPEN  coverage     1 of 2 items passed, 28 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  placement    3 of 3 items passed, 40 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  structure    7 of 7 items passed, 144 s
   PASS  antenna      1 of 1 items passed, 156 s
   OPEN  mutants      0 of 1 items passed, 225 s
   PASS  equiv        6 of 6 items passed, 326 s
   PASS  crossings    9 of 9 items passed, 381 s
   PASS  macros       11 of 11 items passed, 382 s
   PASS  parasitics   3 of 3 items passed, 534 s
   PASS  electrical   28 of 28 items passed, 534 s
   PASS  corners      15 of 15 items passed, 542 s
   PASS  slack        72 of 72 items passed, 597 s
   PASS  exceptions   3 of 3 items passed, 1041 s
   PASS  constrained  26 of 26 items passed, 1042 s
   PASS  clocks       24 of 24 items passed, 1042 s
   PASS  sdc          30 of 30 items passed, 1043 s
   PASS  power        4 of 4 items passed, 1198 s
   PASS  lvs          11 of 11 items passed, 1629 s
   PASS  ir           2 of 2 items passed, 1640 s
           note: static, with ideal supplies: VDD at the 696 points of power.sources; VSS at the 649 points of power.sources
   OPEN  gatesim      22 of 24 items passed, 1789 s
           fail synth/test=conforming: fails from seed1, seed2, seed3, ones: BENCH FAIL conforming: case conforming stripe 3 reads 91.30%, a conforming stripe must read 100 (cycle 15130), after
           fail final/test=conforming: fails from seed1, seed2, seed3, ones: BENCH FAIL conforming: case conforming stripe 3 reads 91.30%, a conforming stripe must read 100 (cycle 15130), after
   PASS  routing      6 of 6 items passed, 1862 s
   PASS  rtl          6 of 6 items passed, 2228 s
   PASS  drc          3 of 3 items passed, 4341 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_rate_pct=100 bench_throttled_rate_pct=12.68 synth_cells=84200 die_area_um2=5.4919e+06 core_area_um2=5.4694e+06 cell_area_um2=2.1074e+06 wire_length_um=7.4689e+06 power_mw=194.68 period_ns=6.45 setup_slack_ns=0.36424 hold_slack_ns=0.049514 timed_endpoints=1.7506e+05 exceptions=13 excepted_endpoints=26 max_delays_ns=13.2
   SIGNOFF OPEN teruel_ras (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, faults, record

The electrical check passes. On the layout of run r13c it had failed on
``port_buffers`` (see Earlier start below): the route stage's repair hung a
cell of the pixel gather straight on the ``pix_ready`` port's net beside
the port's buffer. The ECO of ``b5586dd`` moves such loads behind a buffer
of their own (``eco: 1 loads of port pix_ready behind
port_buffer_pix_ready`` in this run's ECO log) and stops if any is left. Sign-off's IR drop is 0.129% on
VDD and 0.143% on VSS (limit 1.5%), at the feed points of the release 1.2
layout, which the feed check finds unchanged.

Own checks and planted faults
-----------------------------

::

   signoff: 0 of 29 steps failed
     signoff-level-ras_tile: passed
     signoff-level-teruel_ras: passed
     check-floorplan: passed
     route-check: passed
     feeds-check: passed
     tile-gds-check: passed
     xstate: passed
     scan-shift: passed
     equiv-tile: passed
     equiv-top: passed
     flat-timing: passed
     insertion: passed
     xstate-netlist: passed
     xstate-fault: passed
     scan-shift-fault: passed
     equiv-tile-fault: passed
     flat-timing-fault: passed
     insertion-fault: passed
     route-check-fault: passed
     feeds-check-fault: passed
     tile-gds-check-fault: passed
     equiv-top-fault: passed
     check-floorplan-faults: passed
     eco-fault: passed
     bench-faults: passed
     handoff: passed
     handoff-sdc-fault: passed
     handoff-spef-fault: passed
     handoff-model-fault: passed

Flat timing on sign-off's parasitics passes in every mode and corner:
setup +0.367 ns (func and mbist, slow), scan outputs +0.980 ns, band carry
stages +4.081, +0.797 and +4.076 ns, broadcast +0.695 ns, gather
+1.179 ns; hold +0.082 ns at fast in func and mbist, +0.050 ns in shift.
The tile's views read no pin optimistic; the least margin of view over
flat is +0.002 ns. The insertion check passes: latest sink 2.472 ns, the
top's tree to the tile pins 1.083 ns, the tiles' trees 1.231 to 1.250 ns,
the top's flops -0.059 to +0.195 ns from the tiles' mean, and every SRAM
clock pin within its read registers' band (-0.217 to +0.515 ns against
-0.33 to +1.60 ns). Scan shift passes through all 40 chains (longest
2,434 flops). The ECO's three planted faults each stopped the stage with
its message and wrote no layout:

::

   eco: recovery slack -1.289 ns at the slow corner, at u_expander/u_walk/u_cache/g_way[0].data_q[216]$_DFF_PP0_/RESET_B
   eco: 2 limits still missed on the repaired nets: pix_data[0] slew 0.156 at slow, pix_data[0] slew 0.064 at fast
   eco: input ports still meet logic with no buffer: pix_ready

The bench faults (``make bench-faults``) ended with ``BENCH FAULTS PASS:
every planted fault was caught``.

Earlier start
-------------

An earlier start of the release run, on ``2938027``, built the layouts of
run r13c byte for byte (the same final DEF) and passed the tile. Its top's
sign-off failed the electrical check on ``port_buffers`` at ``pix_ready``,
with slack, LVS, power and IR passing, and the run was cut off by a
shutdown of its machine during the top's DRC. ``b5586dd`` added the ECO's
port buffers and their planted fault; this run is the only whole one of
release 1.3.

After the run
-------------

``556510b`` adds three stripes to the reuse case (``runs/mutants.rst``).
On a clean checkout of it, ``signoff run signoff/teruel_ras.toml --only
bench,coverage,gatesim -D build=BUILD`` on this run's build folder gave the
release run's verdicts: bench 15 of 16 items, the throttled run and its six
reuse stripes among those passing, coverage open on the conforming run
alone, and gate-level runs 22 of 24, the two open ones the conforming run
on the synthesized and the final netlist.
