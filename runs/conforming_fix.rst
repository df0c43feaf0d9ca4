Conforming stripes below full rate
==================================

The conforming run of the top bench (``+test=conforming``, added at
``f28dc36``) reads 43.41 on the frozen RTL, against 100 for a stripe that
keeps the stripe rules. This record gives the cause, the bound that no walker
of this kind can pass, and a change to the walker that was tried and is not
committed. The RTL is unchanged.

Cause
-----

We counted the walker's cycles, one class a cycle, on random conforming
stripes of 12 and 16 frames made with the generator's functions (scratch
probes, not committed). On the RTL of ``dc89cfb``, 321 of 600 stripes read
below 100, with a mean of 84.4.

A single-rectangle leaf costs the walker two cycles when every group it needs
is at hand: the push on its REF, then the header cycle, which emits the
rectangle and pops. That is exactly the clipper's two cycles a rectangle, so
any extra cycle shows. The extra cycles come from two places:

- Misses in the record cache. Each push and each pop moves the window to
  another group, and a stripe whose cells span more than about six groups
  thrashes the four ways. A miss stalls the walker for three to four cycles.
  On one stripe of 8 groups, 3,923 of 9,395 walker cycles were such stalls.
- Instances and rectangles that put nothing in the frame. Every rectangle of
  a visited instance costs a cycle, also one that lies above, below or beside
  the frame, and every visited instance costs at least one. On a stripe whose
  wide array has rows below the frame, the walk placed 366 rectangles and
  305 instances in four frames for 153 rectangles broadcast, and the frames
  took 668 cycles where 306 were needed.

With sixteen ways (a scratch change of ``WAYS``), the walker's time came
within 2% of one cycle per visited instance plus one per placed rectangle,
and 76 of 200 stripes still read below 100.

Bound
-----

A walker that reads one library group a cycle handles at most one instance a
cycle, because each instance needs its own header under its own placement.
Frame ``f`` then takes at least ``I_f`` walker cycles, where ``I_f`` is the
number of instances its walk expands (``instances`` of the model's frames).
Full rate therefore needs, in every frame,

``I_f <= max(2 R_f, 2W)``

give or take the 16 entries of the rectangle FIFO, which carry a few cycles
from one frame into the next. A stripe that breaks this can't reach full rate
whatever the walker does. The class is that of visited instances that lie
outside the frame: rows of an array above or below it (all rows of a visible
column are walked), single placements in a cell that straddles the frame's
edge, and leaves whose rectangles clip to nothing.

In the conforming case, stripe 3 breaks it in frame 13 (50 instances for 13
rectangles) and stripe 10 in frame 7 (40 for 15). Stripe 3 is the one that
sets the figure. Of the 600 probe stripes, 15 break it and every stripe that
reads 100 keeps it. The model could check the bound as a fourth stripe rule,
since it counts both numbers, but the hardware can't tell it at stripe start.
The rule is not added here.

Change tried
------------

A leaf look-ahead in the walker: the child of the REF after the record in
hand is looked up in the cache a cycle early, with its placement composed.
When the child is a HEADER of LENGTH 1 followed by a RECT in the same group,
the REF emits that rectangle itself, with no push, no pop and no change of
window. A push parks the look-up for the record after it, so that the leaf
after a pushed child is still found. The cache gains a third look-up port.

It passes bit for bit in every bench run of both levels (sign-off design,
bench and coverage, scratch runs) and on all 600 probe stripes, and keeps the
workload at 100.00. It is not committed, for two reasons:

- The walker's deepest path grew. The longest chain of cells into a walker
  register, counted on the synthesized netlist, went from 43 to 47 (``level``
  to ``top_y`` in both). The synthesis estimate of the worst walker path
  improved from +0.035 ns to +0.128 ns, but the count of levels must not grow.
- It gains little for its size: 2.7 k cells in the walker, for 12 fewer of 600
  probe stripes below 100.

=====================================  ============  ============
figure                                 ``dc89cfb``   look-ahead
=====================================  ============  ============
``conforming_rate_pct``                43.41         45.28
``rate_pct`` (workload)                100.00        100.00
probe stripes below 100, of 600        321           309
probe stripes, mean rate               84.4          85.3
expander cells (its five units)        49,630        52,650
walker cells (without its cache)       16,498        19,240
top cells                              66,488        69,561
logic levels into a walker register    43            47
worst walker path, synthesis estimate  +0.035 ns     +0.128 ns
=====================================  ============  ============

The cells come from synthesis of the top as the ``Makefile`` runs it, with
the tile's views of the build at ``dc89cfb``. The rates of the conforming run
come from Verilator builds of the bench of ``f28dc36``, which print the same
figure as the simulator on the frozen RTL.

Open
----

- The conforming run still fails on the frozen RTL. Stripe 3 can't reach 100
  under the bound above, so the run's figure can reach 100 only with a case
  that keeps the bound or a rule that excludes such stripes.
- The cache misses are the larger share of the loss on stripes that keep the
  bound. More ways or a prefetch of every child in the window are the next
  candidates; the cache's data selection is on the walker's deepest path
  already, so either needs its depth counted first.
- The mutant check was not run, since the RTL is unchanged.

Third attempt
-------------

We combined the leaf look-ahead of the change above with a larger record
cache (``WAYS`` of 16) in a scratch copy of the RTL of ``547ae61``, and ran
every bench run of the top in the simulator on the case of ``63d1818``. Each
part was also run alone. Since the combination left stripes 3, 10 and 11
below 100, we counted the walker's cycles frame by frame with a monitor of
our own bound into the walker (scratch, not committed). Waits for record
groups were still the largest loss in the heavy frames: 35 cycles in the
measured frames of stripe 3 and 58 in those of stripe 10. Both stripes hold
more groups than 16 ways (42 and 31). The next limit was therefore still
the cache's size, and we ran the combination once more with 32 ways. With 64
ways every stripe read the same as with 32. None of these changes is
committed.

Every pixel of the 312 frames matched in all five builds, and the other
eleven runs passed in each, with the workload at 100.00 and the throttled
run at 12.68. The figures below come from those runs and from synthesis of
the top as the ``Makefile`` runs it, with the tile's views of the current
build. The look-ahead column's cells and levels are those of the change
above, on the same RTL.

=====================================  ========  ==========  ========  ==========  ==========
figure                                 frozen    look-ahead  16 ways   both,       both,
                                       RTL                             16 ways     32 ways
=====================================  ========  ==========  ========  ==========  ==========
``conforming_rate_pct``                49.16     54.23       86.69     90.34       96.16
lowest stripe                          12        12          12        10          10
stripes at 100, of 16                  0         0           9         13          13
``rate_pct`` (workload)                100.00    100.00      100.00    100.00      100.00
expander cells (its five units)        49,630    52,650      69,509    74,961      102,022
walker cells (without its cache)       16,498    19,240      25,230    30,226      42,602
record cache cells                     3,605     n/a         14,650    14,627      29,464
top cells                              66,488    69,561      86,861    92,219      119,949
logic levels into a walker register    43        47          48        50          54
worst path, synthesis estimate         +0.03 ns  +0.128 ns   +0.04 ns  +0.14 ns    -0.06 ns
=====================================  ========  ==========  ========  ==========  ==========

The worst path of the top lies in the walker in every column. With 32 ways
it runs from ``level`` to ``top_y`` and misses the clock by 0.06 ns in the
estimate. The top's cell area grows from 3.74 mm2 to 4.13 mm2 for the
combination with 16 ways and to 4.56 mm2 with 32, against an outline of
5.1 mm2.

======  ========  ==========  =======  ==========  ==========
stripe  frozen    look-ahead  16 ways  both,       both,
        RTL                            16 ways     32 ways
======  ========  ==========  =======  ==========  ==========
0       97.14     95.77       100.00   100.00      100.00
1       78.29     86.10       98.43    100.00      100.00
2       63.54     68.05       100.00   100.00      100.00
3       72.03     69.91       93.81    94.46       98.91
4       72.13     75.10       100.00   100.00      100.00
5       67.41     69.21       99.63    100.00      100.00
6       64.47     71.20       100.00   100.00      100.00
7       55.17     54.51       100.00   100.00      100.00
8       85.34     90.71       100.00   100.00      100.00
9       71.66     78.04       100.00   100.00      100.00
10      52.97     54.98       87.34    90.34       96.16
11      66.99     70.24       93.06    99.81       99.81
12      49.16     54.23       86.69    100.00      100.00
13      56.61     56.84       100.00   100.00      100.00
14      64.64     69.91       100.00   100.00      100.00
15      76.66     76.66       96.84    100.00      100.00
======  ========  ==========  =======  ==========  ==========

With 32 ways the waits are almost gone. Over the measured frames they come to
0 cycles in stripe 3, 8 in stripe 10 and 1 in stripe 11. What is left is the
walker's own rate. A leaf that the look-ahead doesn't catch still costs a
push and a header cycle, two in all, which is exactly the clipper's rate.
Only 14 of the 214 rectangles of stripe 3 went by the look-ahead, and we did
not find out why it catches so few there. Cull cycles (18, 37 and 10 in the
three stripes), the take and the frame end come on top and are never made up
in a frame bound by rectangles. Stripe 10 also breaks the bound of frame 17
by one instance, and no walker of one instance a cycle can bring it to 100.

We don't expect more ways to reach 100 on this case. The cache has stopped
being the limit at 32 ways. The combination at that size costs 52 k cells
in the expander and 11 more levels into the walker's registers, and it
misses the clock. The next step is more walker work a cycle, not a larger
cache:

- A look-ahead that catches every single-rectangle leaf, so that a leaf costs
  one cycle and the culls and fixed cycles fit in the slack. This needs the
  reason for the few catches first.
- A second walker that takes every other root instance, each with its own
  cache. This is the only step of those here that passes the ``I_f`` bound,
  since it doubles the instances a cycle. It costs about a second walker and
  cache, and needs the two rectangle streams merged in order.
- Two group reads a cycle help the waits only. With a cache that holds the
  stripe they add nothing.

Not checked in this attempt: the mutant run, coverage and the gate-level
runs, the tile bench (its RTL is untouched), and any case other than
``conforming``. The monitor is ours, and its categories come from our
reading of the changed walker. The 64-way build ran the conforming run only
and was not synthesized. The cell area is the synthesis figure, not a
placement.
