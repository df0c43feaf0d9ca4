Design review
=============

The plan was reviewed before design work by reading concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second reading of the plan added cases 12 to 17, and the change
of the top's floorplan after the first global routes added case 18, read the
same way. Each row gives
the failing case, its severity, the fix (or the reason for none) and the
test or run that covers it. "Open" in the last column means that the test
or run does not exist yet or has not passed; the run records say which.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - A flat cell of 1,000 rectangles over 10 frames, or 900 sorted
       one-record root placements, costs the expander 225 to 1,000 cycles a
       frame against a budget of 64, because its work follows the library
       and not the frame.
     - high
     - Stripe rules (bounding box in every header, non-root cells within
       4W x 4W, root sorted by left edge with a cursor, array ranges
       stepped, a cache for repeated elements); a stripe that breaks them
       is rasterized exactly at a lower rate and sets SLOW.
     - Top bench: workload (``rate_pct``) with a library near 1,024
       records and sixteen wide root arrays; corners run with the
       nonconforming and unsorted cases (exact pixels, SLOW set).
   * - 2
     - With 100 rectangles a frame the design runs at 67% of the target,
       yet frames within a pair leave 2W apart, so a figure taken at the
       last beats reads 100.6.
     - high
     - The rate is measured between the first beats of pair-opening
       frames, which lie apart by the rasterizing time of the frames that
       close the pairs between them.
     - Top bench: workload prints ``rate_pct``; throttled run must read
       below 100.
   * - 3
     - ``rst_core_n`` rises just after a clock edge while ``ras_regs``,
       never reset, answers a command write OKAY; its one-cycle pulse is
       gone before the core leaves reset. The other way, ``rst_cfg_n``
       clears parameter flops that the core samples untimed.
     - high
     - Each domain sees the other's reset through a synchronizer; a
       core-bound access during core reset gets SLVERR with no effect; the
       core ignores commands during the configuration reset; stripe
       parameters are copied at stripe start.
     - Top bench: reset_core and reset_cfg runs, each with an access in
       the first cycle after the reset ends.
   * - 4
     - A 140 x 690 um center square holds about 784 scan flops at 56%,
       against 1,536 to 1,792 carry flops, and 512 carry wires from the
       north tiles take 88% of its north face's tracks.
     - high
     - Vertical bar about 300 um wide; each tile's carry input register in
       the top area facing that tile; only the prefix adders and register
       in the center square.
     - Top placement and global route (congestion map of the center,
       overflow 0); flat timing of the carry path. Open: the top's global
       route overflows across the centre of the horizontal bar, where the
       two SRAM columns leave a 614 um gap for about 1,700 north-south
       nets (run r07); turned SRAMs or a wider bar cut it by half and by
       85% without reaching zero (run r08).
   * - 5
     - At W = 36 four frames need 288 beats, but a pair of 256 addresses
       holds three.
     - medium
     - W is set at or below 32 (see the specification, Size and frame
       width), so one beat an address keeps four frames a pair.
     - Specification states W; the stripes run crosses pair swaps.
   * - 6
     - Per-bank column totals need a 256-bit multiplexer before ``tot_``,
       against registered ports; a copy register makes the carry five
       cycles.
     - medium
     - One running total a column, driving ``tot_`` directly and captured
       by the center on the edge after the boundary.
     - Tile RTL assertion that the carry applied follows the column total
       by four edges, and the center's assertion on its two edges, in every
       bench run; tile bench carry run; flat timing of the carry path
       (open).
   * - 7
     - ``mbist_en`` rises while a frame drains; the tiles still write and
       the drain still reads around the change, and pixels carry March
       data.
     - medium
     - ``mbist_en`` synchronized and changed only in core reset;
       ``A_BIST_EN`` from a flop; every memory enable low around its
       change; BIST left through a core reset.
     - Assertion in the SRAM wrapper on the enables around each
       ``A_BIST_EN`` change; top bench bist_pass and bist_fail runs.
   * - 8
     - A depth error raised on a ``clk_core`` edge that is also a
       ``clk_cfg`` edge is gone before the next ``clk_cfg`` edge and can
       be missed in every frame.
     - medium
     - Sticky ``clk_core`` flags cleared by a ``clk_cfg`` command; counters
       kept in ``clk_core``; set wins over clear in the same cycle.
     - Top bench errors run raises each flag on both clock phases.
   * - 9
     - A stripe of one frame leaves 64 beats in the filling pair, and
       ``pix_valid`` never rises for them.
     - medium
     - A pair is released after its fourth frame or after the stripe's
       last frame, with its beat count.
     - Top bench stripes run (1, 2, 5 and 9 frames).
   * - 10
     - Four stacked SRAMs and two 90 um channels take 655 um of a 690 um
       bar, leaving 35 um for every halo; the top starts near 60% with 10
       um halos and 73% with 30 um.
     - medium
     - 10 um halos around SRAMs and tiles, a bar of about 700 um, and the
       cross sized from the free area after halos.
     - Floorplan check in CI (utilization, halos, channel widths).
   * - 11
     - The size check allows 1.5 times ``cells``, so a ceiling at twice the
       estimate lets a tile reach 75,000 synthesized cells.
     - medium
     - No change: synthesis settings alone move the count by half. Sizing
       follows the estimates, and the README gives the counts against them.
     - Cell counts in the run records.
   * - 12
     - Frame f has one rectangle in tiles 0 and 1; frame f+1 has one only
       in rows 16 to 19. Totals restarted only by a deposit still hold
       frame f's values at the next boundary, so tile 1 drains gray 16 in
       columns 4 to 7 where it should drain 0.
     - high
     - The totals load that cycle's deposit, or zero in every column
       without one, on the edge after every boundary.
     - Tile bench empty_band run; top bench corners run with the
       stale_totals case.
   * - 13
     - ``pix_ready`` stays low until both pairs are full while the clipper,
       counting 2W cycles, sends the next boundary; the tiles swap banks
       and frame f+2's deposits land on unread columns of frame f.
     - high
     - A boundary waits for 2W unheld read cycles of the previous drain;
       a hold stops the reads, and columns already read finish with their
       own carry into the skid buffer.
     - Tile RTL assertion against a boundary during an unfinished drain;
       top bench backpressure run; tile bench hold run.
   * - 14
     - A root array spanning 100 frames, followed by 800 single placements
       sorted by left edge, pins a cursor that can't pass it: frame 90
       steps over about 710 finished placements, 178 cycles against 64.
     - high
     - Up to 16 wide root arrays move into an active list so the cursor
       passes them (stripe rule 3); more flag SLOW and take the slow path.
     - Top bench corners run with the cursor case, bit-exact. The rate on
       that case is not measured by a bench run.
   * - 15
     - Port delays measured from the clock port assume outside clocks as
       late as our 4.2 ns tree; an SDC that assumes matched latency signs
       off a 3.0 ns tree, and pixels then miss hold against a driver
       clocked at 4.6 ns.
     - medium
     - Port budgets count from the mean clock arrival at the port
       registers, the integration notes give that arrival and its spread
       as the neighbours' latency, and port registers are held near the
       mean (minimum as well as maximum).
     - Sign-off clocks check (port registers near the mean) and the
       insertion-delay script after the clock tree. Open: the top is not
       routed, so neither has run (run r07).
   * - 16
     - ``clk_cfg`` arrives 150 ps after its ``clk_core`` edge; a status path
       that meets hold with zero slack at the fast corner then misses by
       100 ps, since the SDC creates both clocks exactly in phase.
     - medium
     - The integration notes bound the skew between the two clock ports
       (100 ps at every corner), and the constraints add it to setup and
       hold uncertainty between the clocks in both directions.
     - Sign-off timing in every mode at the fast corner. Open: the top is
       not routed (run r07).
   * - 17
     - ``rst_cfg_n`` falls during a write, just before a ``clk_cfg`` edge;
       the address and valid flops clear asynchronously at slightly
       different times and a synchronously reset crossing register can
       take a false command that the core then acts on.
     - medium
     - ``ras_regs`` and the ``clk_core`` registers that feed it are reset
       synchronously from their synchronizers, so nothing reaches a
       crossing register between clock edges.
     - Top bench reset_cfg run in mid-write; sign-off crossings check.
   * - 18
     - The plan's bar stacks both arms' SRAMs in the same rows, with the
       inner SRAMs back to back on the die's midline. Across that line only
       the 614 um between the SRAM columns is open to upright routes: 1,869
       nets must cross it where the router counts 1,236 tracks (run r07),
       and global routing ends with 41,000 to 48,000 tracks of overflow.
       Turning the SRAMs, a wider vertical bar or restacked pairs (run r08)
       did not reach zero, nor did a lower density.
     - high
     - The pairs stay unrotated, facing across their channels at the outer
       ends of the arms, but are staggered: the cell-library arm's inner
       SRAMs sit toward the ends of the bar behind 90 um channels, the
       buffer arm's toward the middle behind channels one SRAM and two halos
       wider. Every row of the bar but the two end rows then has one arm
       free of SRAMs. An alley of 50 um without cells between each SRAM
       column and the die edge joins an arm's channels and middle, the
       tiles' south pins keep within 100 um of the inner corner (clear of
       the SRAM column and alley below them), the top's Metal4 tracks take
       that layer's own pitch of 0.42 um, and every layer keeps a routing
       reserve of 20%.
     - Run r09: global routing without overflow and detailed routing of
       the top; the floorplan check on the placed top.

Release 1.1: the expander at full rate
--------------------------------------

The revised expander was reviewed twice in the same way: the plan of the
revision, with cases 19 to 23, and then the specification of the changed
expander alone, read by a reviewer who had no part in it, with cases 24 to
31. The figures come from the runs named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 19
     - A leaf test decoded from the child's records in the REF's cycle sits
       between the cache's tag compare and the push decision, on the
       walker's worst path (``level`` to ``top_y``, 43 levels in 1.0). A
       test made a cycle early misses a leaf that opens a body or follows a
       pop: a body of leaf, REF to the cell below, leaf costs 5 walker
       cycles for 2 rectangles.
     - high
     - A leaf table, learned at each leaf's first opening, is compared with
       all eight window records at once, so the walk selects one bit; the
       leaf's transform goes to an emit stage of its own. A leaf that opens
       a body or follows a pop is caught like any other.
     - Conforming run (86.11, run r11); the walker's worst path in the
       synthesis estimate, +0.016 ns against +0.077 ns on 1.0, within the
       estimate's spread on unchanged logic (runs/expander_rate.rst); random
       run with leaves first in a body and after pops.
   * - 20
     - Stripe 3 of the conforming case holds 7 stack groups, 2 window
       groups and 4 leaf groups, 13 in all, and up to 16 with array
       children; a cache with fewer ways breaks the rule or drops the fill.
       The coverage exclusion on the victim select rests on the old
       replacement.
     - high
     - 14 ways, the most whose top routes (16 overflowed, run r11); a group
       held by the window or a saved level is never the victim, and with
       every way held the fill is not kept (the window takes it from the
       read), which 16 held groups can reach. Leaves leave the cache to the
       leaf table. The old exclusion is removed; the new victim select has
       no unreachable branch that we know of.
     - Conforming run and probe (runs/expander_rate.rst); random run with an
       eight-level chain holding two groups a level. Open: no case reaches
       a fill with every way held (15 at most, runs/expander_tests.rst),
       and coverage can't run while the conforming run fails.
   * - 21
     - The tiles fix the die's width at 2,232 um, so the outline goal of
       5.1 mm2 leaves room for about 5,600 more top cells at 56%.
     - high
     - The locked goal is the outline at 56% for the size ceiling of 90,000
       top cells, 5.6 mm2. The floorplan check keeps 56% for the netlist
       built.
     - Sign-off's goals check and the floorplan check on run r11 (83,165
       cells, 2232.48 x 2445.66 um).
   * - 22
     - Two walkers writing one in-order FIFO: walker A holds a deep cell of
       frame f while B finishes; B's rectangles of frame f+1 either pass
       A's frame end or B idles.
     - high
     - Not applicable: no second walker was built. The walker, its 16-way
       cache and leaf table took 38,274 of that top's 86,947 cells, so a
       second one passes the size ceiling.
     - runs/expander_rate.rst (candidate 3).
   * - 23
     - Stripe 10's frame 17 expands 37 instances against a budget of 36; a
       class of 40 single root placements a frame reads 85.10 on 1.0, with
       2.6 group reads a rectangle in the root walk.
     - medium, rules kept
     - The stripe rules, the model and the case stay. The frame budgets and
       the FIFO's lead come from the model's counts
       (``tests/probe/frame_budget.py``); the root walk's reads are measured
       on the probe (5.74 a placement).
     - Conforming run: stripe 10 stays a listed miss at 86.11 with its
       cause (runs/expander_rate.rst).
   * - 24
     - With leaf bits held for the window, a learn that replaces entry k
       while a window record's bit still names k places the new leaf's
       rectangle for the old leaf's REF.
     - high
     - No bits are held: the eight comparisons are made every cycle against
       the table as it stands, and the rectangle is read by the REF's own
       CHILD, so a replaced leaf misses and is opened.
     - Random run: a stripe of 22 distinct leaves, more than the 12 entries,
       referenced in order and shuffled.
   * - 25
     - A single root placement retired from the leaf table has no placed
       box, which the cursor and rule 2 need.
     - high
     - Root placements never use the leaf table: the root walk reads their
       boxes and hands them to the walker, which opens them as in 1.0.
     - Random run: root single leaves and a root array of a leaf.
   * - 26
     - If the recent marks were never cleared, new fills would only replace
       each other once every way had been hit.
     - medium
     - The marks restart from the ways hit in a cycle whenever every way
       would be marked; the specification now says so.
     - Probe and conforming run (rates in runs/expander_rate.rst). No test
       counts misses against a replacement model.
   * - 27
     - A body that cycles through more leaves than the table holds gets no
       hits when entries are replaced in turn.
     - low, no change
     - Kept: the case and the probe hold at most 12 leaves a stripe, the
       table's size. A leaf that was replaced is learned again.
     - Random run (22 leaves) for the pixels; the rate with more than 12
       leaves is not measured.
   * - 28
     - The size section still derives ``W`` from a top of 66,423 cells;
       with 87,000 ``W = 16`` comes nearest to 130,000.
     - low
     - ``W`` stays 17, fixed for this release; the specification says so
       with the new counts.
     - Specification, Size and frame width.
   * - 29
     - A frame end that enters the emit pipeline behind its last rectangle
       but skips a stage would let that rectangle fall into the next frame.
     - high if missed
     - The frame end passes both stages in order, and each stage keeps the
       frame edges of its own entry.
     - Random run: frames closed by leaf rectangles under back-pressure; a
       planted fault that judges the second stage by the walker's edges
       fails every run (runs/expander_tests.rst).
   * - 30
     - A fill of the previous stripe's read landing after the cache is
       cleared would serve old records to the new walk.
     - medium if possible
     - The cache and leaf table are cleared when the expander takes the
       stripe, after the loader's check of the whole packet; every read of
       the previous walk returns three cycles after it is made, and the
       port only opens once the walk has ended.
     - Stripes run and the random run's relearning stripes (a leaf at one
       address followed by another cell there).
   * - 31
     - "A REF at level 7 or less" reads two ways against the DEPTH rule's
       count of levels.
     - low
     - The specification now names the instance whose body holds the REF
       (level 7 or less) and says that a REF in a level-8 instance flags
       ``DEPTH``, learned leaf or not.
     - Errors run: a learned leaf referenced inside a level-8 instance,
       single and with ARRAY set.

Release 1.2: the release 1.1 top closed
---------------------------------------

The plan for closing the release 1.1 top, its floorplan, clock and ECO
changes, was read the same way against the requirements and the release 1.1
run records, which gave cases 32 to 36.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 32
     - The expander, about three quarters of the top's cells, has no room
       beside its banks: an arm's flat SRAMs take 804 of its 971 um, the
       two bank pairs sit 600 um apart, and the walker landed 1,216 um from
       the banks on average (run r11).
     - high
     - Each arm's four SRAMs stand upright as one cluster of two facing
       pairs at the outer end; the bars are sized from the measured unit
       areas at 56% of the placeable area on a square die.
     - Candidates at global route against r11, distance to the banks,
       overflow and WNS (runs/r12_floorplan.rst); IR drop and DRC of the
       upright SRAMs' supply at sign-off.
   * - 33
     - Moving SRAMs can put them under the tiles' ``px_`` and ``tot_`` pins,
       close every upright route at some height of the bar, or narrow the
       passage through the end rows below 534 um.
     - high
     - The floorplan check holds the three rules for any arrangement.
     - Floorplan check on the placed top, and its planted faults
       ``sram_under_pins``, ``rows_blocked`` and ``narrow_passage``, each
       failing its rule (``make check-floorplan-fault``).
   * - 34
     - The starting utilization counted the edge alleys, where no cell can
       go, as free (r11: 58.4% of its placeable area), and fences sized
       by position packed the cache.
     - high
     - Utilization counts the placeable area only; the floorplan record
       carries it and the check recounts it from the layout. No fence is
       set but the read strips; the cache keeps its padding.
     - Floorplan check, and its planted fault ``alley_uncounted``, a
       blockage that the record counts as placeable.
   * - 35
     - Pulling the SRAM clocks into the 300 ps band of the tiles' mean
       loses read slack; the lead belongs to each SRAM's own read
       registers.
     - medium
     - The lead over each SRAM's read registers is bounded by read setup
       at slow and read hold at fast (-0.33 to +1.60 ns, Specification,
       SRAM clock lead); the other sinks keep the 300 ps band.
     - Insertion check on the flat top, with a planted SRAM clock delay
       that fails it; sign-off's setup and hold at the SRAM pins.
   * - 36
     - An electrical repair in the ECO can buffer the reset tree again and
       lose recovery slack (run r10), and a repair at the very end leaves
       its own nets unrouted.
     - medium
     - The ECO repairs only the nets that fail slew or capacitance on its
       own extraction, holds reset, clock and test-enable nets, routes and
       extracts again, and stops on negative recovery or removal slack.
     - Sign-off's electrical and slack checks on the release run;
       ``make eco-fault`` with a planted recovery miss and a planted slew
       limit, each stopping the stage.

Release 1.3: conforming stripes at full rate
--------------------------------------------

The plan for release 1.3 was read the same way against the release 1.2
run records, which gave cases 37 to 41. Once the chosen change was in the
specification, a reader who had not seen the design's development read the
requirements, the revised sections (Hierarchy expander, Transformer and
clipper, Throughput), the window accounting and the RTL change, ran the
top bench with an occupancy monitor of the FIFO and the queue, and gave
cases 42 to 47. That reading ran every bench run, 16 more random seeds and
its own stripes of up to 80 frames with 48 frame ends queued, and found no
pixel or flag error and no overflow.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 37
     - Culling outside elements alone can't bring stripe 10's frame 17
       within budget: 55 work cycles remain against 36 and a lead of at
       most 15, and frame 16 (200 walker cycles against 130) leaves the
       FIFO empty.
     - high
     - Late frames are budgeted as windows against the lead at their
       start; a queue of frame-relative entries after the clipper's clamp
       (64 in the release) gives the walker room to build that lead.
     - Window accounting (``runs/window_accounting.rst``): stripe 10's
       window 16 to 18 waited 89 cycles with 31 FIFO-full cycles in it,
       and reads 100 with a queue of 40 or more.
   * - 38
     - A registered visible range still costs the first element of each
       outside array a header cycle (8 arrays hold 16 of frame 17's 19
       outside elements).
     - medium
     - The budget charges one cycle for each such array. The cull was not
       built: it covers at most 2 of stripe 3's 51 waited cycles, and the
       queue covers the windows that it would help.
     - Window accounting: outside elements and those first of their
       array, per frame (frame 17: 19 and 9).
   * - 39
     - A search that assumes offsets rising with the index skips visible
       elements under six of the eight orientations (a half-turned 4 x 1
       array whose element 3 alone meets frame 1).
     - high
     - The visible range is defined on the composed orientation in the
       specification (index along x, direction, rows or columns taken);
       no search was built, and the walker's late cull stays exact.
     - Random case 1, stripes 3 to 5: arrays under all eight composed
       orientations cut by both frame edges, negative steps, nested and
       4,096-element arrays, invisible bad records; the random run passes.
       Planted faults ``cull_orientation``, ``cull_left_edge`` and
       ``cull_right_edge`` are each caught (``make bench-faults``).
   * - 40
     - Prefetch from the root cursor can't reach the deep cells whose
       first reads hold frame 16 back; a prefetched group is a fill, which
       the cache replaces first.
     - high
     - Waits are split by the level of the missing instance. A look-ahead
       of REFs in fills and in the walker's window was built as scratch
       trials; the best took stripe 3 from 91.30 to 94.79 and hung one
       probe batch, so none was kept. Stripe 3's waits are capacity misses
       of the 14 ways.
     - Open: the conforming run reads 91.30 (stripe 3, window at frame 8);
       window accounting and its trial table.
   * - 41
     - The outline bound read as relaxed from 5.6 to 5.8 mm2.
     - high (plan text)
     - The lock is 5.8 mm2. Release 1.2's outline (5.492 mm2) is kept
       while the netlist fills its placeable area within 3 points of 56%
       (57.7% for release 1.3).
     - Floorplan check's utilization and sign-off's outline goal on the
       release run.
   * - 42
     - The conforming run still fails at stripe 3 (91.30), and 23 of the
       probe's 600 stripes read below 100 (worst 76.55), against the
       Stripe rules' promise of full rate.
     - high
     - None in release 1.3; the miss stays in ``signoff/pending`` with
       its cause by window.
     - Open: the conforming run and the probe (window accounting).
   * - 43
     - The expander's FIFO counts in the lead, so cutting it to 8 entries
       cost lead: eight probe stripes read lower than with a FIFO of 16
       and the same queue, three of them below 100.
     - medium
     - None to the design: the FIFO of 8 kept the top under the cell
       ceiling before the queue was gated. The record now says that a FIFO
       of 8 and a queue of 48 equal a FIFO of 16 and a queue of 40.
     - Probe runs of both (window accounting).
   * - 44
     - The specification's lead bound of 55 entries is wrong: 60 entries
       stood between the walker and the broadcast in the workload,
       backpressure, conforming and corners runs.
     - medium
     - The specification counts every entry (60 with a queue of 48, 76
       with the release's 64: FIFO 8, clipper input 2, clamp 1, queue,
       broadcast stage 1) and says that the clamp drops empty results with
       the queue full.
     - The reader's occupancy monitor (a scratch bind, not kept).
   * - 45
     - The queue puts 1,632 ungated flops and about 5,000 multiplexer cells
       at the crossing, and the specification's size figures were
       release 1.1's.
     - medium
     - Each queue entry has its own clock gate, as the cache's ways do;
       the top synthesizes to 83,317 cells, and to 84,212 with the 64
       entries that followed a synthesis warning on the 48-entry read.
       The size section gives release 1.3's figures.
     - Synthesis cell count; the top's global route and sign-off on the
       release run.
   * - 46
     - The window record gave three figures for stripe 3's need (51, 44
       and 37) and called the net cell change of two changes a FIFO's
       cost.
     - low
     - The record states the cycles the clipper waited, the walker's
       excess once (37 over in frame 8) and the cells of each variant.
     - ``runs/window_accounting.rst``.
   * - 47
     - The visible-range text spoke of negative pitches, which the record
       format doesn't have, and the Stripe section took all rows of a
       visible array where orientations 1, 3, 5 and 7 take all columns.
     - low
     - The negative steps are given by orientation code, and the Stripe
       section refers to the visible range.
     - Random case 1's orientation stripes (row 39).

Release 1.4: starved-broadcast status as an ECO
-----------------------------------------------

The plan for the ECO was read against the clipper, status and register
RTL, the top's design list and the release 1.3 ECO stage, which gave cases
48 to 55. Once the rule was in the specification and the patch was
written, a reader who had not seen either read the revised sections
(Transformer and clipper, Registers, Throughput, Starved-broadcast status),
the interface's registers and the patch, ran a bench of the clipper with
the new counter against a model of its own for about 60,000 frames, and
ran the release 1.3 bench with a monitor on the patched RTL. That gave
cases 56 to 59; it found no count that differs from the rule in the RTL.
The ECO did not close, and release 1.4 was laid out anew from the patched
sources by release 1.3's flow with release 1.3's pins, which rows 51, 53
and 55 now follow. The counter's compare and subtract was then rebuilt
one carry chain deep for the same counts (a random run against the
reviewed module and the monitor runs match); that change was not reviewed
again by a fresh reader.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 48
     - Leaving held cycles out of a frame hides the walker's lost cycles in
       a frame bound by rectangles: R = 30, hold in cycles 5 to 24, 12
       empty cycles, boundary at 72; 72 - 20 = 52 is under the floor of
       60, so nothing is counted against 12 with ``pix_ready`` high.
     - high
     - Every cycle counts, against ``max(2 R_f, 2W + H_f)``, with ``H_f``
       the held cycles that stopped a read still due.
     - Monitor run chain_hold; planted fault hold_taken.
   * - 49
     - A stripe's first frame counted from its first entry's arrival
       charges back-to-back stripes at full rate (86 cycles for a stripe
       that waited on 12 queued entries of the one before).
     - high
     - The first frame starts at the later of the previous stripe's last
       boundary and the first cycle in which one of its entries stands in
       the broadcast stage; ``bc_last`` and the stage's valid are copied.
     - Monitor run b2b; planted fault first_frame.
   * - 50
     - Counting valid beats misses rectangles on the bottom edge: 24
       rectangles, 12 clipped at y = 128, give 36 valid beats and an
       excess of 12 at full rate.
     - high
     - ``R_f`` counts first beats (``bc_valid[0]`` with a positive sign).
     - Monitor run bottom; planted fault valid_beats.
   * - 51
     - A clock gate on a tree leaf puts 32 counter flops 0.35 to 0.8 ns
       from the tiles' mean, outside the insertion check's balance.
     - high
     - Plain enabled registers as STRIPES and FRAMES, clocked from the
       top's tree like every other flop, since release 1.4 is laid out
       anew by release 1.3's flow.
     - Flat insertion check and sign-off's hold on release 1.4's layout
       (run r14).
   * - 52
     - ERROR[4] breaks the exact flag checks of the throttled, random and
       errors runs, and a bit set in real time would flag frames that end
       in time.
     - high
     - ERROR[4] is set on the edge on which LATE counts a frame; the
       patched bench compares ERROR[3:0] with the model and bit 4 with
       whether LATE rose since its last clear.
     - Patched sign-off bench; planted faults flag_early and clear_wins.
   * - 53
     - An ``except`` entry for added clock sinks matches nothing and fails
       the frozen check.
     - low
     - Release 1.4 is laid out anew, so its frozen table keeps ports,
       pins, pin order and outline and lists nothing under ``except``.
     - Sign-off's frozen check on release 1.4 (run r14).
   * - 54
     - The stripe-3 check sits in the conforming run, which fails on its
       rate, so a wrong count there changes no verdict.
     - low
     - The whole conforming case also runs in the monitor run, where
       every stripe must match the monitor and stripe 3 must read nonzero.
     - Monitor run conforming.
   * - 55
     - A new clk_cfg flop (bit 4 of the clear mask) can land on a
       clk_core chain.
     - low
     - Release 1.3's stitching puts every flop on a chain of its own
       clock, the new ones too.
     - The floorplan check's chains and the scan shift on release 1.4's
       layout (run r14).
   * - 56
     - A full-rate frame bound by rectangles is charged one or two cycles
       when ``px_hold`` rises with two or three reads of a drain left:
       R = 18 and a hold in cycle b+35 give T = 37 against 36. The gather
       raises the hold only at a pair release, 0, 28 or 33 reads before a
       drain's end in every top run, so the case can't occur today.
     - low
     - The specification states the assumption, and an assertion in the
       clipper fails a hold that rises with one to four reads left.
     - Every bench and monitor run (assertion).
   * - 57
     - The text counted holds "while reads of the previous frame's drain
       are still due"; in cycles b+1 and b+2 that drain has not started,
       and a hold there delays nothing. The RTL counts the drain that the
       boundary ended.
     - low
     - The specification names the drain counted in each cycle.
     - Reader's model against the RTL (60,000 frames).
   * - 58
     - "After the previous stripe's last boundary" leaves out the boundary
       cycle, which the RTL counts as a possible start.
     - low
     - "From the previous stripe's last boundary cycle on".
     - Monitor run b2b.
   * - 59
     - An empty first frame whose entry stands in the stage at the last
       boundary takes exactly ``2W + H_f``, not less than ``2W``.
     - low
     - The edge case says "at most ``2W + H_f``".
     - Monitor run b2b.
