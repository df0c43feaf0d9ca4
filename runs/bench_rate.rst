Frame rate of the workload
==========================

The top bench's workload run prints ``FIGURE rate_pct``, the goal
``bench_rate_pct`` of at least 100. Each row below is a
``signoff run signoff/teruel_ras.toml --only design,bench`` on the RTL of the
commit named; every run passed all 12 bench runs bit for bit.

=======  ====  ====================================================  ==========  =========
commit   W     change                                                rate        throttled
=======  ====  ====================================================  ==========  =========
622b5ab  32    first expander with the group cache                   99.45       19.39
34c0f32  17    W set from the counts; frame window from FRAME_QP     88.24       12.59
e0864e6  17    invisible wide arrays skipped; no pop stalls          97.59       12.68
3526b92  17    workload of 92 frames (whole output pairs)            99.71       12.68
=======  ====  ====================================================  ==========  =========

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
