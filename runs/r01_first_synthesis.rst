r01: first synthesis of the tile
================================

The tile's RTL was synthesized as soon as it landed, at ``FRAME_COLS`` = 32,
with the kit's own Liberty at the slow corner (the flow later moved to the
platform's copy of the views, which sign-off reads). Registers were kept by
name, so the count is that of the RTL's registers, and every module was kept
in name for the count by unit.

=================  =======  =====  ============
unit               cells    flops  area (um2)
=================  =======  =====  ============
``(top)``              490      3       5,095
``u_band``          30,270  4,096     446,914
``u_decode``         1,857  1,039      57,756
``u_drain``          1,896    567      40,813
``u_reset_sync``         3      2         105
``u_totals``         2,670    257      37,221
total               37,186  5,964     587,904
=================  =======  =====  ============

Lines from the synthesis log::

    Note: [FLOW-040] 37186 cells, 5964 of them registers, area 587733.7; the clock
    of 6.45 ns is met with 0.27 ns to spare, by an estimate of the layout

Four tiles came to 148,744 cells before the top's own logic, against the
plan's 100,000. ``u_band`` held 30,270 cells for its 4,096 delta flops, about
946 cells a column, so we estimated that a tile of 25,000 cells needs ``W`` of
21 to 22. The
first placement of this tile, in a frame sized at 62%, met the slow corner
with 0.85 ns to spare.

The tile's RTL was reworked during the session. At run r04 the same units
came to 27,632 cells and 507,323 um2, with ``u_band`` at 20,765 cells.
