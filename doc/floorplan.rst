Floorplan
=========

Teruel-RAS is hardened in two levels: the tile (``ras_tile``), laid out once
and placed four times, and the top (``teruel_ras``) with its own logic and the
eight SRAMs. The layout follows the Teruel-RAS specification, sections
"Floorplan" and "Routing and power". This note derives the sizes that the
flow's settings hold (``flow/ras_tile/setup.tcl`` and
``flow/teruel_ras/setup.tcl``). The tile's frame was derived in run r06 and
the top's figures are those of run r09, at ``FRAME_COLS`` = 17, and ``make
floorplan-numbers`` repeats the derivation from the latest synthesis.

Targets
-------

We size each level from its synthesized area, which the floorplan stage
records in ``build/LEVEL/floorplan.vars``:

- the tile's core holds its synthesized cells at 62%;
- the top's free core, the core less the tiles, the SRAMs and their 10 um
  halos, holds the top's own synthesized cells at 56%;
- the die is near-square (width over height within 2% of 1) and within the
  specification's 7 mm2.

The floorplan check (``scripts/check_floorplan.tcl``) holds the placed levels
to these utilizations within 3 points, and the top's die to within 5% of
square. A tile synthesis that moves its area out of that band fails CI until
the tile frame is derived again.

Tile
----

=============================  ===============================================
synthesized area               294,350.1 um2 (16,238 cells, run r06);
                               294,145.1 um2 (16,187 cells, run r09)
core at 62%                    474,758 um2
core inset                     4.80 um west and east, 7.56 um (two rows)
                               south and north
frame                          961.44 x 514.08 um
core                           951.84 x 498.96 um = 474,930 um2, 62.0%
=============================  ===============================================

The frame's aspect is not free: it is chosen with the top below, so that the
whole die comes out square. The tile is the north-west one, so its inner
edges are east and south and its inner corner is the south-east one.

================================================  ==========  ======================
pins                                              edge        place from the corner
================================================  ==========  ======================
``cin_data``                                      east        0 to 300 um
``tot_data``                                      south       0 to 80 um
``bc_*``                                          east        300 to 360 um
``clk_core``, ``rst_core_n``, test and scan pins  east        360 to 420 um
``px_*``                                          south       80 to 100 um
================================================  ==========  ======================

The south pins take every track and keep within 100 um of the corner,
because the top places an SRAM column, its halo and its edge alley under
the outer 866 um of the tile's south edge.

Signals are routed on Metal2 to Metal4, with pins on Metal3 (east) and Metal4
(south). The grid has Metal1 rails of 0.44 um, Metal4 straps of 1.6 um every
40.32 um and Metal5 straps of 4.0 um every 30.24 um; the Metal5 straps are the
tile's supply pins.

Top
---

The tiles sit in the corners, ``R0`` north-west, ``MY`` north-east, ``MX``
south-west and ``R180`` south-east, flush with the die, so no plain channel is
left between a tile and the die edge. The vertical bar between the tiles is
300 um wide. The horizontal bar holds one column of four SRAMs in each arm,
at the outer end, as two pairs whose SRAMs face each other across a channel.
Each SRAM keeps a 10 um halo.

The two arms are staggered. In the cell-library arm the pairs sit at the
ends of the bar, each across a channel of 110 um, and the arm's middle
between them is free of SRAMs. In the buffer arm the pairs also start at
the ends of the bar, but each inner SRAM lies one SRAM and two halos further
in, behind a channel of 248.78 um. Upright routes are blocked only over an
SRAM, so apart from the two rows next to the tiles every row of the bar has
one arm open, and the die's midline is open in both (design review, case
18). Between each SRAM column and the die edge an alley of 50 um holds no
cells. It joins the channels and the middle of an arm to each other without
their mouths toward the center. The channels between the cell-library
pairs open only to the east and carry the SRAMs' own wiring.

With the tile frame ``w x h``, the SRAM ``784.48 x 118.78`` um and the
cell-library arm's middle ``m`` between its pairs:

- die width = 2 (w + 4.80) + 300;
- bar height = 2 x 10 + 4 x 118.78 + 2 x 110 + m;
- die height = 2h + bar height, rounded up to whole rows of 3.78 um.

The tile frame is derived, for each ``FRAME_COLS``, as the smallest
near-square die whose free core reaches the top's area over 0.56, with the
vertical bar at the specification's 300 um. With the frame fixed, ``m`` is
the only free size, and it must leave room for the buffer arm's inner SRAMs
(at least 2 x (118.78 + 20) um). The top's floorplan stage sets it from each
synthesis, as the lowest value, in steps of two rows, that leaves the top's
cells 56% of the free core. ``scripts/derive_floorplan.py`` repeats the whole
derivation, tile frame included, when the tile changes.

=============================  ===============================================
top's synthesized cells        1,400,477 um2, 83,165 cells (run r11)
free core needed at 56%        2,500,852 um2
cell-library arm's middle      700.92 um between its pairs
horizontal bar                 1416.04 um
die                            2232.48 x 2445.66 um, 5.460 mm2
free core                      2,506,794 um2, 55.9%
=============================  ===============================================

Release 1.0 had 1,095,908 um2 of cells (run r09), a middle of 459.00 um and
a die of 2232.48 x 2203.74 um. The specification's outline goal of
5.6 mm2 is the die at 56% for its size ceiling of 90,000 top cells.

The record cache's cells get two sites of room on each side during
placement, since its 14 ways, their fill bus and two read multiplexers are
the top's densest wiring (run r11).

Each SRAM's read registers are fenced into a strip 20 um deep along its pin
edge, just outside the halo. The macro's clock-to-output leaves under 0.6 ns
of the period, and without the fence the placer put some read registers
300 um from their pins (run r03).

The layout stream (lower half) and the AXI4-Lite pins (upper half) leave the
west edge in the middle of the cell-library arm, and the pixel stream leaves
the east edge in the two channels of the buffer arm. Clock, reset, scan
inputs and ``test_mode`` are on the north end of the vertical bar, the scan
outputs and the BIST pins on its south end. Signals are routed on Metal2 to
Metal5. Metal4 has no cell pins, so its upright tracks use the layer's own
pitch of 0.42 um, while Metal1 to Metal3 and Metal5 keep to the 0.48 um grid
of the sites.

The grid has Metal1 rails, Metal5 straps of 2.0 um every 52.92 um and
TopMetal1 straps of 6.0 um every 40 um, which are the top's supply pins.
Each rail meets each strap of its net through a stack of vias two cuts
wide; drawn across the strap's full width, the stacks closed the upright
Metal2 and Metal4 tracks under every strap, and the release 1.1 top did not
route (run r11). The
Metal5 straps lie midway between two rails on a pitch of whole rows, since a
strap over a rail blocks that rail's stack of vias to TopMetal1. Over each
SRAM, Metal5 straps of 2.2 um every 20.16 um cross its Metal4 supply pins and
meet TopMetal1; over each tile, the TopMetal1 straps cross the tile's Metal5
pins. Nothing is drawn on TopMetal2. The rails and Metal5 straps stop 4.8 um
short of the west and east edges, so that TopMetal1 carries the only supply
pins.

Open points
-----------

- The tile reaches 75.2% utilization after the scan swap and repair, and
  the top 71.5% (floorplan check, run r09), against 62% and 56% at the
  start. Both route without overflow or router violations.
- At the first complete synthesis (run r02) the top needed 7.15 mm2 for 56%,
  over the specification's 7 mm2. With ``FRAME_COLS`` = 17 the die is
  4.92 mm2, and most of the area left is in the bar, which the top's own
  logic, at 1.10 mm2 of cells, fills to 56%.
