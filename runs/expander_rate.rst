Expander of release 1.1: choice by cycle accounting
=====================================================

Release 1.0 reads 49.16 on the conforming run. The cause is the walker's
own rate (runs/conforming_rate.rst): a single-rectangle leaf costs a push
and a HEADER cycle, exactly the clipper's two cycles a rectangle, and the
4-way record cache re-reads groups that it evicted. We built the two
candidates of the revised plan on the RTL, each alone and together, and
measured them before any layout with the expander's cycle monitor
(``tb/expander_monitor.sv``) on the conforming case and on a probe of 600
random conforming stripes (``tests/probe/gen_probe.py``, seed 9100, the
generator of the conforming case). The cells and the walker's path come
from synthesis as the ``Makefile`` runs it.

Budgets first
-------------

``tests/probe/frame_budget.py`` gives each measured frame of the case its
budget ``max(2 R_f, 2W)`` against the instances that the model's walk
expands (``I_f``) and the root placements it visits, and the lead that the
rectangle FIFO can carry in from the frame before (15 rectangles, each at
least a walker cycle). Only stripe 10 has a frame over budget: frame 17
expands 37 instances against 36, and frame 16 (``R_f`` 65, 74 instances)
leaves the full lead of 15, so the model's count alone does not exclude it.
Every other stripe's tightest frame has a margin of 5 or more.

Why the 1.0 look-ahead caught 14 leaves
---------------------------------------

The monitor's push trace on stripe 3 of 1.0 sorts the 137 pushes into
single-rectangle leaves in the measured frames: 63 are REFs with ARRAY set
(each element is opened by a pop, never by a REF), 62 follow a pop (the
resumed REF was never in the window a cycle early), 5 open a body (handled
in the HEADER cycle), 3 were not in the window the cycle before, and 4 were
catchable. A test made a cycle early from the record after the one in hand
can only see the last class. The cache was not the reason: one leaf REF in
336 found its child's group missing.

Candidates
----------

- (1) Leaf table: a cell whose body is one RECT is learned at its first
  opening; a later single REF to it retires the rectangle in its own cycle.
  The test is a bit per window record, compared for all eight window
  records at once, so the walk only selects a bit; the transform goes to an
  emit stage of its own. It also catches the REF that opens a body and the
  one that follows a pop. A leaf bit kept with each record when its group
  is filled was tried first (the loader marking the HEADER in an unused
  bit): it read 92.30 with (2) but needed the leaf's group in the cache at
  every REF and came to 95,937 cells with the cache below.
- (2) Record cache that never evicts a group held by the window or a saved
  level (resume group and array child, at most 16), fills not marked
  recent, each way's storage behind its own clock gate (without the gates
  the cache of 16 ways synthesized to 97,063 top cells). Measured with 16
  ways first; the release has 14, the most whose top routes (below).
- (3) A second walker was not built. The walker, its 16-way cache and leaf
  table take 38,274 of that design's 86,947 cells; a second one passes the
  90,000-cell ceiling, and one with 1.0's 4-way cache (about 21,000 cells)
  as well.

=====================================  ========  ========  ========  ==========  ==========  ==========
figure                                 1.0       (1)       (2),      (1) + (2),  (1) + (2),  (1) + (2),
                                                           16 ways   16 ways     14 ways     12 ways
=====================================  ========  ========  ========  ==========  ==========  ==========
``conforming_rate_pct``                49.16     67.30     84.00     91.84       86.11       81.05
lowest stripe                          12        12        12        10          10          10
stripes at 100, of 16                  0         4         9         14          13          12
probe: stripes below 100, of 600       559       460       283       118         132         163
probe: mean rate                       66.58     85.28     95.79     98.76       98.44       97.78
probe: worst stripe                    26.84     35.25     60.35     80.94       76.55       73.00
``rate_pct`` (workload)                100.00    99.97     100.00    100.00      100.00      100.00
top cells (synthesis)                  68,285    70,389    85,535    86,952      83,174      82,822
walker's worst path, estimate          +0.077    +0.005    +0.028    +0.085      +0.016      +0.034
=====================================  ========  ========  ========  ==========  ==========  ==========

The cells and paths come from synthesis as the ``Makefile`` runs it, with
the ports and the SRAM reads set false in a copy of the script, so that the
estimate lists the latest register paths of the logic; run on the RTL of
each column (1.0 at ``880586f``, the others on the working tree of
``ef34fa0`` with one part disabled or the ways changed, 12 ways with the
16-entry leaf table). The same measurement moves the unchanged root walk's
latest path between +0.028 and +0.066 ns from one column to the next, so
differences of a few tens of picoseconds are within its spread; the
release's walker reads +0.016 ns against 1.0's +0.077 ns in it, and its
placed timing is met (run r11). Column (1) keeps 1.0's 4-way cache and its
replacement and loses the workload's full rate. The leaf table has 12
entries; with 16 it read the same and the top's outline passed its goal.

The release takes 14 ways. With 16 the top's global routes overflowed and
the routes after repair detoured nets around the SRAM columns by up to
3.9 ns; with 14 the top routes, and with 12 it loses 5 more points on the
conforming run (runs/r11_closure.rst).

Also measured, on the conforming case: 8, 12 and 14 ways with the leaf
table read 75.20, 81.05 and 86.11 (82,822 cells at 12 ways), and the loader
marking with 8 and 12 ways 73.01 and 85.98.

Accounting, before and after
----------------------------

Walker cycles per rectangle written to the FIFO, conforming case, measured
frames (monitor, ``tests/probe/run_probe.py``):

========  =====  ======  ====  ====  =====  ====  =======  =========  =====
design    push   header  rect  leaf  take,  miss  latency  FIFO full  total
                                     end
========  =====  ======  ====  ====  =====  ====  =======  =========  =====
1.0       0.86   1.15    0.07  0     0.11   0.72  1.00     0.03       3.95
1.1       0.28   0.54    0.07  0.59  0.11   0.06  0.05     0.95       2.65
========  =====  ======  ====  ====  =====  ====  =======  =========  =====

On 1.1 the walker spends a third of its cycles waiting for FIFO room, that
is ahead of the clipper. The root walk reads 5.74 groups a root placement on
the probe (4.31 a visit of one in a frame), against 5.65 on 1.0; it was not
changed.

What is left
------------

With 14 ways stripe 10 reads 86.11, stripe 3 91.30 and stripe 11 99.81;
with 16 ways stripe 10 read 91.84 and stripe 3 94.13. In stripe 10 (16
ways) the monitor counts, for frame 16 (budget 130 cycles), 172 walker
cycles with 46 group reads and 37 cycles of waits, the first reads of the
stripe's deep cells; and for
frame 17 (budget 36, lead 15), 74 cycles of work (30 headers, 22 leaves, 14
pushes, 6 rectangles, take and end) for 18 rectangles, plus 20 cycles of
waits. The walker opens 52 instances in frame 17 where the model's walk
counts 37; the difference was not traced. One walker that takes a record
or a header a cycle can't do frame 17 in its budget. The probe's stripes
below 100 are the deep ones (51 of 85 at depth 8 with 14 ways, 0 at depth 2 and 3) and
those with many cells (87 of 153 with 12 to 21 cells).

The next step is more than one record a cycle: two RECTs or leaf REFs of a
body in one cycle, or a second walker once the cache is smaller.

Not checked
-----------

- The monitor and the probe run in the simulator only; the rates of the
  conforming run also come from sign-off's Verilator build of the bench.
- The probe's stripes come from the generator of the conforming case, so
  they share its classes; no stripe of another shape was probed.
- The discrepancy between the walker's 52 opened instances and the model's
  37 in stripe 10 frame 17 was not traced.
