r07: clock trees and routing
============================

The flow now goes on from placement through the clock tree, repair, global
and detailed routing, antennas, fill and GDS (``make tile-finish``,
``make top-route``). The tile reached GDS with its views rebuilt from the
routed layout. The top stops at global routing: its routes cannot fit the
centre of the floorplan, and the stage refuses detailed routing.

All figures are from the build of 08:03 to 08:18 UTC, on the RTL as committed
at 07:54, unless a line names an earlier build. The tile's final DEF of that
build is byte for byte the one of an earlier build in ``build/pd``, on which
sign-off's layout, timing and deck groups were run.

Tile
----

The tree is built with leaves of eight sinks at most (the library's fan-out
limit binds clock nets too), clusters up to 100 um across and a skew bound of
150 ps. It took 635 buffers, against 944 with clusters of 60 um, for about the
same area. Hold is repaired at the fast corner with a margin of 0.05 ns, with
``scan_en`` released so that the shift paths get hold repair too, and the
delay cells freed for that repair alone. ``scan_en`` had no port buffer from
placement, where case analysis held it, and sign-off's port check failed on
it until the clock stage gave it one.

Global routing on Metal2 to Metal4 (adjustments 0.65, 0.15, 0.15) ended with
no overflow and 39% of the resources used::

    global route: 0 gcell edges over capacity, worst setup slack 1.26 ns
    [INFO DRT-0199]   Number of violations = 125.   (first pass)
    [INFO DRT-0199]   Number of violations = 0.     (fourth pass)
    [INFO ANT-0002] Found 0 net violations.

The router bridged 16 antenna nets itself, and no diode was needed. Fill is
``sg13g2_fill_1`` to ``_8`` alone.

====================  =========  =========  =========  =====================
stage                 WNS (ns)   TNS (ns)   hold (ns)  wires
====================  =========  =========  =========  =====================
placed                +1.57      0.00       +0.28      placement estimate
clock tree, repaired  +1.51      0.00       +0.05      placement estimate
global route          +1.28      0.00       +0.05      global routes
after repair          +1.26      0.00       +0.06      global routes
final, slow           +1.51      0.00       +0.23      extracted
final, fast           +2.25      0.00       +0.07      extracted
====================  =========  =========  =========  =====================

Up to the global routes both corners share one session, so hold is the fast
corner's. The final rows are one corner a session (``reports/final_*``).

The insertion delay of the tile's own tree, late, with derates, at its 3,478
flops:

=======  =========  =========  =========  =========
corner   early min  late min   late mean  late max
=======  =========  =========  =========  =========
slow     0.963      1.065      1.160      1.223
fast     0.416      0.459      0.503      0.531
=======  =========  =========  =========  =========

The slow view of the tile gives the top a clock tree path of 0.95 to 1.11 ns
at the clock pin. Sign-off on the final tile (``--only slack,electrical``,
``build/signoff_route/ras_tile``) passed every item, the pending rows aside::

    figures: period_ns=6.45 setup_slack_ns=1.4739 hold_slack_ns=0.053123
    hold/func/fast_1p32V_m40C pass 0.053123 ns, cin_data[28] to u_drain/carry[28]
    removal/shift/fast_1p32V_m40C pass 0.069072 ns, rst_core_n to u_reset_sync/stages[1]
    port_buffers pass 0 ports meet logic with no buffer or pad between

The layout and timing groups (``build/pd/signoff_checks/ras_tile``) and the
decks (``build/pd/signoff_decks/ras_tile``) passed as well: routing, antenna,
grid, placement, parasitics, clocks, power (16.56 mW), ir, sdc, constrained,
exceptions, corners, drc with the extra rules, and lvs.

Top
---

The top's tree reaches the tile pins early by the tiles' own insertion delay,
which the tree builder takes from their timing views. The SRAM clock pins are
clocked early on purpose: the tree gives each of them a leaf buffer of its
own (or ``clock_lead`` makes one), and that buffer is hung two or three levels
higher on its branch, on the net whose arrival comes nearest to 0.5 ns ahead.
``clk_cfg``'s tree is small, so 14 buffers at its port bring its mean arrival
to ``clk_core``'s. Arrivals after the tree, late, on estimated wires:

==================  =====  =========  =========  =========  =========
sink                count  slow min   slow max   fast min   fast max
==================  =====  =========  =========  =========  =========
``clk_core`` flops  12317  2.070      2.203      0.986      1.089
SRAM clock pins     16     1.530      1.765      0.770      0.882
tile clock pins     4      0.932      0.987      0.488      0.527
``clk_cfg`` flops   90     2.233      2.240      0.950      0.955
==================  =====  =========  =========  =========  =========

The SRAMs lead the flops' mean (2.144 ns) by 0.38 to 0.61 ns; ``clk_cfg``'s
mean lies 0.09 ns behind ``clk_core``'s. With the tile's own 0.96 to 1.22 ns,
the tiles' flops see 1.83 to 2.21 ns, beside the top's 1.87 to 2.20 ns. After
repair the top met timing on estimated wires, setup +0.39 ns and hold
+0.10 ns.

Global routing then stopped::

    [WARNING GRT-1285] 1869 nets must cross the edge of the area from (0.0, 0.0)
      to (2232.5, 1144.8) um, but at these settings the router counts 1236 tracks
      across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report holds 13,482 gcell edges over capacity, 41,422 tracks,
of which 29,644 are vertical. An earlier placement (``build/pd``, RTL of
07:00) went through with 32,719 tracks over capacity; its slack on the global
routes was -4.46 ns, -2.74 ns after repair, and its detailed routing, run
only to see, ended after 12 minutes with 62 violations and 149 nets over the
antenna rules.

Cause
~~~~~

The SRAM columns fill 784 of the 961 um of each arm and block Metal2 and
Metal3, and Metal4 in part. Every route between the north and south halves
of the die must pass the 614 um between the two columns, where the
clipper, the prefix register of ``ras_carry`` and much of the expander sit
too. A cut along y = 1100 um in the earlier build met 1,716 nets: 605 of the
expander, 137 of ``ras_carry`` and 869 repair buffers. Inside each arm, 486
nets joined its two channels, which lie on either side of the back-to-back
SRAM pair and reach each other only through the centre. The late paths on the
global routes were of that kind, such as a bank's read register in channel B
driving the expander's root in channel A over 0.73 pF. The tiles' south-edge
pins within 300 um of the corner also reach 200 um over the SRAM columns,
with only the two halos between, which made the tightest gcells (up to 177%).

Tried
~~~~~

Each was judged at global routing, from its own clock tree database, with
the flow's settings but for the change named.

=======================================  ==============  ==========  =====
change                                   overflow        WNS (ns)    note
=======================================  ==============  ==========  =====
none (earlier build)                     36,546 tracks   -3.40       a
adjustments 0.3, 0.2, 0.1, 0.1           6,731 tracks    -3.22       a
Metal4 blocked over the SRAMs            33,909 tracks   -3.69       b
no capacity limit                        0               -0.27       c
die for 35% (2466 x 2495 um)             13,517 tracks   -3.07       d
same, centre fence for three units       184,007 tracks  -           e
=======================================  ==============  ==========  =====

a. The tightest gcells stayed at the tile pins over the east SRAM column.
b. The placer's wire model does not see the blockage: placement came out
   much the same.
c. Only a reading: the late paths are the congested routes' detours.
d. Tile frame 1078.08 x 461.16 um from ``scripts/derive_floorplan.py`` with
   the top's share at 35%, 6.15 mm2; the centre widens to 847 um. The arms'
   larger channels took more of the expander, and more nets crossed them.
e. ``u_expander``, ``u_clipper`` and ``u_carry`` fenced into the centre and
   the vertical bar: 18.7% of the die went over capacity.

Neither route settings nor a larger die alone close the top. It needs a
floorplan with more room across the centre, or logic kept on one side of each
SRAM pair, which are choices of the floorplan and the specification.

Runtimes
--------

On 8 threads: tile synthesis about 2 s, floorplan 1 s, placement 9 s, clock tree
16 s, routing 8 s (detailed routing 2 s), finish 1 s, GDS 11 s, views 7 s;
top synthesis 25 s, floorplan 3 s, placement 47 s, clock tree 60 s, and
3 min 14 s of routing up to the congestion error. ``make ci``, which now
routes the tile for its views, took 10 min 31 s and passed.

Not run or not passing
----------------------

- No whole sign-off of either level. The tile's function and logic groups
  were not run here.
- The top has no routed layout, GDS or routed picture; ``signoff/pending``
  lists what that leaves failing, with ``files.def`` still the placed
  layout.
- The top's antenna diodes beside the tile pins (1,264) and its finish stage
  were run only in the earlier build's detailed routing.
- The extracted timing of the flow's own reports uses the nominal RC rules;
  sign-off scales them by 1.12 and 0.88.
