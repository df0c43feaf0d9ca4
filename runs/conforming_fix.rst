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
