r05: both levels placed, with the checks
========================================

This is the last run of the session, on the RTL as it stood at 06:20 UTC, through
``make tile top``, the early sign-off of both levels, ``make check-floorplan``
and both planted faults, from an empty build folder on 8 threads, in
5 min 32 s. Two placements of the top from one floorplan database gave the
same DEF after each step, at 8 threads and at 4, so a rerun repeats exactly
while the RTL stands still. Two changes came before it:

- The halo between the backs of two SRAM pairs is shared (10 um, no rows).
  With 20 um, global placement filled the empty strip, and legalizing moved
  those cells up to 160 um.
- Cells are legalized once right after global placement and the scan
  stitch, before repair. Global placement had left about 200 cells over the
  SRAMs, which repair then timed where they could not stay; legalizing
  after repair moved them up to 640 um and cost the top up to 1.4 ns.

Settings and sizes
------------------

===========================  ========================  ==========================
                             ras_tile                  teruel_ras
===========================  ========================  ==========================
synthesized cells            27,632 (6,047 flops)      68,561 (12,967 flops,
                                                       12 macros)
synthesized area             507,323 um2               1,135,321 um2 own cells
outline                      1131.36 x 744.66 um       2572.32 x 2487.24 um,
                                                       6.399 mm2
utilization at the start     62.0% of the core         55.8% of the free core
placed cells                 31,623                    83,687
utilization when placed      79.8%                     74.2%
channel between SRAMs        -                         246.08 um edge to edge
===========================  ========================  ==========================

Placed timing
-------------

At the slow corner, with ideal clocks, the 5% derates, 200 ps of setup
uncertainty and the scan flops, on the estimate of the placed wires
(``build/LEVEL/reports/placed_timing.txt``):

===========  ==========  ==========  =========
level        WNS (ns)    TNS (ns)    hold (ns)
===========  ==========  ==========  =========
ras_tile     +0.71       0.00        +0.27
teruel_ras   -0.04       -0.38       -0.61
===========  ==========  ==========  =========

Both levels are within the session's goal of -0.32 ns. The worst paths:

- ``ras_tile``: ``u_totals/restart`` to ``u_totals/total[103]``, +0.71 ns,
  25 cells; then the scan ports and ``u_drain/stage_column`` to
  ``u_drain/row_sum``.
- ``teruel_ras``: the SRAM reads, ``A_DOUT`` to ``rdata`` in ``u_cell_lib``,
  -0.04 ns, the macro's own clock-to-output (5.42 ns). The specification lets
  the clock tree clock the macros early for them. Next come the tiles' scan
  outputs to the top's ``scan_out`` ports (-0.02 ns, idle in this mode), and
  ``u_expander/u_walk/level[3]`` to ``u_walk/cur_data[208]``, +0.05 ns through
  39 cells.
- The hold misses, down to -0.61 ns, are into the SRAMs' ``A_DIN`` pins,
  whose hold time is 0.95 ns at the slow corner; hold is repaired after the
  clock tree.

The expander's walk and root paths carry 35 to 45 cells of logic between
registers, and the root reads the cell library's data across the die. On the
RTL of the hours before, they missed by 0.6 to 1.9 ns at one placement or
another (runs r04 and earlier in this one), so they are the first to watch as
the RTL changes.

Checks
------

::

    SIGNOFF PARTIAL ras_tile (not signed off): 4 passed
    SIGNOFF PARTIAL teruel_ras (not signed off): 4 passed
    check_floorplan ras_tile: 0 failed
    check_floorplan teruel_ras: 0 failed
    FAIL halos: {u_cell_lib/g_bank\[1\].u_sram/u_macro in the halo of ...
    FAIL srams: u_cell_lib/g_bank\[0\].u_sram/u_macro faces ... across -15.0 um free
    check_floorplan teruel_ras: 2 failed            (the macro_in_halo fault)
    FAIL pin_sides: {cin_data[0] on north at 0.0 um from the corner} 1 misplaced
    check_floorplan ras_tile: 1 failed              (the pin_off_edge fault)

A third fault, ``supply_open`` (a scan flop's ``VDD`` disconnected), was run
once by hand on the tile and failed ``supply_pins``; it is not in CI.

Not run or not passing
----------------------

- ``make ci`` as a whole stopped at sign-off's bench check of the tile
  (``test=reset,seed=5``, an assertion in ``ras_tile_drain``), and
  ``tests/gen_cases.py --check`` found no ``tests/cases``; both belong to the
  benches and the model, which were being written at the same time. The flow
  part of ``make ci`` was run as listed above.
- No clock tree, routing, GDS, equivalence check or whole sign-off run yet;
  ``signoff/pending`` lists what these leave failing.
- The tile's placed utilization of 80% leaves Metal2 to Metal4 little room for
  routing.
