Late windows of the conforming stripes, by walker cycles
=========================================================

Release 1.2 reads 86.11 on the conforming run (stripe 10; stripe 3 reads
91.30 and stripe 11 99.81). Before any RTL change for release 1.3 we
budgeted every late frame of those three stripes in walker cycles against
the clipper's cycles and the lead at the window's start, and costed each
candidate of the revision on these windows and on the probe.

Method
------

``tb/window_monitor.sv`` is a second simulation-only monitor, bound to the
walker and the clipper beside the cycle monitor. For each frame it prints
the cycle at which the walker wrote the frame's end entry, the waits split
by the hierarchy level of the instance whose record was missing (header
and body waits alike), the array elements that the walker opened outside
the frame (tested outside by its late cull), how many of those were the
first element walked of their array, and the cycle of the clipper's frame
boundary with the cycles in which its broadcast stage had no entry.
``tests/probe/window_budget.py`` runs the conforming run of the top bench
with both monitors and prints, stripe by stripe, every frame and every late
window:

::

   python3 tests/probe/window_budget.py RUN_FOLDER --stripe 3 --stripe 10 --stripe 11

A frame is late when the clipper waited on the walker for more than one
cycle in it, and a window is a run of late frames among those that the
rate measures. The lead at a window's start is the time from the walker's
end entry of the frame before to the clipper's boundary of that frame. The
script stops on any monitor line that it can't parse or that is missing;
with the window monitor left out of the build it failed with "0 clipper
frame ends for 312 frames".

Windows of release 1.2
----------------------

The RTL is ``514ebd3``'s. Walker cycles by class come from the cycle
monitor built with ``MONITOR_LEAF``, so leaf REFs retired in a body
count as ``leaf``.

======  ======  =======  ======  =================================  ======  =====  =====  =======
stripe  frames  clipper  walker  waits by level (1 to 8)            FIFO    lead   waits  clipper
                cycles   work                                       full                  waited
======  ======  =======  ======  =================================  ======  =====  =====  =======
3       8       98       83      4 4 8 11 7 9 8 8                   0       7      59     51
10      16-18   238      233     18 20 19 7 24 10 4 0               31      62     102    89
11      12      34       42      2 0 3 0 0 0 0 0                    0       19     5      4
======  ======  =======  ======  =================================  ======  =====  =====  =======

Stripe 10's window, frame by frame:

=====  ===  =======  ======  ====  ======  ====  ====  =====  =====  =======  ========  =======
frame  R_f  clipper  walker  push  header  rect  leaf  waits  FIFO   outside  first of  clipper
                                                              full            its       waited
                                                                              array
=====  ===  =======  ======  ====  ======  ====  ====  =====  =====  =======  ========  =======
16     65   130      200     20    42      6     31    68     31     3        1         17
17     18   36       106     14    30      6     22    32     0      19       9         69
18     36   72       60      14    21      3     18    2      0      3        2         3
=====  ===  =======  ======  ====  ======  ====  ====  =====  =====  =======  ========  =======

- Stripe 10, frames 16 and 17. Frame 16 is heavy work (65 visible
  rectangles, 130 clipper cycles) and waits 68 cycles on first reads
  spread over levels 1 to 7. The walker still wrote 31 cycles into a full
  FIFO in it, so it entered frame 17 with the FIFO full and could have run
  further ahead had there been room. Frame 17 then needs 106 walker cycles
  against 36; 19 of its header cycles are outside elements, 9 of them the
  first element of their array. The lead at frame 16's start was 62
  cycles, which the 16-entry FIFO can't raise.
- Stripe 3, frame 8. This is a depth-8 stripe whose walker never fills
  the FIFO: frames 7 and 8 wait 35 and 59 cycles on first reads of deep
  cells, at every level from 1 to 8, and the walker enters frame 8 with 7
  cycles of lead. Frame 7 also leaves the clipper waiting 46 cycles, but
  before the measured frames.
- Stripe 11, frame 12. Four cycles short, with 19 cycles of lead at its
  start.

Candidates
----------

The savings of the cull, the look-ahead and two records a cycle are upper
bounds counted from the windows: every outside element but the first of
its array, every wait below level 1, and half of the push and leaf cycles.
The FIFO was built as a scratch change and measured.

The columns give the cycles that the clipper waited on the walker in each
window, which a candidate must take back.

==================================  ===========  ===========  ===========  ========================
candidate                           stripe 3,    stripe 10,   stripe 11,   cost
                                    waited 51    waited 89    waited 4
==================================  ===========  ===========  ===========  ========================
outside elements not opened         at most 2    at most 13   at most 2    parallel element tests
                                                                           beside ``top_slot``
look-ahead of first reads below     at most 55   at most 84   at most 3    REF decode on fills,
level 1                                                                    request queue, held ways
two records a cycle                 at most 20   at most 59   at most 12   a second record path
                                                                           through the walker
queue after the clamp (measured,    0            all          all          below
below)
==================================  ===========  ===========  ===========  ========================

A FIFO behind the walker helps only where the walker had somewhere to put
its lead. Entries held after the clipper's frame-relative clamp are 34
bits (end, last, four 8-bit coordinates) against 98 in the expander's
FIFO, and the clamp already drops empty rectangles at one a cycle, so a
queue there fills at the walker's rate. Measured on the conforming run
with the queue between the clamp and the broadcast stage:

===================================  ========  =========  =========
queue after the clamp, entries       stripe 3  stripe 10  stripe 11
(expander FIFO of 16)
===================================  ========  =========  =========
none (release 1.2)                   91.30     86.11      99.81
16                                   91.30     90.78      100.00
32                                   91.30     94.52      100.00
36                                   91.30     99.45      100.00
40, 44, 48, 64                       91.30     100.00     100.00
===================================  ========  =========  =========

Stripe 3 doesn't move at any depth, as its window says. The expander's
FIFO counts in the lead as well: with a queue of 48, a FIFO of 8 gives
every conforming stripe the same figure as a FIFO of 16, a FIFO of 4 takes
stripe 10 to 99.45, and a FIFO of 2, shorter than the walker's two-stage
emit pipeline, loses throughput everywhere (stripe 12 reads 79.81). On the
probe a FIFO of 8 and a queue of 48 give the same figure on every stripe
as a FIFO of 16 and a queue of 40, and three stripes more below 100 than a
FIFO of 16 and a queue of 48 (23 against 20).

============================================  ==========  =========  =========  =========  ============
figure                                        release     queue 48   queue 48,  queue 48,  queue 64,
                                              1.2                    FIFO 8     FIFO 8,    FIFO 8,
                                                                                gated      gated
                                                                                           (release
                                                                                           1.3)
============================================  ==========  =========  =========  =========  ============
``conforming_rate_pct`` (lowest stripe)       86.11 (10)  91.30 (3)  91.30 (3)  91.30 (3)  91.30 (3)
probe, seed 9100: stripes below 100, of 600   132         20         23         23         18
probe: mean rate                              98.44       99.83      99.79      99.79      99.83
probe: worst stripe                           76.55       76.55      76.55      76.55      76.55
top cells (synthesis)                         83,810      -          87,664     83,317     84,212
============================================  ==========  =========  =========  =========  ============

No probe stripe reads lower with any queue. The 18 that stay below 100
with the release's queue of 64 all have depth 6 to 8. The cells come from the project's synthesis script
on a scratch copy of the RTL. The clipper alone, synthesized from the
same script, goes from 1,702 cells to 8,341 with a queue of 48 beside
the 16-entry FIFO, most of them enable multiplexers in front of the
queue's 1,632 flops; that and the 90,000-cell ceiling are why the
expander's FIFO was cut to 8 entries. The review of the revision then
asked for the queue's entries to be clock-gated, as the cache's ways are:
one clock gate an entry removes the enable multiplexers and brings the top
to 83,317 cells, 493 fewer than release 1.2. Synthesis then warned that a
read of the 48-entry queue by its 6-bit pointer could fall outside it,
which gives the netlist any value there. The release takes 64 entries, a
power of two, at 84,212 cells; its conforming run reads as with 48 (stripe
3 at 91.30, every other stripe at 100). These are figures before
placement.

The walker's estimate was measured as for release 1.1 and 1.2: the
project's synthesis script in a copy with the ports and the SRAM reads set
false, reporting the four latest register paths. Release 1.2's RTL
(``514ebd3``) gives the walker's latest path from ``level`` to ``top_x`` at
+0.082 ns; the release 1.3 RTL gives ``top_slot`` to ``form_nonempty`` at
+0.036 ns, behind three root-walk paths (+0.025 to +0.035 ns). That misses
the budget of no worse by 0.046 ns. The walker's only change is its FIFO
credit constant, and its data path is shorter (5.360 against 5.449 ns);
the path starts 0.139 ns after the edge in the estimate's clock tree,
which holds 64 more clock gates, where release 1.2's started at 0. After
placement and routing the walker's ends keep +0.36 ns (run r13c).

Choice
------

We build a queue of frame-relative entries after the clipper's clamp (48,
then 64 entries, below) and cut the expander's FIFO to 8 entries. It covers stripes 10 and 11 and
takes the probe from 132 stripes below 100 to 18, within the 90,000-cell
ceiling, and nothing of it sits on the walker's cycle: the walker's only
change is the room it sees in the FIFO.

Stripe 3's window stays late. In frame 8 the walker spends 142 cycles
against the clipper's 98 with 7 cycles of lead, 37 over, and the clipper
waits 51 cycles (frame 7, before the measured frames, was late too). Only
the look-ahead of first reads below level 1 could take back that much,
and its 55 is an upper bound that assumes every deep group arrives before
the walker asks for it. The culling of outside elements and two records a
cycle cover no window that the queue leaves, so neither was built.

Look-ahead trials
-----------------

We built the look-ahead as scratch changes to see how much of the bound
is real. A trace of stripe 3's frame 8 shows why it is not: the frame
touches about 22 groups against 14 ways, at depth 8 the saved levels hold
up to 14 of them, and a fill that nothing holds yet is the next victim, so
consecutive fills replaced each other (group 20 was evicted by group 21
one cycle after it arrived, and group 0 was read five times in the
frame).

=============================================  ========  =========  ========  ========
trial (on the queue of 48 and FIFO of 8)       stripe 3  frame 8    probe     probe
                                                         waits      below     worst
                                                                    100
=============================================  ========  =========  ========  ========
none                                           91.30     59         23        76.55
REFs of each fill asked for when the port is   93.81     47         -         -
free
as above, and the last fill kept from          94.79     41         hung      -
replacement for a cycle
as above, and the REFs of every group that     93.17     48         -         -
enters the walker's window
last fill kept, no look-ahead                  94.30     40         25        79.02
fills that the window takes marked as recent   92.69     56         -         -
=============================================  ========  =========  ========  ========

None reaches 100 on stripe 3. The best trial hung the layout stream in
one probe batch (a deadlock that was not traced), and keeping the last fill
alone gains stripe 3 three points but leaves two probe stripes more below
100. The waits of stripe 3 are capacity misses of the record cache, which
a look-ahead over the same 14 ways only partly hides. No trial was built
in release 1.3, and the conforming run stays below 100 at stripe 3's
91.30.
