Frame rate of the workload
==========================

The top bench's workload run prints ``FIGURE rate_pct``, the goal
``bench_rate_pct`` of at least 100. Each row below is a
``signoff run signoff/teruel_ras.toml --only design,bench`` on the RTL of the
commit named; every run passed all 12 bench runs bit for bit.

=======================  ====  ====================================================  ==========  =========
commit                   W     change                                                rate        throttled
=======================  ====  ====================================================  ==========  =========
622b5ab                  32    first expander with the group cache                   99.45       19.39
34c0f32                  17    W set from the counts; frame window from FRAME_QP     88.24       12.59
e0864e6                  17    invisible wide arrays skipped; no pop stalls          97.59       12.68
3526b92                  17    workload of 92 frames (whole output pairs)            99.71       12.68
6bbaaf1                  17    rectangles outside the frame kept out of the FIFO     100.00      12.68
=======================  ====  ====================================================  ==========  =========

At ``W = 17`` a frame lasts 34 cycles, half of the plan's 64, so every fixed
cost of a frame's walk shows. Over frames 8 to 87 of the workload at
``34c0f32`` the clipper had no input for 417 cycles. The walker was idle for
900 cycles with its instance queue empty, because the active-list pass read
the REF and ARRAY records of every live wide array, about 6 cycles each,
even when none of its columns met the frame; with pitches of 128 to 384 qp
against a 68 qp frame most entries were invisible. On the frames that hold
the 8-level chain a further 220 cycles went to pops that resumed in a
record group that was tagged but never read.

The list entries now keep the left edge of their next column, so the pass
skips an invisible entry without a read, and the walker's prefetch is no
longer blocked by such a tag. Idle cycles fell from 900 to 75 and pop stalls
from 220 to 130, for 2% more cells in the expander.

The workload had 90 frames, so its last output pair held two frames and the
last pair-opening frame waited for a full pair to stream out ahead of it.
That capped the measured rate at 98.2 whatever the design did, so the
workload now has 92 frames.

The remaining loss, about 25 cycles over 92 frames, is record-cache misses
on the chain frames. An 8-way cache would recover about half of it for some
3,500 cells; it was not tried. The goal stays pending at 99.71. The
throttled run, whose stripe needs far more expander work than its frames
allow, must read below 100 and does.

Rectangles that clip to nothing
-------------------------------

At ``5bd033e``, whose RTL and benches ``539fee4`` keeps, frames 8 to 91
needed 3,808 cycles and took 3,819. Eight of the 11 cycles, in frames 11,
19, 27, 34, 59 and 74, were lost while the rectangle FIFO still held
entries, each after a run of rectangles that clip to nothing. The walker
wrote every rectangle of a visited instance into the FIFO, also those above
or below the frame and those of an instance that straddles its edge. The
clipper drops such an entry at one a cycle while a real one takes two, so a
run of three left the broadcast idle for a cycle. The workload put 129 of
them through the clipper and the throttled case 2,208. The other three
cycles, in frames 61 and 76, were lost with the FIFO empty while the walker
waited for library reads.

The record cache was not the main limit. In simulations of the workload run
on scratch copies of the ``5bd033e`` RTL, 5, 6 and 8 ways read 99.76, 99.79
and 99.79, and a prefetch of the child of the first REF in each group read
from the library read between 99.42 and 99.79.

The walker now compares the two mapped corners of each rectangle with the
frame, in x with its own frame edges and in y with 0 and 128, and leaves out
of the FIFO any rectangle that lies wholly outside. The test sits between
the mapping registers and the FIFO's write enable. The frame edges at that
stage still belong to the rectangle, because they move on only with its
frame's end. No empty rectangle reaches the clipper in either run now, and
with only real work in it the FIFO no longer runs empty in frames 61 and 76
either.

=================================  ==========  ================
figure                             539fee4     6bbaaf1     
=================================  ==========  ================
workload ``rate_pct``              99.71       100.00
throttled ``rate_pct``             12.68       12.68
top cells, synthesized             67,782      68,089
expander cells (its five units)    49,468      49,917
worst estimated slack from the     -0.35 ns    +0.09 ns
mapping registers to the FIFO
=================================  ==========  ================

The cells come from synthesis of the top at ``W = 17`` with the tile's views
of ``build/ras_tile``. The count for ``539fee4`` is the build's own
synthesis, which a scratch synthesis of the same RTL matched unit by unit.
The slacks are synthesis estimates before any repair, from path reports
added to scratch syntheses of both RTLs. The top grew by 307 cells (0.5%),
the walker by 323 and the expander's own unit, which holds the FIFO, by 218,
while other units moved by up to 121 either way. Timing after placement was
not run. The new compare adds no path to the library's read data.

The mutant check (``--only mutants``) on the RTL of 6bbaaf1 with the benches of 539fee4 caught 23 of 30 over all
modules, as at ``539fee4``, and 16 of 20 in control logic against 17. One
new control survivor comes from this change. The clipper's test for an
empty clipped rectangle, stuck at 0, was caught by the throttled run before.
No empty rectangle reaches the clipper from the expander now, so no run of
the top bench can show it. It needs a test of the clipper on its own and
stays listed here as a miss. The other new survivor, the walker's prefetch
disabled (``probe_new`` stuck at 0), changes only the timing. It takes the
place of a mutant in the BIST controller that this run proved equivalent.
