r06: FRAME_COLS = 17
====================

``FRAME_COLS`` was set to 17 from the counts of the earlier runs. The tile
shrank to 294,350 um2, so its frame was derived again
(``make floorplan-numbers``), and the top's channel followed from its own
synthesis. The run went through ``make all``, the early sign-off of both
levels, ``make check-floorplan`` and both planted faults.

Cells by unit
-------------

==================  =======  =====  ============
ras_tile            cells    flops  area (um2)
==================  =======  =====  ============
``u_band``           11,041  2,176     193,511
``u_decode``          2,426    710      50,088
``u_drain``           1,733    450      34,726
``u_totals``            911    137      14,655
others                  127      5       1,370
total                16,238  3,478     294,350
==================  =======  =====  ============

==================  =======  ======  ============
teruel_ras          cells    flops   area (um2)
==================  =======  ======  ============
``u_expander``       48,378   8,215     764,260
``u_gather``          7,555   1,836     513,647
``u_clipper``         2,947     380      43,281
``u_cell_lib``        2,074     563     413,096
``u_carry``           1,873     816      51,150
others                3,716     434   2,027,080
total                66,543  12,244   3,812,513
==================  =======  ======  ============

The top's total holds the four tile instances and the eight SRAMs (in
``u_cell_lib`` and ``u_gather``); its own cells take 1,090,041 um2. The
``others`` area of the top is the tile instances under ``(top)`` and the small
units. Four tiles and the top come to 131,495 synthesized cells and 156,333
placed ones (scan flops, port buffers and repair).

Sizes and timing
----------------

===========================  ========================  ==========================
                             ras_tile                  teruel_ras
===========================  ========================  ==========================
outline                      961.44 x 514.08 um        2232.48 x 2207.52 um,
                                                       4.928 mm2
utilization at the start     62.0% of the core         55.1% of the free core
channel between SRAMs        -                         336.80 um edge to edge
placed cells                 18,466                    82,469
utilization when placed      79.5%                     74.0%
WNS, TNS (ns)                +0.97, 0.00               -0.07, -0.19
hold (ns)                    +0.27                     -0.60
===========================  ========================  ==========================

Slacks are at the slow corner with ideal clocks, the 5% derates, 200 ps of
setup uncertainty and the scan flops. The worst paths:

- ``ras_tile``: the scan ports (+0.97 ns), then ``u_decode/slot_column`` to
  ``u_band`` draining registers (+1.01 ns, 20 cells) and ``u_decode/in_x`` to
  ``u_decode/slot_weight`` (+1.02 ns, 23 cells).
- ``teruel_ras``: the SRAM reads of ``u_cell_lib``, ``A_DOUT`` to ``rdata``
  (-0.07 ns, the macro's clock-to-output of 5.42 ns with derate), which the
  clock tree mends by clocking the macros early; then
  ``u_expander/u_walk/level[2]`` to ``u_walk/top_y[23]`` (+0.04 ns, 35 cells).
- Hold misses, down to -0.60 ns, are into the SRAMs' ``A_DIN`` pins; hold is
  repaired after the clock tree.

Both levels are within the session's goal of -0.32 ns. The expander's walk is
still the deepest logic of the design, at 35 cells with no slack to spare.

CI
--

``bash .ci/run`` then ran in full, from an empty build folder and an empty
``HOME``, in 7 min 26 s, and ended with ``ci: all steps passed``: the lock,
both benches and designs, the model and its cases, both levels through
detailed placement, the early sign-off of both (``SIGNOFF PARTIAL``, lock,
sdc, constrained and exceptions passed), the floorplan check of both and the
two planted faults. The RTL had moved on a little by then; on it the tile
placed with +1.57 ns and the top with -0.16 ns (TNS -0.45 ns), again on the
SRAM reads.
