r11: the release 1.1 top placed, routed and closed
==================================================

The release 1.1 expander took the top from 67,616 to 86,947 synthesized
cells with a 16-way record cache, and to 83,165 with the 14 ways of the
release. The floorplan stage sets the outline from the netlist at 56% of
the free core: with 16 ways 2232.48 x 2491.02 um (5.561 mm2, goal 5.6 mm2),
with 14 ways 2232.48 x 2445.66 um (5.460 mm2). The tile is unchanged; its views were
written again with their port-class margins and shift views, so the top
was synthesized again on them.

Global routing
--------------

The first build (r11c, the flow of release 1.0) placed with setup +0.23 ns
and hold met, but its global route stopped: 21,541 tracks over 115% and
4,492 gcell edges without a free track, upright, around the lower mouth of
the vertical bar and the corners of the SRAMs. The nets through the worst
edges were mostly the record cache's own (its fill bus and its two read
multiplexers over 16 ways) and the buffers that feed it. We took each
change from the same netlist to the first global route after the tree, at
four threads in scratch copies of the flow.

====  =================================================  ===========  =========  ============  ========
row   change                                             edges over   tracks     edges         WNS (ns)
                                                         the reserve  over 115%  without free
                                                                                 track
====  =================================================  ===========  =========  ============  ========
r11c  the flow of release 1.0                            -            21,541     4,492         -
A     placement density 0.56 instead of 0.62             -            22,228     5,216         -2.14
B     two sites of padding on each record-cache cell     7,426        6,112      0             -1.97
C     four sites of padding                              -            14,396     203           -1.37
D     two sites on every walker cell                     -            12,153     1,206         -2.35
E     B, reserve 15%                                     7,324        7,984      0             -2.46
F     B, reserve 10%                                     5,109        8,481      0             -1.90
G     B, 45% density cap over the vertical bar's ends    -            75,360     13,270        -3.11
I     the cache fenced in the cell-library arm's middle  -            395,732    85,035        -2.05
J     B, routability-driven placement                    7,426        6,112      0             -1.97
W     B with a 12-way cache (81,316 cells, smaller die)  1,381        -          0             -0.84
P1    B, rail via stacks of two columns on the tracks    487          2,822      0             -0.60
P1'   P1, reserve 10% upright and 15% across             22           -          0             -0.42
Q     B, rail via stacks of one column                   1,432        2,603      0             -0.49
====  =================================================  ===========  =========  ============  ========

"Edges over the reserve" counts gcell edges whose use passes the adjusted
capacity (the router still finds free tracks there); "-" where the report
gave only the other figures. WNS is at the slow corner on the first global
routes, before their repair.

- Padding spreads the cache's wiring (B); more padding, or padding on the
  whole walker, spreads it into the bar's other traffic (C, D).
- Lower density, a cap over the vertical bar's ends and a fence near the
  cell library all made it worse (A, G, I), as release 1.0's trials of the
  same kind did (r09).
- The rails' via stacks to TopMetal1 were drawn across the straps' full
  6 um, so every upright Metal2 and Metal4 track under a strap was closed,
  about a seventh of the upright capacity. Two columns of cuts on the tracks
  (P1) took the over-reserve edges from 7,426 to 487; one column (Q) did not
  add to it.
- A 12-way cache (W) routes about as well as B with the via change, but the
  die shrinks with the netlist at 56% and the conforming run loses 11
  points, so the cache stays at 16 ways.
- What is left lies at the pin corners of the buffer arm's lower inner SRAM
  (1348 to 2211, 882 um). The reserve is now 10% on the upright layers and
  15% across (P1').

Repair on global routes
-----------------------

With these settings the first global route passed, but the repair rounds
that follow it did not hold. Each round repaired the paths on the routes
it was given, the routes after it came back longer for the nets it had
made or moved, and the check after the rounds read far below its floor of
-0.75 ns:

====  ============================================================================================================  =====================================
run   route repair                                                                                                  setup after the rounds (ns)
====  ============================================================================================================  =====================================
r11d  16 ways, two rounds with whole new routes, aiming 0.35 ns ahead                                               -2.39 (``array_more``)
r11e  the same, the second round routing only what it changed                                                       -3.14 (a cell-library write register)
r11f  aiming 0.10 ns ahead                                                                                          -1.26
r11g  three rounds                                                                                                  -3.89
W     12 ways, three rounds, 0.10 ns (4 threads)                                                                    +0.08
W'    the same with the rail via stacks off the tracks (6 threads)                                                  -4.81
W4    14 ways, three rounds, 0.10 ns, then a design repair of the nets that the last routes lengthened (6 threads)  -0.46
r11h  the same in the flow (8 threads)                                                                              -0.46
====  ============================================================================================================  =====================================

The worst paths after the rounds all ran through one or two nets of
0.25 to 0.56 pF on a one- or two-drive cell: ``_34142_`` in the walker
(0.295 pF, 3.79 ns of slew, r11d), a length buffer in the cell library's
write path (0.474 pF, W'), a load buffer before the expander's FIFO
(0.562 pF). Their ends lie on both sides of an SRAM column or of a
crowded arm mouth, so the route goes round and is much longer than the
placement that the repair had priced. With 16 ways the walker's own state
registers sat at the lower corner of the buffer arm's inner SRAM (1381,
843 um) and part of their logic above it.

- The record cache has 14 ways in the release. At 16 the rounds never
  came back within the floor; at 12 the top routes more easily but the
  conforming run loses 5 more points (runs/expander_rate.rst).
- The repair on global routes aims 0.1 ns ahead (0.35 before): aiming
  further sized 29,500 cells and added 8,000 buffers in the walker's part of
  the bar in one round.
- Three rounds; the second and third route again only what they change.
- A last design repair sizes and buffers the nets that the last routes
  lengthened, and routes only those.
- The rail via stacks of two columns on the tracks (``-ongrid``) left 30
  spacing errors on Metal2 and Metal4 at the die's north and south edges in
  the vertical bar; off the tracks they route clean.

Detailed route and ECO
----------------------

r11h routed with 0 violations. Its ECO on the extracted wires went from
-0.50 to only -0.40 ns (TNS -72.2 ns): the repair stopped where 1% of the
period cost 16.5% of area against the 20% it was allowed, and one slow
driver's buffer was put at the middle of the tile whose scan output it was
to drive, since the flow located a block's pin by its instance. Both are
mended (the pin's own shapes; the repair allowed area up to its ceiling and
closing the ends within reach), and the ECO runs two rounds, each routing
and extracting again.

Result
------

``make signoff`` on a clean checkout of ``9ab5300`` (runs/signoff_r11.rst)
rebuilt both levels the same way as r11h (8 threads): placed setup +0.11 ns
at the slow corner with scan flops, clock gates, OCV and uncertainty; after
the tree +0.32 ns; global routes without overflow and -0.46 ns after the
repair rounds; detailed routing with 0 violations; the ECO from -0.50 to
-0.40 ns on the flow's extraction. Sign-off reads the top at -0.322 ns
setup (func and mbist, slow; 470 endpoints, 38.98 ns in all, first at
``u_cell_lib/g_bank[2].addr_q``), -0.157 ns from ``u_tile0/scan_out[4]``
to its port, hold +0.055 ns at fast, one SRAM input's slew 0.732 ns against
0.595 ns; DRC, LVS, IR drop (0.125% and 0.143% at the new feed points),
equivalence and the outline goal pass.

=========================  ==========  ==========
figure                     r10         r11
=========================  ==========  ==========
top synthesized cells      67,616      83,165
die                        4.937 mm2   5.460 mm2
setup, slow (sign-off)     +0.075 ns   -0.322 ns
hold, fast (sign-off)      +0.046 ns   +0.055 ns
power, workload, typical   198.8 mW    199.3 mW
IR drop, top (VDD)         0.043%      0.125%
``conforming_rate_pct``    49.16       86.11
=========================  ==========  ==========

Not checked: the SRAM clock lead that the insertion check refuses (0.425
ns against 0.3) was not worked on; the scan outputs' -0.308 ns in flat
timing against sign-off's -0.157 ns was not traced; dynamic drop was not
analysed.
