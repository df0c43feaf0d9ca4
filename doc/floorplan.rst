Floorplan
=========

Teruel-RAS is hardened in two levels: the tile (``ras_tile``), laid out once
and placed four times, and the top (``teruel_ras``) with its own logic and the
eight SRAMs. The layout follows the Teruel-RAS specification, sections
"Floorplan" and "Routing and power". This note derives the sizes that the
flow's settings hold (``flow/ras_tile/setup.tcl`` and
``flow/teruel_ras/setup.tcl``). The tile's frame was derived in run r06 at
``FRAME_COLS`` = 17, the top's floorplan in runs r12a and r12b from the
measured placement of release 1.1 (``runs/r11_units.rst``), and ``make
floorplan-numbers`` repeats the derivation from the latest synthesis.

Targets
-------

We size each level from its synthesized area, which the floorplan stage
records in ``build/LEVEL/floorplan.vars``:

- the tile's core holds its synthesized cells at 62%;
- the top's placeable area, the core less the tiles, the SRAMs, their 10 um
  halos and any placement blockage, holds the top's own synthesized cells
  at 56%;
- the die is near-square (width over height within 5% of 1) and within the
  specification's outline goal of 5.8 mm2.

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
left between a tile and the die edge. The floorplan follows the data flow:
layout stream, loader, cell library, record cache and walker, rectangle
FIFO, clipper, broadcast to the four tiles, carry and gather at the
crossing, output buffers, pixel stream.

Release 1.1 (run r11) kept release 1.0's plan, two flat SRAM pairs at the
ends of each arm. Its placement by unit (``runs/r11_units.rst``, with the
bits between units and the failing paths' lengths) gives the areas that
the plan is sized from, in um2:

==============  =========  =========  =====================  ================
unit            synth      placed,    bits to or from        mean distance to
                           padded     other units (largest)  the banks (um)
==============  =========  =========  =====================  ================
walker            334,661    422,833  3,708 from the cache   1,216
record cache      224,472    325,638  1,273 from the walker  1,407
root walk         323,139    384,471  283 from cell library  336
leaf table         41,296     50,380  542 to the walker      1,054
rectangle FIFO    150,167    185,718  1,552 to the clipper
gather            121,873    144,827
carry              51,188     68,786  816 with the tiles
clipper            43,114     47,775
cell library       34,372     47,545  816 to the SRAMs
all top cells   1,400,477  1,878,430
==============  =========  =========  =====================  ================

It showed the cause of the misses:

- The expander, about three quarters of the top's cells, reads all four
  cell-library banks each cycle, and its placed area with the cache's
  padding is 1.18 mm2, which asks 1.9 mm2 at the placement density. The
  west arm and the centre hold 1.26 mm2 of rows, so the expander spread
  over the bar: the walker sat 1,216 um from the banks' centre on average,
  mostly in the buffer arm and the centre.
- The walker's address paths to the banks ran 2,500 to 3,000 um of hops
  between points 1,200 um apart, around the flat SRAM columns, which block
  804 of an arm's 971 um at their rows.

Each arm now holds its unit's four SRAMs as one cluster at its outer end.
The SRAMs stand upright, turned 90 degrees, side by side as two pairs whose
pin edges face each other across a channel of 110 um (90 um between the
halos). The backs of the two pairs meet at their halos. A cluster is 735 um
wide and 804 um tall with its halos, centred on the bar's height. A flat
SRAM blocks an arm's whole width at its rows, while an upright one blocks
139 um of it, so the bar's rows stay open beside the clusters and the
expander can sit around its banks from three sides.

Three rules hold for any SRAM arrangement, and the floorplan check
(``scripts/check_floorplan.tcl``) is seen to fail on a planted copy that
breaks each:

- no SRAM or halo lies in front of a tile's pins (``px_`` and ``tot_`` at
  x = 866 to 961 um from the die's west edge, and mirrored in the east);
- every height of the bar but its two end rows (one flat SRAM with its
  halos deep, 138.78 um) keeps a run of 90 um or more free of SRAMs in an
  arm or the centre;
- the passage through the end rows, between SRAMs, is at least release
  1.1's 534 um.

The west cluster spans x = 4.8 to 740 um and the east one mirrors it, clear
of the pin spans. The end rows hold no SRAM, so the passage there is the
whole die width.

Each SRAM's read registers are fenced into a strip 20 um deep along its pin
edge, just outside the halo, now inside the pair's channel. The macro's
clock-to-output leaves under 0.6 ns of the period, and without the fence the
placer put some read registers 300 um from their pins (run r03). The record
cache's cells get two sites of room on each side during placement, since its
14 ways, their fill bus and two read multiplexers are the top's densest
wiring (run r11). No other fence or guide is set: with the banks together,
timing-driven placement puts the cache around the cluster and the walker
east of it (runs r12a, r12b).

The clipper is placed by timing, not fenced at the crossing. Its broadcast
registers drive all four tiles, but the broadcast never binds: from
placement its worst ``bc_`` pin keeps 2.5 to 2.9 ns of slack, and 0.44 to
1.16 ns on global routes of routed layouts. A fence at the crossing (391 x
200 um, centred on the tiles' ``bc_`` pins) keeps every other cell out as
well, and pulled the rectangle FIFO around it, the root walk into the
north bar and the walker into the buffer arm; the first global route went
from +0.08 to -0.13 ns and the routed wires from -0.09 to -0.41 ns, with
223 root-walk and 80 walker endpoints failing (run r13,
``runs/r13_floorplan.rst``). Fencing the walker's units into the west arm
and the centre, with or without the logic that its paths pass through,
either cut those paths (-8.1 ns at placement) or could not be legalized
(17,725 sites short), so the walker keeps no fence either.

The route stage's repairs on global routes aim 0.35 ns ahead of the
extracted result. Timed on global routes and on extraction, the walker's
30 worst paths lost 0.13 to 0.31 ns on average in four routed tops (0.31
ns in run r12c), on one or two late nets a path whose extracted
capacitance reads 1.4 to 2.0 times the estimate; the margin covers the
mean loss of every one, and the ECO's repair on extracted wires takes the
single worst paths (up to 0.59 ns) (run r13).

Outline
~~~~~~~

The die is square. Release 1.2's outline is kept while the top's
synthesized cells fill its placeable area within the floorplan check's 3
points of 56%, so that a small change of the netlist moves no pin or SRAM.
Outside that band the horizontal bar starts at an upright SRAM's height
with its halos and two channels, and grows in steps of two rows, the
vertical bar with it, until the top's synthesized cells are 56% of the
placeable area or less. The vertical bar is 300 um at least. With the tile
frame ``w x h`` = 961.44 x 514.08 um:

- die width = 2 (w + 4.80) + vertical bar;
- die height = 2h + horizontal bar, in whole rows of 3.78 um;
- placeable area = core less four tiles with their inner halos and eight
  SRAMs with their halos (the pairs' channels stay placeable).

The sum of the two bars between the tiles' inner corners, which the band
carry and broadcast cross, is about the same at any vertical bar width.

=============================  ===============================================
top's synthesized cells        1,403,046 um2, 83,810 cells (release 1.2)
placeable area needed at 56%   2,505,440 um2
horizontal bar                 1315.44 um
vertical bar                   410.88 um
die                            2343.36 x 2343.60 um, 5.492 mm2
placeable area                 2,539,785 um2, 55.2%
release 1.3's cells            1,464,616 um2, 84,212 cells, 57.7% of the
                               same placeable area, so the outline is kept
=============================  ===============================================

Release 1.1's die was 2232.48 x 2445.66 um, 0.913 wide over high, at 58.4%
of its placeable area (56% of its free core, which counted the two edge
alleys). The outline goal of 5.8 mm2 is the die at 56% of its placeable area
for the size ceiling of 90,000 top cells.

Pins
~~~~

The layout stream leaves the west edge above the bank cluster and the
AXI4-Lite pins below it, and the pixel stream the east edge above and below
the buffer cluster (``pix_data[40]`` and up, ``pix_valid``, ``pix_last`` and
``pix_ready`` above). Clock, reset, scan inputs, ``scan_en`` and
``test_mode`` are on the north end of the vertical bar. Each tile's scan
outputs leave at the die edge nearest to it: those of the two north tiles
(``scan_out[0]`` to ``[15]``) at the north end of the vertical bar, those of
the south tiles, the top's own chains and the BIST pins at its south end.
In release 1.1 the north tiles' scan outputs crossed the whole die to the
south edge, 2,343 um for ``scan_out[4]`` (run r11).

Routing and power
~~~~~~~~~~~~~~~~~

Signals are routed on Metal2 to Metal5. Metal4 has no cell pins, so its
upright tracks use the layer's own pitch of 0.42 um, while Metal1 to Metal3
and Metal5 keep to the 0.48 um grid of the sites.

The grid has Metal1 rails, Metal5 straps of 2.0 um every 52.92 um and
TopMetal1 straps of 6.0 um every 40 um, which are the top's supply pins.
Each rail meets each strap of its net through a stack of vias two cuts
wide; drawn across the strap's full width, the stacks closed the upright
Metal2 and Metal4 tracks under every strap, and the release 1.1 top did not
route (run r11). The Metal5 straps lie midway between two rails on a pitch
of whole rows, since a strap over a rail blocks that rail's stack of vias to
TopMetal1. An upright SRAM's Metal4 supply pins run across, 38.8 um long
every 11.24 um, so the TopMetal1 straps, 6 um wide every 40 um, cross every
pin of their net and meet it through a stack of vias; a flat SRAM would need
Metal5 straps across its upright pins. Over each tile, the TopMetal1 straps
cross the tile's Metal5 pins. Nothing is drawn on TopMetal2. The rails and
Metal5 straps stop 4.8 um short of the west and east edges, so that
TopMetal1 carries the only supply pins.

Open points
-----------

- The tile reaches 75.2% utilization after the scan swap and repair, and
  the top 71.5% (floorplan check, run r09), against 62% and 56% at the
  start. Both route without overflow or router violations.
- At the first complete synthesis (run r02) the top needed 7.15 mm2 for 56%,
  over the specification's 7 mm2. With ``FRAME_COLS`` = 17 the die is
  4.92 mm2, and most of the area left is in the bar, which the top's own
  logic, at 1.10 mm2 of cells, fills to 56%.
