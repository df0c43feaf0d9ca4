r08: the top's congestion across the centre
===========================================

The top's global route overflows (run r07). We took three changes of the
floorplan to global route, each in a scratch copy of the flow on the RTL of
commit ``14c2ad7``, with the same synthesized netlist and the routed tile's
views, and judged each at the first global route with the flow's layer
adjustments (0.65, 0.5, 0.15, 0.15). None of them is in the flow.

====  ===============================================  ===================  =====  ======  ============  ==============
run   change                                           die (um)             mm2    util.   overflow      WNS / TNS (ns)
====  ===============================================  ===================  =====  ======  ============  ==============
0     the floorplan of the flow                        2232.48 x 2222.64    4.96   75.7%   47,760        -6.10 / -241.5
E1    each arm's SRAMs turned 90 degrees, two facing   2232.48 x 2222.64    4.96   76.7%   25,359        -0.02 / -0.02
      pairs around 110 um channels at the die edge
E2    vertical bar 800 um instead of 300, die grown    2732.64 x 2222.64    6.07   48.5%   7,234         -1.12 / -10.27
      in x only
E3    pairs stacked west, east, west, east down the    2232.48 x 2498.58    5.58   58.9%   40,596        -5.06 / -744.7
      bar, unrotated
====  ===============================================  ===================  =====  ======  ============  ==============

Overflow is in tracks over the adjusted capacity; utilization is the cells
after the clock tree over the free core. The baseline is worse than r07
(47,760 against 41,422 tracks) because the RTL and placement have moved
since.

In the flow's floorplan the vertical overflow lies almost all in the 614 um
gap between the two SRAM columns, in the middle of the bar. Only Metal2 and
Metal4 run upright for signals and the SRAMs block both, so every
north-south route passes that gap. About 53,000 of the expander's cells sit
in the centre, split evenly north and south of the line, so their own nets
cross it too. The worst path at global route is a BIST compare register
detoured around the crowding (-6.10 ns).

- E1 opens the bar to about 1,130 um of free width and halves the overflow;
  timing is nearly met. What remains lies in the west arm's channel and the
  western part of the centre. It breaks the specification's "unrotated"
  SRAMs, and the SRAM grid (stacked vias from TopMetal1 to the turned
  SRAMs' Metal4 pins) was not checked for drop or DRC, nor the kit's rules
  on turning the macro.
- E2 cuts the overflow by 85% but also lowers density to 48.5%, so part of
  the gain is density rather than the gap; it breaks the 300 um bar and the
  near-square die (aspect 1.23).
- E3 keeps the specification's words and does not work: the expander's own
  wiring at 76% density keeps the centre hot.

A region holding the expander on one side of the line was not run: its
0.98 mm2 of cells would fill half of the free core on its own.

The next step is a change of the plan's floorplan, most likely turned SRAMs
with a moderately wider bar (about 500 um), which needs its own review entry
before the flow takes it. Until then the top stops at global routing
(``signoff/pending``).
