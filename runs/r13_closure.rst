r13: the release 1.3 netlist on release 1.2's floorplan
=======================================================

Release 1.3 adds the clipper's queue and cuts the expander's FIFO to 8
entries (``window_accounting.rst``). Three netlists of it went through the
whole top flow at eight threads, each in its own clean copy of the
repository with the tile's build of release 1.2, which the tile's unchanged
RTL rebuilds to the same files.

=====  ==========================  ===============  ==========  =========  ==========  ==========
run    netlist                     die (um)         clock tree  first GR   ECO,        final
                                                    setup /     setup      routed,     setup /
                                                    hold (ns)              before      TNS / hold
=====  ==========================  ===============  ==========  =========  ==========  ==========
r13a   queue of 48 behind enable   2365.92 x        +0.19 /     +0.06      -0.16       -0.11 /
       multiplexers, 87,664 cells  2366.28 (56%)    +0.10                              -1.54 /
                                                                                       +0.09
r13b   queue of 48, clock-gated    2343.36 x        +0.11 /     -0.05      -0.20       -0.04 /
       entries, 83,317 cells       2343.60 (kept)   +0.09                              -0.28 /
                                                                                       +0.07
r13c   queue of 64, clock-gated,   2343.36 x        +0.36 /     -0.05      +0.34       +0.31 /
       84,212 cells (release)      2343.60 (kept)   +0.10                              0.00 /
                                                                                       +0.08
=====  ==========================  ===============  ==========  =========  ==========  ==========

Setup is at the slow corner and hold at the fast one; the first GR column
is the first global routes before the route stage's repair. Every run
routed with no router violation; r13c's global routes had no overflow and
7 gcell edges into the layers' reserve.

- r13a sized its die at 56% of the placeable area, as the outline did
  before, and grew to 2365.92 um. Its root walk spread into the north end
  of the vertical bar (nets of 1.2 to 1.3 mm from drivers at y = 2,180 to
  2,315 um), and its root-walk endpoints (``sorted``, ``col_right``) were
  the last misses. The floorplan now keeps release 1.2's outline while the
  netlist fills it within 3 points of 56%.
- r13b, on the kept outline at 56.9%, missed by 0.04 ns on the walker's
  window registers (``cur_data``, ``next_data``), read through the cache.
  The ECO's repair stopped with "further steps gained less than they cost",
  and the router's own repair ended its rounds short of its aim, reading
  +0.133 ns on its extraction against -0.04 ns on sign-off's corner.
- r13c, the release netlist at 57.7%, placed at -0.05 ns (within 5% of the
  period), reached +0.36 ns after the clock tree and the route stage's
  repair, and needed no repair in the ECO. Its worst ends are two tile
  scan inputs at +0.31 ns and the walker's window registers at +0.36 ns.

r13b and r13c differ by 16 queue entries at the crossing, far from the
walker, yet close 0.35 ns apart. We did not trace the difference. The
floorplan trials on release 1.2's netlist (``r13_floorplan.rst``) found a
spread of that size from the placement seed alone (+0.19 against -0.09 ns
on extracted wires), so the margin of r13c is not a property of the queue's
depth. The release run rebuilds r13c's layout from the same committed
files.
