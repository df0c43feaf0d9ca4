Teruel-RAS specification
========================

Teruel-RAS turns a hierarchical layout, streamed in as 64-bit records, into
5-bit gray pixels for the beam driver of one e-beam data chip. The top level
(``teruel_ras``) stores the layout in a cell library, expands the hierarchy
one frame at a time, clips every placed rectangle to the frame and broadcasts
its four corners. Four copies of one rasterizer tile (``ras_tile``), each
owning an 8-row band of the frame, accumulate the corners and integrate them
into coverage. The center network joins the bands and streams the frame out.

The design is built in IHP SG13G2. ``clk_core`` runs at 155 MHz (6.45 ns) at
the slow corner (1.08 V, 125 C) and ``clk_cfg`` at half that rate.

Units and geometry
------------------

All coordinates are in quarter pixels (qp). Pixel column ``c`` covers
``[4c, 4c+4)`` in x and pixel row ``r`` covers ``[4r, 4r+4)`` in y.

- A stripe is ``F`` frames side by side (1 to 4095). Frame ``f`` covers
  ``[4Wf, 4W(f+1))`` in x and ``[0, 128)`` in y, so a frame is ``W`` columns
  by 32 rows of pixels.
- ``W`` is the parameter ``FRAME_COLS`` of ``ras_pkg``. It is 17, set from
  the first synthesis (see Size and frame width below).
- Tile ``k`` owns pixel rows ``8k`` to ``8k+7``.

Coverage of a pixel is the area of the layout inside it, in qp squares, so it
runs from 0 to 16. Overlapping shapes add. The sum is kept modulo 256 and
then clamped to 16, so 15 fully overlapping shapes read 16 and 16 of them
read 0. The reference model does the same.

Corner method
~~~~~~~~~~~~~

A rectangle ``[x0, x1) x [y0, y1)`` is the signed sum of four quadrants with
their corners at ``(x0, y0, +1)``, ``(x1, y0, -1)``, ``(x0, y1, -1)`` and
``(x1, y1, +1)``. A corner at ``(X, Y)`` with ``X = 4p + fx`` and
``Y = 4q + fy`` deposits these deltas, times its sign:

======================  ===========================
pixel (column, row)     weight
======================  ===========================
``(p, q)``              ``(4 - fx) * (4 - fy)``
``(p + 1, q)``          ``fx * (4 - fy)``
``(p, q + 1)``          ``(4 - fx) * fy``
``(p + 1, q + 1)``      ``fx * fy``
======================  ===========================

A deposit outside the frame (column ``W`` or row 32) is dropped. The
coverage of pixel ``(c, r)`` is then the two-dimensional prefix sum of the
deltas over columns ``0..c`` and rows ``0..r``, modulo 256. Each frame is
rasterized on its own: rectangles are clipped to the frame first, so nothing
carries from one frame to the next.

Record format
-------------

The layout stream carries 64-bit records. Bits 63:62 give the type.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - fields
   * - ``00``
     - HEADER
     - ``[61:52]`` LENGTH, the number of body records that follow (0 to 1023);
       ``[35:27]`` X0, ``[26:18]`` Y0, ``[17:9]`` X1, ``[8:0]`` Y1, the cell's
       bounding box in its own coordinates, unsigned
   * - ``01``
     - RECT
     - ``[35:27]`` X0, ``[26:18]`` Y0, ``[17:9]`` X1, ``[8:0]`` Y1 in the
       cell's coordinates, unsigned; empty unless X0 < X1 and Y0 < Y1
   * - ``10``
     - REF
     - ``[61:59]`` ORIENT, ``[58:49]`` CHILD (library address of the child's
       HEADER), ``[48:25]`` DX and ``[24:1]`` DY (signed, 24 bits),
       ``[0]`` ARRAY (the next record is an ARRAY record)
   * - ``11``
     - ARRAY
     - ``[61:50]`` COLS minus 1, ``[49:38]`` ROWS minus 1, ``[37:22]`` PITCH_X,
       ``[21:6]`` PITCH_Y (unsigned, 16 bits)

Unused bits are written as 0 and ignored.

A cell is a HEADER followed by LENGTH body records (RECT, REF and ARRAY). A
REF with ARRAY set places a COLS x ROWS array of the child (up to 4096 x
4096); element ``(i, j)`` has the offset ``(DX + i * PITCH_X, DY + j *
PITCH_Y)``. An ARRAY record counts in LENGTH.

Orientation and placement
~~~~~~~~~~~~~~~~~~~~~~~~~

ORIENT is ``{m, r[1:0]}``. A point of the child is first mirrored in the x
axis if ``m`` is set (``y -> -y``), then turned ``r`` quarter turns
counterclockwise (one turn maps ``(x, y)`` to ``(-y, x)``), then moved by the
offset. The eight codes give the eight Manhattan orientations.

Transforms compose down the hierarchy: a placement at level ``n`` inside a
cell placed by ``(O, D)`` maps to ``(O * o, R_O(d) + D)``. A rectangle maps to
the bounding box of its mapped corners, which is exact for Manhattan
transforms. Placed coordinates are computed modulo 2^24 and read as signed
24-bit numbers, in the hardware and in the model, each mapped corner on its
own. A stripe whose placed coordinates leave the signed 24-bit range is
malformed, because the expander steps array columns without wrapping.

Stripe
~~~~~~

A stripe arrives as one AXI4-Stream packet: record ``i`` of the packet is
written to library address ``i``, and ``layout_tlast`` marks the last. The
last HEADER of the packet is the root cell, whose coordinates are the
stripe's (x from the stripe's left edge, y from the top of row 0). The root's
body holds REF and ARRAY records only. The frame count ``F`` comes from the
``STRIPE`` register, copied by the core when the first record of the stripe
is accepted.

Levels are counted from the root's placements, which are level 1. A REF met
inside a level-8 instance would make level 9: it is skipped and ``DEPTH`` is
flagged.

The following make a stripe malformed. The stripe is dropped (no frame is
rasterized) and ``FORMAT`` is flagged: ``F = 0``, no HEADER in the packet, a
root LENGTH that runs past the packet's end. A packet of more than 1,024
records is dropped and flags ``OVERFLOW``; its remaining records are taken
from the stream and discarded until ``layout_tlast``. An overflowing packet
flags ``OVERFLOW`` alone. Inside a stripe that is
otherwise well formed, a RECT or HEADER in the root's body, an ARRAY record
that doesn't follow a REF with ARRAY set, and a REF whose CHILD is not a
HEADER are skipped and flag ``FORMAT``.

A HEADER inside any body is skipped and flags ``FORMAT`` too, and so is a REF
with ARRAY set whose next record is not an ARRAY record inside the body. A
REF at level 9 flags ``DEPTH`` whatever its CHILD holds.

These flags are raised when a frame's walk meets the record. The walk visits
every root placement and every array element whose placed box meets the
frame in x (all rows or all columns of such an array, as the Hierarchy
expander section defines its visible range), and every single REF inside a visited
cell. A record that only invisible instances hold raises nothing. The root's
own records are checked when the stripe starts, whatever the frames reach.

A cell's bounding box must hold all of its rectangles and the placed boxes of
its children. This is not checked: a stripe with a wrong box is malformed,
and the pixels of its frames are undefined. The root's own box is not used.
A CHILD or a body that points past the packet reads whatever the library
still holds, so such a stripe is malformed too.

Stripe rules
~~~~~~~~~~~~

The expander walks the hierarchy once a frame, so its work must follow what
the frame can reach. A stripe that breaks one of these rules is still
rasterized exactly, at a lower rate, and sets ``SLOW``. A stripe that keeps
them is rasterized at full rate (see Throughput) when each frame's walk fits
in the frame's ``max(2 R_f, 2W)`` cycles, give or take the lead carried in
from the frames before. The walk selects root placements and array elements
by x alone and meets every record of each body that it opens, also where
the rectangles lie above or below the frame or are empty, at about a cycle
each, and it waits for groups that miss in the record cache. A conforming
stripe whose frames' walks meet more records than their cycles, or more
groups than the cache keeps, therefore runs below full rate, and ``SLOW``
stays clear. The worst such stripe measured reads 21.69: a stripe of depth 3
whose frame 9 walk meets 1,632 records, in 860 walker cycles against 164
(run record of the shallow case).

1. Every HEADER of the packet other than the root's has a bounding box no
   wider and no taller than ``4W`` qp, so a placed instance spans at most two
   frames.
2. The root's placements are in order of the left edge of their placed
   bounding box (non-decreasing). The box of an array placement is the union
   of its elements.
3. At the right edge of every frame ``f`` from 0 to ``F-1``, at most 16 root
   arrays start before the edge and end after it (``left < 4W(f+1) <
   right``).

The model computes ``SLOW`` from these three rules alone. With them, the
expander keeps a cursor into the root that only moves forward, stops each
frame's walk at the first placement that starts beyond the frame, and keeps
up to 16 wide arrays in an active list so that the cursor can pass them. The
visible columns of an array are stepped from the previous frame's, and never
found by visiting elements that have left the frame.

Units and pipeline
------------------

All units run on ``clk_core`` except ``ras_regs``, which runs on ``clk_cfg``.
Every SRAM read goes from ``A_DOUT`` straight into a register beside the
macro, because the macro's clock-to-output (5.15 to 5.4 ns at the slow corner)
leaves under 0.6 ns of the period.

Layout input (``ras_layout_in``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A two-entry skid buffer takes the stream. The decoder writes one record a
cycle into the cell library, tracks the last HEADER, checks the packet's
length, and hands the stripe to the expander after ``layout_tlast``.
``layout_tready`` is high only when the core is out of reset, ``mbist_en`` is
low, ``CTRL.ENABLE`` is set and the expander is not walking a stripe. The
next stripe can load while the tiles and output buffers still hold frames of
the last.

Cell library (``ras_cell_lib``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four ``ras_sram_256x64`` banks hold 1,024 records. Record ``i`` lies in bank
``i mod 4`` at address ``i div 4``, so the four records of an aligned group
are read in one access. A read takes two cycles: address register, then the
data register beside the macro. The loader and the expander never access the
library in the same cycle, because ``layout_tready`` is low during a walk.

Hierarchy expander (``ras_expander``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each frame the expander visits every root placement whose placed box
meets the frame in x, expands it down to level 8, and writes each placed
rectangle into an 8-entry FIFO toward the clipper, at most one a cycle. It
ends each frame with a frame-end entry, which carries a last-frame bit on the
stripe's last frame.

- An instance stack of 8 levels is kept in flops: record pointer, end of
  body, composed orientation and offset, and the array indices of each level.
- Library reads are prefetched a group of four records ahead of the walk.
- Root cursor and active list as stated in Stripe rules. A root placement
  that starts at or beyond the frame's right edge ends the walk (unless rule
  2 is broken, when the walk runs to the end of the root).
- Array elements whose box lies outside the frame in x are not expanded,
  and a placed rectangle that lies wholly outside the frame is not written
  to the FIFO. Which elements those are follows from the composed
  orientation ``O`` of the instance that holds the ARRAY record (below).

- The order of rectangles within a frame is free. Coverage doesn't depend on
  it, and neither does ``R_f``, the number of rectangles broadcast for frame
  ``f``.

The visible range of an array is the set of its elements whose placed box
meets the frame in x. Under ``O`` with an even quarter-turn count (codes
0, 2, 4 and 6) the column index moves the elements in x, by ``+pitch_x``
a column under codes 0 and 4 and by ``-pitch_x`` under codes 2 and 6;
under codes 1, 3, 5 and 7 the row index does, by ``-pitch_y`` a row under
codes 1 and 7 and by ``+pitch_y`` under codes 3 and 5. The other index
doesn't move the elements in x, so every element of a visible column
(codes 0, 2, 4, 6) or row (codes 1, 3, 5, 7) is visible and the walk takes
all of them. The pitches are unsigned, so the step is negative under
codes 1, 2, 6 and 7: there the elements move left as the index rises,
and the lowest visible index is the one at the frame's right edge. An
element outside the range raises no flag, whatever its cell holds.

The walker opens an array's elements in index order and tests each
element's box in the cycle after its HEADER. An element found outside the
frame is closed, and what it raised in that cycle is taken back; an
element of one record has placed its rectangle by then, which the clipper
drops. Each element that the walker opens outside the range therefore
costs a HEADER cycle.

The walker handles one record a cycle. It reads library groups through a
record cache and places single-rectangle leaves from a leaf table:

- Record cache: 14 fully associative ways of one group (four records)
  each, cleared at stripe start. The walker's window holds two groups, and
  each of the seven saved stack levels with work left holds the group it
  resumes in and, for an array, the group of the array's child, so up to 16
  groups can be held, two more than the ways. A held group is never
  replaced. A fill takes the
  lowest empty way, else the lowest way that is neither held nor recently
  hit, else the lowest way that is not held. When every way is held the
  fill is not kept, and only the window that asked for the group takes it
  from the read. A way is marked recently hit when a lookup of the window
  hits it; when that would mark every way, the marks restart from the ways
  hit in that cycle. Fills are not marked, so that a walk over more groups
  than the cache holds keeps some of them instead of none. Each way's
  storage is written through its own clock gate.
- Leaf table: 12 entries, cleared at stripe start. A cell whose HEADER has
  LENGTH 1 and whose one body record is a RECT is learned, with that RECT,
  in the HEADER cycle of its first opening in the stripe. Entries are
  replaced in turn, and a leaf already held is not learned again; a leaf
  that was replaced is learned again at its next opening. A REF with ARRAY
  clear in the body of an instance of level 7 or less (so that the leaf
  would be of level 8 or less), whose CHILD is a learned leaf, is retired
  in its own cycle: the leaf's rectangle is placed under the REF's composed
  placement and nothing is pushed. A REF in the body of a level-8 instance
  is skipped and flags ``DEPTH`` as before, learned leaf or not. A leaf's
  first opening and every REF with ARRAY set still open the cell and cost
  a HEADER cycle, and the root's own placements, which the root walk hands
  to the walker, are opened as in release 1.0. Whether the RECT is empty is judged on the record, so an
  empty leaf places nothing.
- Emit: a rectangle's corners and placement are registered first, from the
  body or from the leaf table, and placed in the cycle after. Each stage
  keeps the frame edges of its own entry, and the FIFO credit counts both.

The walker's cycles in a frame are about one for each record of a visited
body (REF, ARRAY, RECT, with or without a rectangle in the frame), one for
each HEADER opened, and the waits for groups that miss in the cache. A
frame bound by rectangles needs them within ``2 R_f``, give or take the lead
carried in from the frames before. Up to 76 entries can stand between the
walker and the broadcast: 8 in the expander's FIFO, 2 in the clipper's
input buffer, 1 in its clamp, 64 in its queue and 1 in its broadcast
stage. The Stripe rules say which conforming stripes this keeps below full
rate.

Transformer and clipper (``ras_clipper``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clipper takes one FIFO entry a cycle. It makes each rectangle
frame-relative, clips it to ``[0, 4W) x [0, 128)``, drops empty results, and
writes the rest with the frame ends into a queue of 64 entries. An entry
is 34 bits: end, last and four 8-bit frame-relative coordinates, and each
entry is clocked only when it is written. The clamp drops an empty result
whether or not the queue has room, and takes the next FIFO entry whenever
the queue has room, so the walker can run ahead of the broadcast whatever
frames the queued entries belong to. From the queue the clipper
broadcasts the four signed corners to all tiles, two a cycle, in the order
``(x0, y0, +), (x1, y0, -)`` then ``(x0, y1, -), (x1, y1, +)``. A corner on
the right or bottom frame edge deposits nothing and is sent with its valid
bit low. A frame bound by rectangles therefore takes exactly ``2 R_f``
cycles at the clipper.

A frame end is sent as ``bc_boundary``, either alone or in the second beat
of the frame's last rectangle; corners in that beat belong to the ending
frame. The clipper holds a boundary back until the tiles have completed
``2W`` read cycles of the previous frame's drain (cycles in which their
registered hold was low), because the boundary swaps the tiles' banks and
the bank that is still draining would otherwise take the next frame's
deposits. Every frame thus takes at least ``2W`` cycles.

Tile (``ras_tile``)
~~~~~~~~~~~~~~~~~~~

The tile's pipeline, counted from the edge ``E0`` at which the top's
broadcast register changes:

=========  =============================================================
edge       action
=========  =============================================================
``E0+1``   input register takes ``bc_``
``E0+2``   decode registers: pixel column and row, the four weights and
           the sign of each corner, replicated so that no decode register
           drives more than one column group of 8 columns
``E0+3``   each pixel of the filling bank takes ``delta + weight A +
           weight B`` modulo 256, and the column totals take the same
           weights; if the beat carries ``bc_boundary``, the banks swap
           after this edge
=========  =============================================================

Let ``Eb`` be the ``E0+3`` edge of a boundary beat.

- Band: two banks of ``8 x W`` 8-bit deltas in flops. A corner on row
  ``8k-1`` also reaches the tile's row 0. Each bank's rows are clocked
  through their own ``ras_clock_gate``, enabled while the row takes a
  deposit or its bank drains.
- Column totals: one 8-bit total a column, the sum of the tile's deltas in
  that column. They are final at ``Eb`` and drive ``tot_data`` directly from
  their register. At ``Eb+1`` they load the weights deposited at that edge,
  or zero in a column that gets none, whether or not a deposit arrives.
- Carry: the top captures ``tot_data`` at ``Eb+1`` and its prefix at
  ``Eb+2``; the tile's carry-in register takes ``cin_data`` at ``Eb+3``, and
  the carry is applied at ``Eb+4``. That is the four-cycle bound, from the
  column-total register to the carry applied.
- Drain: from ``Eb+1`` the drained bank is read one column every two
  cycles, and each column read is cleared. A read happens only in a cycle
  whose registered ``px_hold`` is low, so the bank is free ``2W`` unheld
  cycles after ``Eb``. Downstream of the read, the carry-in is added, then
  the prefix within the column, then the running sum along each row, then
  the clamp to 16. The column leaves as two beats of four pixels (rows 0 to
  3, then 4 to 7). Columns already read finish with their own carry while a
  hold stops the reads; their beats go to the top's skid buffer.

Center network (``ras_carry``, ``ras_gather``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ras_carry`` has one input register per tile, each placed facing its tile,
and a prefix register in the center square. Tile 0's carry-in is zero, tile
1's is tile 0's totals, tile 2's the sum of tiles 0 and 1, tile 3's the sum
of tiles 0 to 2, column by column, modulo 256.

``ras_gather`` registers the four tiles' beats, joins them into one 80-bit
beat and writes it into the filling pair of output buffers, one beat an
address. Buffers 0 and 1 form pair 0 and buffers 2 and 3 pair 1; the even
buffer holds bits 63:0 and the odd one bits 79:64. A pair holds four frames
(``8W`` beats, 256 at ``W = 32``). It is released after its fourth frame or
after the stripe's last frame, whichever comes first, keeps its beat count,
and streams out through a two-cycle read and a skid register while the other
pair fills. Pair swaps cost no cycle. When the filling pair is full and the
other has not drained, the gather raises ``px_hold`` from a register; its
input skid buffer holds the beats still in flight.

Registers (``ras_regs``)
~~~~~~~~~~~~~~~~~~~~~~~~

An AXI4-Lite slave on ``clk_cfg``. ``clk_cfg`` is ``clk_core`` divided by
two outside, with its rising edges on every other rising edge of
``clk_core``, so values cross between them as timed synchronous paths.

- Configuration (``CTRL``, ``STRIPE``) is held in ``clk_cfg``. The core copies
  ``STRIPE`` when a stripe starts and samples ``CTRL.ENABLE`` only between
  stripes.
- A command (clearing error flags) is a toggle in ``clk_cfg`` that the core
  turns into one pulse, so it acts exactly once.
- Every event that software reads is a sticky flag or a counter in
  ``clk_core``, because a one-cycle ``clk_core`` pulse falls between
  ``clk_cfg`` edges on every other cycle. A flag set and cleared in the same
  cycle stays set.
- The register map and the response rules are in the interface
  specification.

Memory BIST (``ras_mbist``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A March C- controller drives all eight macros in parallel through their
``A_BIST_*`` ports on ``clk_core``: write 0s up; read 0s and write 1s up; read
1s and write 0s up; read 0s and write 1s down; read 1s and write 0s down; read
0s. Data words are all zeros or all ones.

- ``mbist_en`` passes a two-flop synchronizer and may change only while
  ``rst_core_n`` is low. ``A_BIST_EN`` comes from a ``ras_mbist`` flop.
- Every ``A_MEN`` and ``A_BIST_MEN`` is 0 in the cycle before and the cycle
  after ``A_BIST_EN`` changes, and the March starts two cycles after
  ``A_BIST_EN`` settles. An assertion in ``ras_sram_256x64`` checks this.
- ``mbist_done`` rises when the March ends, and ``mbist_fail`` with it if any
  read differed from the expected word. ``CTRL.BIST_INVERT`` inverts the
  expected words, so the fail path can be seen to work on good memories.
- In BIST the functional ports accept nothing. BIST is left through a core
  reset, after which the library and output buffers hold nothing valid.

Throughput
----------

One rectangle per two cycles, and one ``W x 32`` frame per ``2W`` cycles
(64 at ``W = 32``), whichever is slower: frame ``f`` takes
``max(2 R_f, 2W)`` cycles. This needs the drain to read from the first cycle
after the boundary, the carry latency to be hidden downstream of the read,
pair swaps to cost no cycle and the expander to keep the clipper's queue
ahead.

The workload run of the top testbench prints ``FIGURE rate_pct P``, measured
at the pixel port with ``pix_ready`` held at 1 and the library loaded. A pair
is released when its last frame is written, so the first beats of two
frames ``a < b`` that each open a pair lie apart by the time taken to
rasterize frames ``a+4`` to ``b+3``:

``P = 100 * sum(max(2 R_f, 2W) for f in a+4 .. b+3) / (s_b - s_a)``

where ``s_f`` is the cycle of frame ``f``'s first beat, ``a`` is the frame
that opens the second pair, ``b`` the last frame that opens a pair, and
``R_f`` comes with the expected pixels from the reference model. The goal is
``P >= 100``, so frames follow each other with no bubble.

Clocks, resets and modes
------------------------

========  =========  =========================================================
clock     period     source
========  =========  =========================================================
clk_core  6.45 ns    its port; one tree to the tiles, the top's flops and
                     the eight macros
clk_cfg   12.9 ns    its port; ``clk_core`` divided by two outside, rising
                     edges on every other ``clk_core`` rising edge
========  =========  =========================================================

- ``clk_core`` insertion delay is at most 4.6 ns at every flop and macro at
  the slow corner: the top's tree to the tile pins 2.2 ns at most, the tile's
  own tree 2.0 ns at most, and the top's own flops within 300 ps of the
  tiles' flops. Each SRAM's clock pins are judged against its own read
  registers instead, within the lead derived below. ``clk_cfg`` is
  balanced to ``clk_core``'s mean arrival within 300 ps.
- The two clock ports must arrive in phase within the skew stated in the
  integration notes; that skew is added to the uncertainty of paths between
  the clocks in both directions.

Resets are asserted asynchronously and low. Each passes a ``ras_reset_sync``
in its own domain, which ``test_mode`` bypasses. Each tile synchronizes
``rst_core_n`` again in its own two-stage chain, so all tiles leave reset on
the same cycle. Each domain sees the other's reset through a two-flop
synchronizer.

``rst_core_n`` alone:
  Every ``clk_core`` flop clears, tiles included, so both banks hold zeros.
  The library and output buffers hold nothing valid. ``layout_tready`` and
  ``pix_valid`` are low. Sticky flags and counters clear. There are two
  exceptions. The ``mbist_en`` synchronizer is not reset: it keeps the mode
  through the core reset that starts or ends BIST, so the functional ports
  never open for a few cycles in BIST. The SRAMs' read-data registers are
  not reset either, since nothing reads them before a read is issued. ``ras_regs`` keeps
  its configuration, and answers an access to a core register with SLVERR,
  with no effect, until the core is out of reset.

``rst_cfg_n`` alone:
  ``ras_regs`` returns to its reset values (``CTRL`` and ``STRIPE`` zero) and
  its AXI4-Lite outputs are idle: no ready and no valid. The core ignores
  commands while it sees ``clk_cfg`` in reset. A stripe in progress runs to
  its end with the parameters it copied; the next one waits for
  ``CTRL.ENABLE``. CORE_RESET then reads 1, and core registers answer
  SLVERR, until the configuration side has seen the core again. That takes
  two ``clk_cfg`` cycles after ``ras_regs`` leaves reset, so a read of a
  core register taken at the fourth ``clk_cfg`` edge after ``rst_cfg_n``
  rises, the first edge that can take an access, is answered SLVERR. A write
  taken there acts and is answered OKAY.

``ras_regs`` is reset synchronously from its own synchronizer, as are the
``clk_core`` registers that feed ``ras_regs``, so no asynchronous change
reaches a register that the other clock samples.

========  ======================  =========  ========================
mode      test_mode / scan_en     mbist_en   clocks
========  ======================  =========  ========================
func      0 / 0                   0          both at their periods
shift     1 / free                0          both at 40 ns (25 MHz)
mbist     0 / 0                   1          both at their periods
========  ======================  =========  ========================

The tile has ``func`` and ``shift`` only.

SRAM clock lead
~~~~~~~~~~~~~~~

The macro's clock-to-output takes most of the cycle, so each SRAM may be
clocked ahead of its read registers (the ``rdata`` flops beside it, which
take ``A_DOUT`` with no logic between). The lead ``L`` is the register's
clock arrival less the SRAM pin's. Read setup at the slow corner sets its
least value and read hold at the fast corner its greatest:

``L >= d_cq + d_wire + t_setup + u_setup - T``

``L <= d_cq,min - t_hold - u_hold``

The slow delays carry the late derate of 1.05 and the fast ones the early
derate of 0.95. The figures come from the Liberty files of
``RM_IHPSG13_1P_256x64_c2_bm_bist`` and of the read register's cell,
``sg13g2_sdfrbpq_1``:

=============  ======================================================  =======
figure         source                                                  ns
=============  ======================================================  =======
``d_cq``       ``A_CLK`` to ``A_DOUT``, slow, rising, at 0.107 ns of   5.533
               clock slew and 0.034 pF, times 1.05
``d_wire``     ``A_DOUT`` to ``D`` inside the 20 um read strip,        0.011
               times 1.05
``t_setup``    ``D`` setup, slow, ``D`` slew up to 0.1 ns              0.37
``u_setup``    setup uncertainty                                       0.20
``T``          ``clk_core`` period                                     6.45
``d_cq,min``   ``A_CLK`` to ``A_DOUT``, fast, falling, least entry,    1.757
               times 0.95
``t_hold``     ``D`` hold, fast, ``D`` slew 0.019 ns, any clock slew   0.096
``u_hold``     hold uncertainty                                        0.05
=============  ======================================================  =======

This gives ``-0.336 <= L <= 1.611`` ns, and the band is set just inside it,
at -0.33 to +1.60 ns: an SRAM may lag its read registers by up to 0.33 ns
or lead them by up to 1.60 ns. The insertion check measures at the slow
corner. For the least lead it takes each register's early arrival against
the SRAM pin's late one, with no credit for the common part of the tree
(0.06 ns on the worst read path of run r11). For the greatest it takes the
registers' late arrival against the pin's early one. Every clock buffer is
quicker at the fast corner, so a lead there is smaller than the one
measured at slow, and the hold bound holds at fast too.

The flops that drive the SRAM inputs see the same lead as setup lost and
hold gained. The inputs ask for up to 0.64 ns of hold at the fast corner,
so there a lead only helps, and no upper bound follows from it. These
paths carry logic and the hold repair's delay cells, so they are judged by
their own setup and hold slack at the SRAM pins rather than by a band. The
insertion check lists the lead over their mean arrival for the record.

Scan
~~~~

Flops are swapped for ``sg13g2_sdfrbpq_1`` after the floorplan and stitched
by location after global placement: 8 chains in each tile and 8 in the top's
own logic, 40 in all at the top ports. ``clk_core`` and ``clk_cfg`` flops lie
on separate chains, and no chain ends on a synchronizer's first stage.
``scan_en`` reaches the flops through a buffer tree. Clock gates are
``sg13g2_slgcp_1``, with ``scan_en`` on their test enable. The scan ports
stand in the RTL of both levels with their outputs tied low until stitching.

Size and frame width
--------------------

The plan's estimates are 25,000 cells a tile and 30,000 in the top's own
logic, about 130,000 in all as placed. ``W`` may lie between 16 and 36. We
set it from the synthesized counts (slow corner, registers kept, ``ras_tile``
a black box at the top) to bring four tiles plus the top nearest 130,000
cells while the outline stays within 7 mm2.

====  ===========  ==========  ===========
W     tile cells   top cells   four tiles
                               plus top
====  ===========  ==========  ===========
16    15,318       66,651      127,923
17    16,238       66,423      131,375
18    17,098       66,787      135,179
====  ===========  ==========  ===========

``W = 17`` comes nearest (1,375 over, against 2,077 under at 16), so
``FRAME_COLS`` is 17. The first synthesis at the plan's ``W = 32`` gave
27,632 cells a tile and 75,176 in the top, 185,704 in all (run records,
first synthesis). The expander holds about 50,000 of the top's cells against the plan's
30,000 for all of the top, which is why ``W`` lies at the low end of its
range. ``W`` at or below 32 keeps one beat an address in the output buffers,
so four frames (``8W`` beats) fit a pair of 256 addresses.

Release 1.1 keeps ``W = 17``. Its expander synthesizes the top to 83,165
cells (run r11), so four tiles and the top come to 147,925, above the
130,000 that the rule aims at; with the new top ``W = 16`` would come
nearest. Release 1.3's top synthesizes to 84,212 cells, 148,972 with the
four tiles. ``W`` stays at 17 because the frame width is fixed for this
release, and the top's outline is set for the netlist actually built
(within the size ceiling of 90,000 top cells).

Floorplan
---------

The die is near-square. The tile's own frame is the north-west tile, with
its inner edges east and south, and the top places it ``R0`` in the
north-west, ``MY`` in the north-east, ``MX`` in the south-west and ``R180``
in the south-east. Top logic and the eight SRAMs fill the central cross.

- Horizontal bar: the west arm holds the four cell-library banks and the
  east arm the four output buffers. Each unit's four SRAMs stand upright,
  turned 90 degrees, side by side at the outer end of its arm as one
  cluster of two facing pairs, with the pins of a pair toward a shared
  channel of at least 90 um. The expander's walker, record cache and root
  walk sit around the bank cluster, and the gather's output stage around
  the buffer cluster. Every SRAM arrangement keeps three rules: no SRAM or
  halo under a tile's pin span, every height of the bar but its two end
  rows open to upright routes in an arm or the centre, and a passage
  through the end rows at least 534 um wide. The layout stream and
  AXI4-Lite enter on the west edge beside the bank cluster, the pixel
  stream leaves on the east edge beside the buffer cluster.
- Vertical bar: at least 300 um wide, and as wide as a square die asks,
  holding the broadcast and carry pipeline toward the tiles and the test
  logic. Each tile's carry input register sits in the top area facing that
  tile's pins.
- Center square: clipper, the prefix adders and register of ``ras_carry``,
  and the gather's input stage.
- The starting utilization of 56% counts the placeable area only: the core
  less the tiles, the SRAMs, their halos and any placement blockage.
- Clock, reset, ``test_mode``, ``scan_en`` and the scan inputs enter at the
  north end of the vertical bar. Each tile's scan outputs leave at the die
  edge nearest to it, ``scan_out[0]`` to ``[15]`` of tiles 0 and 1 at the
  north end and ``scan_out[16]`` to ``[31]`` of tiles 2 and 3 at the south
  end; the top's own chains and the BIST pins leave at the south end.
- Halos of 10 um around every SRAM and every tile. No plain channel between
  tiles is wider than 30 um.
- Each tile has its ``cin_`` pins on its inner edge toward the vertical bar
  within 300 um of its inner corner, with its ``bc_`` pins beside them, and
  its ``tot_`` and ``px_`` pins on its inner edge toward the horizontal bar
  within 100 um of that corner, clear of the SRAM column.

The sizes are derived in the floorplan section of the run records from the
first synthesis; the flow's settings hold them.

Routing and power
-----------------

- Tile: signals on Metal1 to Metal4; power on Metal5 (Metal1 rails, Metal4
  and Metal5 straps, supply pins on Metal5).
- Top: signals on Metal1 to Metal5; grid on Metal5 and TopMetal1, whose
  TopMetal1 straps cross the tiles' Metal5 pins and whose Metal5 straps cross
  the SRAMs' Metal4 supply pins. TopMetal2 belongs to the chip.
- Static IR drop of 3% a rail is shared out as 1.5% in the tile and 1.5% in
  the top, because the drops of the two levels add.
- The chip feeds the top through TopMetal2 supply rails that run east-west,
  one rail of each net every 200 um, VDD at 50 um plus a multiple of 200 um
  from the south edge and VSS 100 um further; the top's feed points are the
  crossings of these rails with its TopMetal1 straps of the same net. A tile
  is fed where the top's TopMetal1 straps of a net cross its Metal5 straps
  of that net. ``scripts/feed_points.py`` derives both sets of points from
  the finished layouts for the sign-off's drop analysis.
