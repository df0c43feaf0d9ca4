Shallow conforming stripes below full rate
==========================================

A conforming stripe can miss full rate at any depth. The walk selects root
placements and array elements by x alone, so in every frame it meets each
record of the bodies it opens, also where their rectangles lie above or
below the frame or are empty. The walker takes about a cycle for each of
them, and a frame bound by its rectangles or its columns has
``max(2 R_f, 2W)`` cycles. We measured two such stripes of 16 frames, the
``shallow`` case of ``tests/cases/``, on release 1.3's RTL and on release
1.4's patched sources. The model keeps ``SLOW`` clear on both, as the
generator checks.

- Stripe 0, depth 3, is a fixed list of 69 records. Its heaviest frames
  walk cells that hold arrays of the cell at library address 12, whose body
  holds a 4 x 4 array of the leaf at address 0, whose one RECT is empty.
  In frame 9 the root's 3 x 4 array of the cell at address 28, placed under
  orientation 5 so that all 12 elements span x 636 to 688, holds 36
  instances of that cell and 1,476 of the 1,632 records met. The root's
  second placement, a 7 x 3 array at pitch 0 of the cell at address 31,
  lies left of the stripe (x -37 to -6) and is never walked.
- Stripe 1, depth 1, places a leaf of 8 rectangles 13 times in each frame
  in order of the left edge: 12 times inside the frame in x and below it in
  y, once inside it. ``R_f`` is 8, so every frame has 34 cycles, and the
  walk meets 117 records.

Run
---

Measured on a clean tree at ``dca44f5``, with the cycle and window monitors
of the walker and the clipper bound into the top bench's conforming run
(``pix_ready`` held at 1). Release 1.4 runs the patched top bench, which
also reads STARVED and LATE after every stripe. The figures repeat with::

   python3 tests/gen_cases.py --check
   python3 tests/probe/frame_budget.py tests/cases/shallow
   python3 tests/probe/window_budget.py build/shallow/r13 --case tests/cases/shallow
   make eco-source
   python3 tests/probe/window_budget.py build/shallow/r14 --case tests/cases/shallow \
       --design designs/teruel_ras_eco.json --bench build/eco/src/tb/teruel_ras_tb.sv

Records met are the model's: a HEADER for every instance that the walk of
the frame expands and the records of that instance's body, ARRAY records
included, the root's own records not. Walker cycles are the cycle
monitor's, every cycle from the frame's first to its end entry. Every pixel
matched on both RTLs, and each run ended on the bench's low-rate verdict.
The run on release 1.4 printed:

::

   stripe 0: reads 21.68 (P = 100 * 514 / 2370 = 21.69), 16 frames, measured 8 to 15, 3 late windows, STARVED +2427 LATE +9
   stripe 1: reads 32.07 (P = 100 * 272 / 848 = 32.08), 16 frames, measured 8 to 15, 1 late windows, STARVED +1080 LATE +15
   BENCH FAIL conforming: case conforming stripe 0 reads 21.68%, a conforming stripe must read 100 (cycle 6159)

Results
-------

P is the specification's Throughput measure over frames 8 to 15. The bench
measures the same frames and cycles and prints the figure cut, not rounded,
to two decimals (21.68 and 32.07).

======  =====  =======  =================  ======  ======  ===========================
stripe  depth  records  records met a      P, 1.3  P, 1.4  worst frame, walker cycles
                        frame, 8 to 15                     against ``max(2 R_f, 2W)``
======  =====  =======  =================  ======  ======  ===========================
0       3      69       0 to 1,632         21.69   21.69   frame 9: 860 against 164
1       1      218      117                32.08   32.08   every frame: 106 against 34
======  =====  =======  =================  ======  ======  ===========================

The two RTLs give the same walker cycles and records in every frame. The
only difference is in stripe 0's frame 0, before the measured frames, where
the clipper waited 470 cycles on 1.3 and 494 on 1.4. Stripe 1's STARVED of
1,080 is 15 times 72, its walker's 106 cycles less the frame's 34.

Stripe 0, frames 8 to 15 (release 1.3; 1.4 the same):

=====  ===  ======  =======  ======  ======  ====  ====  ====  =======  =======
frame  R_f  budget  records  walker  header  push  rect  leaf  outside  clipper
                    met      cycles                            opened   waited
=====  ===  ======  =======  ======  ======  ====  ====  ====  =======  =======
8      43   86      665      346     274     20    25    16    0        161
9      82   164     1,632    860     714     56    46    42    48       693
10     32   64      252      321     255     20    29    15    192      267
11     5    34      7        8       0       0     5     0     0        0
12     18   36      254      140     102     8     12    6     0        70
13     0    34      0        1       0       0     0     0     0        0
14     30   60      594      368     306     24    18    18    72       272
15     18   36      324      428     324     30    18    18    234      391
=====  ===  ======  =======  ======  ======  ====  ====  ====  =======  =======

Stripe 1 takes 106 walker cycles in each of frames 1 to 15 (104 RECTs and 2
for the frame end), against 34, and the clipper waits 90 cycles a frame.
Each window of four frames therefore loses 288 cycles (848 against 272 over
frames 8 to 15). The late windows as the window script gives them on
release 1.3::

   window 8-10: clipper 314 cycles, walker work 1519 (push 96, header 1243, rect 100, leaf 73, take_end 7), waits 0 (miss 0, latency 0; by level ), FIFO full 0, lead at start 110, clipper waited 1121
   window 14-15: clipper 96 cycles, walker work 760 (push 54, header 630, rect 36, leaf 36, take_end 4), waits 0 (miss 0, latency 0; by level ), FIFO full 0, lead at start 44, clipper waited 663
   window 8-15: clipper 272 cycles, walker work 848 (push 0, header 0, rect 832, leaf 0, take_end 16), waits 0 (miss 0, latency 0; by level ), FIFO full 0, lead at start 15, clipper waited 720

No cycle goes to a cache miss in the measured frames: the loss is the
walker's own work on records whose rectangles the clipper never sees. The
walker takes fewer cycles than the records met where it places a leaf of
one record in its HEADER cycle, pushes a REF with its ARRAY record, or
retires a REF from the leaf table, and more where it opens array elements
outside the frame (frames 10 and 15). The worst figure, 21.69, comes from
stripe 0, frame 9 alone leaving the clipper waiting 693 cycles.

Not covered
-----------

- ``frame_budget.py`` judges a frame over budget by the instances it
  expands, not by its records. It calls every frame of stripe 1 covered (13
  instances against 34) while the walker needs 106 cycles, so the
  "over" and "uncovered" columns of the probe miss this class of stripe.
- The ``shallow`` case is run by the commands above only. No bench run of
  ``make ci`` or of sign-off reads it, and no probe of random stripes was
  run for this record.
- No RTL was changed, and neither RTL reaches full rate on either stripe.
