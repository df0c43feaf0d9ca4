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

The case is generated from seed 8100. Each stripe has 16 to 24 frames and a
depth of 2 to 8, and every cell places 2 to 7 single-rectangle leaves and the
cell of the level below. The leaves of a stripe come from a pool of 1 to 12,
so some cells repeat a leaf and others hold distinct ones. The model gives no
flag for any stripe, ``SLOW`` included.

Result
------

We ran the bench on the RTL of ``dc89cfb`` (unchanged since the freeze at
``820f041``) with the bench and cases of this record. The conforming run
fails. Every pixel of its 324 frames matched, and the other eleven runs pass.
The workload still reads 100.00, the throttled run 12.68 and both reuse
stripes 100.00.
The simulator and Verilator print the same rates. Once built, the run takes
0.3 to 0.6 s in Verilator, and 1.6 to 1.8 s in the simulator with its
compile, against the bench's 40 s.

::

   FIGURE conforming_rate_pct 43.41
   BENCH FAIL conforming: case conforming stripe 3 reads 43.41%, a conforming stripe must read 100 (cycle 27906)

``signoff run signoff/teruel_ras.toml --only design,bench`` gives::

   PASS  design       14 of 14 items passed, 2 s
   FAIL  bench        15 of 16 items passed, 28 s
           fail run/test=conforming: BENCH FAIL conforming: case conforming stripe 3 reads 43.41%, ...

======  ======  =====  ====  =====  ==========  =======  ========  ======
stripe  frames  depth  leaf  cells  root        records  mean R_f  rate
                       pool         placements
======  ======  =====  ====  =====  ==========  =======  ========  ======
0       17      6      2     8      53          130      17.9      81.58
1       23      5      10    10     68          173      19.7      51.16
2       18      3      10    5      29          95       14.5      55.20
3       19      8      10    13     60          192      18.8      43.41
4       24      3      3     5      29          87       15.0      93.40
5       20      6      6     9      35          115      16.9      64.59
6       19      4      6     5      32          81       16.6      77.25
7       23      2      9     3      121         158      19.9      64.23
8       24      2      6     3      84          120      19.0      61.99
9       24      3      12    3      33          80       18.8      67.13
10      22      7      12    10     34          147      17.4      49.43
11      21      7      6     12     52          161      21.0      64.01
12      17      8      4     16     36          171      15.7      48.94
13      19      4      11    6      31          101      20.8      53.24
14      18      5      6     6      20          95       12.0      81.44
15      16      2      10    2      45          83       18.4      53.37
======  ======  =====  ====  =====  ==========  =======  ========  ======

No stripe reaches 100. ``W`` is 17, so a frame with more than 17 rectangles
is bound by rectangles.

Where the walker's cycles go
----------------------------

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
  frame, many of them deep, and lose 7 to 57%.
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
- Coverage, mutants and the gate-level runs were not run. They need every
  run to pass, and the conforming run fails on this RTL.
- Sign-off allows twelve bench runs, so the two random runs are now one run
  of two passes (seeds 1 and 2). The first pass draws exactly as the former
  seed 1 run. The second draws from seed 2 after that pass, not after a
  power-up, so its choices differ from the former seed 2 run.
