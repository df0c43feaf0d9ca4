Frame rate of conforming stripes
================================

A stripe that keeps the stripe rules is rasterized at full rate
(specification, Stripe rules and Throughput). The workload holds no stripe
whose cells place many single-rectangle leaves, so its ``rate_pct`` of 100
says nothing about them. The top bench's conforming run
(``+test=conforming``) covers them. It sends the 16 stripes of the
``conforming`` case back to back with ``pix_ready`` held at 1, checks every
pixel against the reference model, measures each stripe on its own by the
workload's formula, prints ``FIGURE conforming_rate_pct`` for the lowest
stripe and fails below 100.

The case is generated from seed 8100. Each stripe has 16, 20 or 24 frames,
so that it ends on a whole output pair, and a depth of 2 to 8. Every cell
places 2 to 7 single-rectangle leaves and the cell of the level below. The
leaves of a stripe come from a pool of 1 to 12, so some cells repeat a leaf
and others hold distinct ones. The model gives no flag for any stripe,
``SLOW`` included. The run fails at once if a stripe of the case holds a part
pair.

Result
------

We ran every bench run in the simulator on the RTL of ``d92adae`` (unchanged
since the freeze at ``820f041``) with the bench and cases of this record. The
conforming run fails. Every pixel of its 312 frames matched, and the other
eleven runs pass. The workload still reads 100.00, the throttled run 12.68
and both reuse stripes 100.00. The conforming run takes 0.9 to 1.4 s in the
simulator with its compile.

::

   FIGURE conforming_rate_pct 49.16
   BENCH FAIL conforming: case conforming stripe 12 reads 49.16%, a conforming stripe must read 100 (cycle 24537)

``signoff run signoff/teruel_ras.toml --only design,bench`` gives::

   PASS  design       14 of 14 items passed, 2 s
   OPEN  bench        15 of 16 items passed, 23 s
           fail run/test=conforming: BENCH FAIL conforming: case conforming stripe 12 reads 49.16%, ...
   figures: bench_rate_pct=100 bench_throttled_rate_pct=12.68

A walker that reads one library group a cycle expands at most one instance a
cycle, so full rate needs ``I_f <= max(2 R_f, 2W)`` in every frame, give or
take what the 16-entry rectangle FIFO carries between frames (Conforming
stripes below full rate, Bound). ``I_f`` is the number of instances the
model's walk of frame ``f`` expands. The table gives, for each stripe, the
frame where ``I_f`` comes closest to that budget or passes it furthest. The
generator prints the same figures.

======  ======  =====  ====  =====  ==========  =======  ========  =====  =====  ==========  ======
stripe  frames  depth  leaf  cells  root        records  mean R_f  worst  I_f    max(2 R_f,  rate
                       pool         placements                     frame         2W)
======  ======  =====  ====  =====  ==========  =======  ========  =====  =====  ==========  ======
0       16      6      2     8      61          138      16.6      10     23     34          97.14
1       16      5      1     8      53          110      22.5      2      21     34          78.29
2       16      3      12    4      18          86       13.3      14     21     36          63.54
3       20      8      7     15     22          167      21.5      7      51     62          72.03
4       20      3      12    4      18          82       14.9      10     17     34          72.13
5       20      6      6     8      26          116      19.5      4      33     48          67.41
6       24      4      8     6      30          98       13.2      2      19     34          64.47
7       16      2      11    3      17          73       17.8      4      26     34          55.17
8       16      2      12    1      17          52       9.4       8      18     36          85.34
9       24      3      4     4      41          86       15.8      3      24     36          71.66
10      20      7      11    9      25          123      15.2      17     37     36          52.97
11      20      7      2     11     39          126      20.6      12     29     34          66.99
12      16      8      3     13     40          133      21.9      1      26     36          49.16
13      24      4      7     5      48          98       17.3      17     32     44          56.61
14      24      5      5     9      97          188      17.1      1      25     34          64.64
15      20      2      11    2      39          80       20.4      5      32     34          76.66
======  ======  =====  ====  =====  ==========  =======  ========  =====  =====  ==========  ======

``W`` is 17, so a frame with more than 17 rectangles is bound by rectangles.
Only stripe 10 breaks the bound, by one instance in frame 17, which lies in
its measured frames (8 to 19). The other 15 stripes keep it, and none of them
reads 100 either. They read 49.16 to 97.14, so the walker, not the bound,
sets the figure.

Frame counts
------------

The first case (``f28dc36``) drew 16 to 24 frames a stripe, and 11 of its 16
stripes ended in a part pair. The formula then times the stripe from the first
beat of frame 4 to that of its last pair-opening frame ``b``, and frame ``b``
can't stream until the pair before it has streamed all ``8W`` beats. The
frames after ``b`` are credited with only their own work, so a part pair that
needs fewer than ``8W`` cycles caps the figure whatever the design does. From
the counts of ``rects.hex``, 8 of the 11 stripes were capped, at 80.3 to
95.2. The other three, stripe 3 among them, had at least ``8W`` cycles of work
in their last part pair, so the 43.41 of stripe 3 was the design's.

The generator now draws 4, 5 or 6 whole pairs a stripe with the same seed,
and the conforming run checks that every stripe's frame count is a multiple
of ``PAIR_FRAMES``. That check failed on the first case's files (a scratch
run), at stripe 0 of 17 frames. The stripes are therefore new, and their
numbers don't match those of the first case. No other case changed, and
``python3 tests/gen_cases.py --check`` passes. The workload (92 frames), the
throttled case (12) and the reuse stripes (16 each) already held whole pairs.

=================================  ============  ============
figure                             first case    this case
=================================  ============  ============
frames                             324           312
stripes ending in a part pair      11            0
``conforming_rate_pct``            43.41         49.16
lowest stripe                      3             12
stripes above ``I_f`` budget       2 (3, 10)     1 (10)
stripes at 100                     0             0
mean of the 16 stripe rates        63.1          68.4
=================================  ============  ============

Both columns come from the simulator on the frozen RTL.

Where the walker's cycles go
----------------------------

The accounting in this section and the next two was made on the first case,
and the stripe numbers are its own. It was not repeated on the present case.
Its rate column includes the part-pair cap of stripes 10 and 12.

We sampled the walker's state every cycle of each stripe's walk, from the
stripe's start to its last frame end, with a monitor of our own bound into
``u_expander`` in a scratch harness (not in the repository). Each cycle falls
in exactly one category:

- REF, push: a REF in a body is read and its child pushed.
- HEADER: a child's HEADER is read. The first body record goes in the same
  cycle, so a single-rectangle leaf writes its rectangle and pops here.
- RECT: a rectangle in a body after its first record.
- take, end: a root instance opened from idle, or a frame end written.
- cache miss: the walker waits for a record group that no read had asked
  for when the window moved to it.
- read latency: the walker waits for a group whose read was already in
  flight, a prefetch or the read asked in the push cycle itself.
- FIFO full, and idle (the instance queue is empty).

A pop takes no cycle of its own. It goes with the last record of a body, and
its cost shows as a wait for the group it resumes in. No cycle went to a
cull, a skipped record or a pop alone. Cycles per placed rectangle on the
five worst stripes and on the whole case:

======  ======  =====  ======  ====  =====  =====  =======  ====  ====  =====
stripe  rate    REF,   HEADER  RECT  take,  cache  read     FIFO  idle  total
                push                 end    miss   latency  full
======  ======  =====  ======  ====  =====  =====  =======  ====  ====  =====
3       43.41   1.01   1.22    0.09  0.11   1.15   1.53     0     0.33  5.43
12      48.94   1.05   1.28    0.06  0.13   0.74   1.14     0     0.31  4.70
10      49.43   1.09   1.31    0.03  0.11   1.24   1.59     0     0.21  5.58
1       51.16   0.87   1.10    0.11  0.10   0.88   1.49     0     0.29  4.83
13      53.24   0.75   1.11    0.28  0.10   1.26   1.52     0     0.19  5.21
all     -       0.83   1.11    0.12  0.11   0.84   1.14     0.01  0.28  4.44
======  ======  =====  ======  ====  =====  =====  =======  ====  ====  =====

The clipper needs two cycles a rectangle. The waits for library reads take
1.9 to 2.8 of the 4.7 to 5.6 cycles, and they follow the walker's moves:

======  ========  ========  ======  ========  ==========  =======  =========
stripe  waits     waits     walker  of them   of them     of them  root walk
        after a   after a   reads   first     read again  unused   reads
        push      pop               reads     after       next
                                              eviction    group
======  ========  ========  ======  ========  ==========  =======  =========
3       1.77      0.67      2.25    0.09      2.16        0.46     0.71
12      1.08      0.52      1.58    0.09      1.49        0.15     0.69
10      1.70      0.95      2.16    0.06      2.09        0.45     0.53
1       1.57      0.60      1.85    0.05      1.80        0.42     0.68
13      1.73      0.73      2.37    0.04      2.33        0.46     0.47
======  ========  ========  ======  ========  ==========  =======  =========

All figures are per placed rectangle. The waits after a root take add 0.15
to 0.27, and those after a body crosses into its next group under 0.1.

Cause
-----

The walker's window holds two record groups, the one of the record in hand
and the one after it, and every move of the window looks both up in the
four-way record cache. A push into a leaf moves the window to the leaf's
HEADER group and the group after it. The leaf's group is asked for in the
push cycle, when its REF is in hand, so on a miss the HEADER waits three
cycles for the read. While it waits the window also asks for the following
group. A leaf of two records (HEADER and RECT) lies in one group three times
in four, so that read is mostly of no use (0.15 to 0.46 a rectangle). It
still fills a way.

A cell's own body covers one or two groups and its leaves lie in others. In
the scratch stripes below, the walk of a cell had no waits while its body and
its leaves lay in four groups, and lost 16 to 21% at five to seven. The
replacement marks the ways it touches and clears the marks when all four are
set, so the victim is often the group of the cell that is being walked. The
pop back to that cell then waits for its group again (0.5 to 1.0 cycles a
rectangle). Of the walker's 1.6 to 2.4 reads a rectangle, only 0.04 to 0.09
are first reads of a group in the stripe. The rest read again groups that
the cache held and dropped. The stripes' libraries are 80 to 192 records, 20
to 48 groups.

The deep stripes lose further cycles with every read hidden. A cell between
the root and the leaves' cell holds one REF, and each of its instances costs
a HEADER cycle (1.10 to 1.31 HEADER cycles a rectangle against 1.0 for leaves
alone).

What one library read a cycle allows
------------------------------------

The cell library gives one group a cycle to the walker and the root walk
together, the walker first. In a frame bound by rectangles the clipper takes
a rectangle every two cycles, so both together can make at most two reads a
placed rectangle. The worst stripes made 2.3 to 3.0 (walker and root walk),
so the port alone holds them below 100 at their present reads, even if
every read were hidden. Stripe 3, at 2.96, is held to about 68% in its
rectangle-bound frames. With first reads only, under 0.1 a rectangle, the
port would have room to spare.

The walker also handles one record a cycle. A single-rectangle leaf costs a
REF cycle in its cell and a HEADER cycle, two in all, which is exactly the
clipper's rate. A take, a frame end, a HEADER of a cell of one REF and the
few idle cycles at a frame's start are never made up in a frame bound by
rectangles. From the cycles that handle a record alone, taken frame by frame
over the measured frames, stripes 3, 12, 10, 1 and 13 would read about 85,
82, 95, 91 and 90 with no wait at all. This is an estimate. It leaves out
what the 16-entry FIFO carries from one frame to the next.

Stripe classes
--------------

We built scratch stripes of 16 frames, one class at a time, and ran them
through the conforming run with the same monitor (not committed). Unless
said otherwise, the root places one cell as an array whose elements never
cross a frame edge.

============================================================  =======  =====  ============  =========
structure                                                     records  R_f    rate          walker
                                                                                            cycles a
                                                                                            rectangle
============================================================  =======  =====  ============  =========
root array of a one-rectangle leaf                            5        34-51  100.00        2.00
cell of 2 REFs to one leaf, 2 rows                            8        16     100.00        2.25
cell of 2 REFs to one leaf, 3 rows                            8        24     96.00         2.17
cell of 3 to 8 REFs to one leaf                               9-14     24-64  96.00-98.46   2.17-2.06
cell of k distinct leaves, k = 2 to 5                         10-19    16-40  96.00-100.00  2.25-2.10
cell of 6 REFs to 5 distinct leaves                           20       48     84.21         2.43
cell of 6, 7 or 8 distinct leaves                             22-28    48-64  78.68-81.15   2.58-2.50
cell of 8 distinct two-rectangle leaves                       36       128    83.79         2.40
cell of 2 REFs to one leaf, 1 wrapping level                  10       16     80.95         2.75
the same, 2 wrapping levels                                   12       16     68.00         3.27
the same, 3 wrapping levels                                   14       16     58.62         3.76
the same, 4 wrapping levels                                   16       16     51.51         4.28
the same, 6 wrapping levels                                   20       16     29.40         7.34
cell of 4 REFs to one leaf, 1 wrapping level                  12       32     86.48         2.38
1 wrapping level or 6 distinct leaves, column-bound frames    10, 22   6-8    100.00        3.79-5.27
40 single root placements a frame of a leaf                   643      40     85.10         3.87
20 single root placements a frame of a 2-REF cell             326      40     97.56         2.85
cell of 4 distinct leaves, array elements across frame edges  16       43     72.76         2.83
============================================================  =======  =====  ============  =========

- Single-rectangle leaves in a cell lose 2 to 4% in rectangle-bound frames
  even when every group is cached, from the fixed cycles of each frame.
- A cell whose body and leaves lie in more than four groups loses 16 to
  21%. The stripes of the ``conforming`` case hold several such cells a
  frame, many of them deep. Those of the first case lost 7 to 57%, and
  those of the present case lose 3 to 51%.
- Each level of one-REF cells above the leaves' cell costs a HEADER cycle an
  instance. At eight levels the groups of the stack also miss.
- Many single root placements of one rectangle each are bound by the root
  walk, which reads about 2.6 groups a rectangle there, and leave the walker
  idle.
- Elements that cross a frame edge are walked in both frames, and their
  rectangles outside the frame still cost walker cycles.

The smallest stripe that loses rate has 8 records and 16 frames: a leaf of
one RECT at (1, 1, 4, 3), a cell of two REFs to it at (0, 0) and (3, 0), and
a root of one REF with ARRAY set placing the cell 64 x 3 times at pitches of
17 and 50 qp. Its frames hold 24 rectangles and it reads 96.00. The smallest
that shows the cache's part has 20 records: five leaves of one RECT each, a
cell of six REFs to them (one leaf twice), and the same root array in 2 rows
(48 rectangles a frame). It
reads 84.21, with 0.35 cycles of waits a rectangle.

Not checked
-----------

- The monitor is ours. Its categories come from our reading of
  ``rtl/ras_expander_walk.sv``, and it ran in the simulator only, not in
  Verilator.
- The bounds above are estimates from the counts, not simulations of a
  changed design. No RTL change and no other cache size was tried.
- The conforming case runs only with ``pix_ready`` held at 1, at ``W`` = 17.
- The present case ran in the simulator only. Verilator and the monitor
  were not run on it.
- The ``I_f`` column comes from the model's counts. The walker's own cycles
  in those frames were not traced.
- The frame-count check was seen to fail once, on the first case's files in
  a scratch folder. No make target plants that input.
- Coverage, mutants and the gate-level runs were not run. They need every
  run to pass, and the conforming run fails on this RTL.
- Sign-off allows twelve bench runs, so the two random runs are now one run
  of two passes (seeds 1 and 2). The first pass draws exactly as the former
  seed 1 run. The second draws from seed 2 after that pass, not after a
  power-up, so its choices differ from the former seed 2 run.
