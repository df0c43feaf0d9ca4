r13: the clipper at the crossing and the walker beside its banks
================================================================

Release 1.2 placed the clipper in the output-buffer arm's north channel
and the walker 1,217 um on average from the centre of the four
cell-library banks, 109,000 um2 of it in the buffer arm. We tried to move
both on release 1.2's netlist and floorplan (run r12c), each candidate
judged at global route against r12c. Every run had its own copy of the
flow and build folder at four threads, seeded with r12c's synthesis and
tile views; the baseline at four threads gave placed, clock-tree and routed
DEFs byte-identical to r12c's.

A region in the placer is a fence both ways: the cells of its group stay
inside, every other cell stays out, both in global and detailed placement,
and repair adds its own buffers to the group (63 joined the clipper's).
A second placement seed on r12c's flow is the measure of noise.

Candidates
----------

- A: the clipper's cells fenced into the crossing, the vertical bar between
  the tiles' halos, centred on the mean height of the tiles' ``bc_`` pins
  and as tall as the clipper asks at the placement density (391 x 200 um).
- A2: the same fence on the crossing's north rows.
- B: the walker's units (walker, cache, leaf table) fenced into the west arm
  and the crossing, with the root walk and the FIFO left toward the clipper.
- B2: B with the expander's own logic, the cell library's address logic,
  the BIST and the north bar in the fence.

======  ================  ================  ==============  ==============  ======  ======  ==================================  ======================
run     placed WNS / TNS  tree WNS / TNS    first GR WNS /  GR after        edges   util.   walker / cache / leaf / root walk   clipper mean (um); bc
        (ns)                                TNS             repair                          / address regs from banks (um)      regs to the farthest
                                                                                                                                tile (um)
======  ================  ================  ==============  ==============  ======  ======  ==================================  ======================
r12c    +0.25 / 0         +0.30 / 0         +0.08 / 0       +0.18 / 0       3/3     76.3%   1217 / 882 / 1232 / 1162 / 204      (1945, 1525); 1694
seed 2  +0.21 / 0         +0.34 / 0         +0.18 / 0       +0.16 / 0       13/17   76.9%   1173 / 826 / 1230 / 1281 / 206      (1901, 1714); 2083
A       +0.22 / 0         +0.29 / 0         -0.13 / -1.43   -0.22 / -5.50   3/5     78.2%   1357 / 1341 / 2115 / 1235 / 229     (1174, 1181); 1284
A2      +0.02 / 0         -0.08 / -0.22     -0.25 / -9.20   stopped         269/-   78.4%   1152 / 978 / 681 / 1618 / 197       (1166, 1735); 1867
B       -8.09 / -21695    stopped           -               -               -       82.1%   918 / 948 / 693 / 1802 / 984        (1436, 1835); 1808
B2      -10.54 / -21149   -10.44 / -26163   stopped         -               -       79.6%   874 / 922 / 803 / 1766 / 197        (1533, 1893); 1997
======  ================  ================  ==============  ==============  ======  ======  ==================================  ======================

WNS and TNS are at the slow corner; edges are gcell edges into the layers'
reserve at the first global route and after its repair; utilization is the
floorplan check's placed figure, and every floorplan check passed. On the
routed wires before the ECO: r12c -0.09 / -0.16 ns, A -0.41 / -63.8 ns,
seed 2 +0.19 / 0.

Why they lost
-------------

.. image:: r13_clipper_fence.png
   :width: 480

- A: the fence pulled the rectangle FIFO into the centre around it, the
  root walk moved to the north-west end rows and the north bar, and the
  walker and cache into the buffer arm and the south bar (picture above,
  placed). At global route 223 root-walk endpoints failed, ``slot_head`` to
  ``list_left`` at 1,013 um direct and 1,870 um of hops over 51 stages
  (r12c: 437 and 1,239 um), and 80 walker endpoints, ``level`` to
  ``cur_data`` at 1,452 um direct and 2,644 um of hops. The reserve edges
  were at the tiles' inner corners, as in r12c, so congestion was not the
  cause.
- A2: on the crossing's north rows the fence split the walker (211,000 um2
  in the west arm, 219,000 um2 in the buffer arm) and closed the bar's
  junction with the north bar (269 reserve edges near y = 1,800 um).
- B: the walker came to 918 um from the banks, but the cell library's
  address registers (fenced out) ended 984 um from them, the FIFO and the
  expander's own logic on the walker's worst paths were fenced out
  (11.9 ns arrival at ``cur_data[247]``), and the reset synchronizer sat
  inside the fence with its loads outside (-8.1 ns recovery).
- B2: with those units inside, the fence held 976,000 um2 of synthesized
  cells in 1.43 mm2 of boxes; repair could not legalize it (17,725 sites
  short, cells moved up to 1.8 mm). The expander can't sit beside its
  banks at the placement density, as release 1.1's units showed.

The broadcast never binds. From placement, the worst ``bc_`` pin had 2.5 to
2.9 ns of slack in every run, and on fresh global routes of the routed
layouts 1.16 ns in r12c, 0.44 ns in A and 0.70 ns with seed 2. The clipper
stays where timing-driven placement puts it, and the walker's units keep
no fence (``doc/floorplan.rst``).

The route stage's margin
------------------------

The route stage repairs on global routes aiming 0.35 ns ahead of the
extracted result. Four routed tops were timed twice at the slow corner, on
a fresh global route of the finished layout (standing in for the route
stage's own last routes, which are not saved; on r12c it gives the
walker's worst end at +0.185 ns against the stage's +0.19) and on their
extraction. The path losses compare the same paths, forced through the
same pins.

==============  =======================  ===========================  ==================  ==============
database        walker's worst end,      loss of the 30 worst walker  walker's late nets  near-critical
                global route to          paths (ns): mean / median /  extracted over      walker ends:
                extraction (ns)          max                          estimate: sum,      99th percentile
                                                                      p90, max            loss (ns)
==============  =======================  ===========================  ==================  ==============
r12c            +0.185 to -0.088         0.31 / 0.29 / 0.59           1.05, 1.39, 1.81    0.22
r12c, seed 2    +0.231 to +0.194         0.13 / 0.15 / 0.36           0.96, 1.35, 1.59    0.15
A               -0.186 to -0.331         0.15 / 0.15 / 0.55           1.03, 1.37, 1.80    0.24
r09             -0.124 to -0.080         0.26 / 0.24 / 0.51           1.11, 1.34, 2.05    0.26
==============  =======================  ===========================  ==================  ==============

Most of each loss is in the data path (0.13 to 0.29 ns on average); the
clock side adds up to 0.07 ns. Over all nets the ratio is 1.056 (median
0.99), and the tail comes from one or two nets a path: on r12c,
``u_expander/u_walk/_17814_`` reads 0.0708 pF against 0.0427 pF on a weak
driver (0.27 ns in one stage). The margin rests on r12c's 0.31 ns mean
loss over its 30 worst walker paths, rounded up, and covers the mean loss
of every run. The worst single paths lose up to 0.59 ns, which the ECO's
repair on extracted wires takes.

Not checked: each candidate ran once; A2, B and B2 were stopped before
routing; no ECO, hold check or sign-off ran on a candidate; r09's database
was timed with the current corner scaling and extraction steps.
