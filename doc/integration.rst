Integration notes
=================

Teruel-RAS is delivered as one hardened block, ``teruel_ras``, of 2232.48 x
2211.30 um in IHP SG13G2. It holds four placements of the tile
(``ras_tile``, instances ``u_tile0`` to ``u_tile3``) and eight
``RM_IHPSG13_1P_256x64_c2_bm_bist`` SRAMs. These notes give what the chip
around it must provide and what it can take from the hand-off. The figures
are those of run r10 (``make signoff`` on a clean checkout of ``12db7ac``)
unless another source is named. The block is not signed off yet, and the
items still open are listed at the end.

Instantiation
-------------

The chip instantiates the module ``teruel_ras`` with the ports of the
interface specification, Top ports, and its two supplies ``VDD`` and
``VSS``. ``make handoff`` gathers the finished levels into
``build/handoff`` with a ``MANIFEST.txt`` that names the commit and the
sign-off run of each level, and fails on a missing file, on constraints that
do not read back alone and on two corners whose parasitics are one
extraction.

=====================================  ==========================================
file                                   contents
=====================================  ==========================================
``teruel_ras/teruel_ras.gds``,         layout in GDS, DEF and the layout
``.def``, ``.odb``                     tool's database
``teruel_ras/teruel_ras.v``            logical netlist, without fill
``teruel_ras/teruel_ras.pg.v``         physical netlist, with fill and supply
                                       connections
``teruel_ras/teruel_ras_CORNER.spef``  parasitics at ``slow``, ``typ`` and
                                       ``fast``
``teruel_ras/teruel_ras_MODE.sdc``     stand-alone constraints of ``func``,
                                       ``shift`` and ``mbist``
``ras_tile/ras_tile.lef``              the tile's abstract
``ras_tile/ras_tile_CORNER.lib``       the tile's timing models (see Tile
                                       timing models)
``ras_tile/...``                       the tile's GDS, DEF, database, both
                                       netlists, parasitics and constraints
``signoff/``, ``checks/``              reports of sign-off and of our own
                                       checks
=====================================  ==========================================

No abstract or timing model of ``teruel_ras`` itself is written yet. The
chip reads the block's DEF or database for its physical view and times it
with its netlist and parasitics, with the tile's models or its netlist
inside. The SRAM views come from the kit.

Pins
----

Signal pins are on Metal3 on the west and east edges and on Metal4 on the
north and south edges, as placed by ``flow/teruel_ras/pins.tcl``. The spans
below are the pins' centres in the final DEF of run r10, in um from the
south-west corner.

=====  ======  ====================================================  ===================
edge   layer   ports                                                 span
=====  ======  ====================================================  ===================
west   Metal3  ``layout_tdata[63:0]``, ``layout_tvalid``,            y 882.0 to 987.8
               ``layout_tlast``, ``layout_tready``
west   Metal3  AXI4-Lite (``cfg_*``), ``clk_cfg``, ``rst_cfg_n``     y 1105.9 to 1329.3
east   Metal3  ``pix_data[39:0]``                                    y 716.5 to 851.3
east   Metal3  ``pix_data[79:40]``, ``pix_valid``, ``pix_last``,     y 1329.7 to 1434.3
               ``pix_ready``
north  Metal4  ``clk_core``, ``rst_core_n``, ``test_mode``,          x 976.5 to 1256.2
               ``scan_en``, ``scan_in[39:0]``
south  Metal4  ``scan_out[39:0]``, ``mbist_en``, ``mbist_done``,     x 978.2 to 1251.6
               ``mbist_fail``
=====  ======  ====================================================  ===================

The west pins leave in the middle of the cell-library arm, the layout
stream in its lower half and the AXI4-Lite in its upper half. The east pins
leave through the two channels of the buffer arm. The north and south pins
lie on the ends of the vertical bar between the tiles. ``VDD`` and ``VSS``
are the upright TopMetal1 straps over the whole block (see Power).

Clocks
------

- ``clk_core`` is 155 MHz. Its tree inside the block is at most 4.6 ns deep
  at the slow corner, to balance it with the beam driver block.
- ``clk_cfg`` is ``clk_core`` divided by two outside the block. Its rising
  edges must fall on every other rising edge of ``clk_core``. The block
  times the two clocks together, so the skew between the two clock ports
  must stay within 100 ps at every corner, in either direction. The
  constraints add those 100 ps to the setup and hold uncertainty of every
  path between the clocks (0.3 ns setup and 0.15 ns hold against 0.2 and
  0.05 ns within one clock). In scan shift both clocks run at 25 MHz in
  phase, with the same 100 ps.
- Port budgets count from the mean clock arrival at the block's port
  registers, not from the clock port. The neighbours' clocks (host receiver,
  beam driver, configuration master) must arrive at their own port
  registers at that mean arrival, within the spread below.

Mean clock arrival from the clock port, in ns:

==========================================  =======  =======  =======  ===========================
sinks                                       slow     typ      fast     source (run r10)
==========================================  =======  =======  =======  ===========================
top, ``clk_core``, 259 port registers       2.123    1.348    0.910    sign-off, clocks check
top, ``clk_cfg``, 69 port registers         2.165    1.348    0.918    sign-off, clocks check
top, ``clk_core``, all 12,309 flops         2.224    -        0.952    flow, final clock reports
top, ``clk_cfg``, all 90 flops              2.282    -        0.967    flow, final clock reports
tile, ``clk_core``, 347 port registers      1.187    0.763    0.520    sign-off, clocks check
tile, ``clk_core``, all 3,478 flops         1.249    -        0.546    flow, final clock reports
==========================================  =======  =======  =======  ===========================

The flow's clock reports cover the slow and fast corners only; both the
flow and sign-off time the corner's own wires. Sign-off puts the farthest
``clk_core`` port register of the top 0.085, 0.079 and 0.090 ns from the
mean at slow, typ and fast (limit 0.5 ns), and the farthest ``clk_cfg`` one
within 0.012 ns. In the tile the figure is 0.051 ns at most (limit 0.3 ns).

The insertion delay is checked by our flat insertion check
(``scripts/check_insertion.tcl``) on the whole hierarchy at the slow corner,
in the functional mode, on sign-off's netlists and parasitics:

===============================  ===========  ==================
figure                           limit (ns)   run r10
===============================  ===========  ==================
latest flop or SRAM pin          4.6          2.355
top's tree to the tile pins      2.2          0.971
tile's own tree                  2.0          1.238 to 1.241
top flops from the tiles' mean   within 0.3   -0.010 to +0.214
SRAM pins from the tiles' mean   within 0.3   -0.207 to +0.044
``clk_cfg`` flops from the       within 0.3   +0.086 to +0.103
``clk_core`` flops' mean
===============================  ===========  ==================

The SRAM clock pins are clocked 0.25 ns ahead of the top's flops on
purpose, for read slack.

Port budgets
------------

=================  =============  ==================================
interface          clock          outside delay, input and output
=================  =============  ==================================
``layout_*``       clk_core       3.2 ns (host receiver across the die)
``pix_*``          clk_core       2.6 ns (beam driver, adjacent)
``cfg_*``          clk_cfg        5.8 ns
``mbist_done``,    clk_core       3.2 ns
``mbist_fail``
=================  =============  ==================================

- Every input is timed as driven by an ``sg13g2_buf_4`` and every output
  with a load of 20 fF.
- The outside delays run from 0 ns for hold to the figure above for setup.
- ``rst_core_n`` and ``rst_cfg_n`` are bounded at 3.2 ns from the port to
  their synchronizers, with clock latency ignored, and have no hold
  requirement.
- In scan shift the tester drives and samples every port 10 ns from its
  clock's edge, the AXI4-Lite ports and ``rst_cfg_n`` against ``clk_cfg``
  and all others against ``clk_core``.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asserted asynchronously, low, and may
be released at any time. Each is synchronized inside the block in its own
domain, and each tile synchronizes ``rst_core_n`` again, so that all tiles
leave reset on the same cycle. Either can be asserted alone:

==============  ===========================================================
reset alone     effect
==============  ===========================================================
``rst_core_n``  Every ``clk_core`` flop clears, tiles included. The library
                and output buffers hold nothing valid, ``layout_tready`` and
                ``pix_valid`` are low, and sticky flags and counters clear.
                The ``mbist_en`` synchronizer and the SRAMs' read-data
                registers are not reset. ``ras_regs`` keeps its
                configuration and answers an access to a core register with
                SLVERR, with no effect, until the core is out of reset.
``rst_cfg_n``   ``ras_regs`` returns to its reset values (``CTRL`` and
                ``STRIPE`` zero) and its AXI4-Lite outputs are idle. The
                core ignores commands while it sees ``clk_cfg`` in reset. A
                stripe in progress runs to its end, and the next one waits
                for ``CTRL.ENABLE``.
==============  ===========================================================

``test_mode`` bypasses both synchronizers, so in scan the tester drives
every flop's reset directly.

Modes and test
--------------

========  ======================  =========  ========================
mode      test_mode / scan_en     mbist_en   clocks
========  ======================  =========  ========================
func      0 / 0                   0          both at their periods
shift     1 / free                0          both at 40 ns (25 MHz)
mbist     0 / 0                   1          both at their periods
========  ======================  =========  ========================

``test_mode`` is static in each test. Scan shift runs both clocks at 25 MHz,
and ``scan_en`` is also the test enable of every clock gate. The block has
40 scan chains, stitched by location after global placement:

=========  ============================================  ==============
chains     flops                                         length (flops)
=========  ============================================  ==============
0 to 31    tile ``k``'s, on chains ``8k`` to ``8k+7``    434 or 435
32 to 38   the top's own ``clk_core`` flops              1,758 or 1,759
39         the top's ``clk_cfg`` flops                   90
=========  ============================================  ==============

The lengths are from the chain list of our scan check on run r10. They add
up to the 3,478 registers of each tile and 12,399 of the top that sign-off
counts. The longest chain needs 1,759 shift cycles, 70.4 us at 25 MHz.
Sign-off gives shift mode 9.02 ns of setup slack at slow and 0.046 ns of
hold slack at fast at the top.

Memory BIST runs a March C- on all eight SRAMs in parallel on ``clk_core``.

- ``mbist_en`` may change only while ``rst_core_n`` is low. It passes a
  two-flop synchronizer, so the mode holds through the core reset that
  starts or ends BIST.
- ``mbist_done`` rises when the March ends and stays high until a core
  reset. ``mbist_fail`` rises with it if any read differed, and is valid
  while ``mbist_done`` is high. ``CTRL.BIST_INVERT`` inverts the expected
  words, so that the fail path can be seen to work on good memories.
- In BIST the functional ports accept nothing. BIST is left through a core
  reset, after which the library and output buffers hold nothing valid.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its grid uses no layer
above TopMetal1, and TopMetal2 is free for the chip's own routing and power.

=====  ==================================================  ====================
level  grid                                                supply pins
=====  ==================================================  ====================
top    Metal1 rails, Metal5 straps of 2.0 um every         TopMetal1 straps,
       52.92 um (2.2 um every 20.16 um over the SRAMs),    upright, over the
       TopMetal1 straps of 6.0 um every 40 um              whole height
tile   Metal1 rails, Metal4 straps of 1.6 um every         Metal5 straps
       40.32 um, Metal5 straps of 4.0 um every 30.24 um
=====  ==================================================  ====================

The chip must feed the block through TopMetal2 supply rails that run
east-west, one rail of each net every 200 um, with ``VDD`` at 50 um plus a
multiple of 200 um from the block's south edge and ``VSS`` 100 um further.
The block's feed points are the crossings of these rails with its
TopMetal1 straps of the same net, 605 for ``VDD`` and 616 for ``VSS``
(``signoff/teruel_ras.feeds.toml``). Each tile is fed where the top's
TopMetal1 straps cross its Metal5 straps of the same net, 384 points for
``VDD`` and 408 for ``VSS`` (``signoff/ras_tile.feeds.toml``). Both sets are
derived from the finished layouts by ``scripts/feed_points.py``.

The static drop of 3% a rail is shared out as 1.5% in the tile and 1.5% in
the top, because the drops of the two levels add. Sign-off of run r10, with
ideal supplies at those feed points:

=====  ========  ================  ================
level  limit     VDD               VSS
=====  ========  ================  ================
tile   1.5%      0.042% (0.50 mV)  0.041% (0.49 mV)
top    1.5%      0.043% (0.52 mV)  0.031% (0.37 mV)
=====  ========  ================  ================

These budgets hold only for a chip supply as dense as the rails above, and
a sparser one needs its own drop analysis. Dynamic drop is not yet
measured.

Halos and keep-outs
-------------------

Inside the block the floorplan keeps these spaces free
(``flow/teruel_ras/setup.tcl`` and ``flow/teruel_ras/floorplan.tcl``):

- a halo of 10 um around every SRAM and every tile, in which no cell is
  placed;
- an alley of 50 um without cells between each SRAM column and the west or
  east die edge, across the height of the horizontal bar (60 um from the
  core edge, the halo included);
- a strip 20 um deep along each SRAM's pin edge, just outside the halo,
  into which that SRAM's read registers are fenced.

At the block's outline the tiles lie flush with the north and south edges,
and the rows and Metal5 straps of the top stop 4.8 um short of the west and
east edges. Signals use Metal1 to Metal5 and the grid Metal5 and TopMetal1
over the whole outline, so the chip may route across the block on
TopMetal2 alone. The project sets no halo for the chip around the block.

Tile timing models
------------------

The tile's Liberty models come at slow, typ and fast. Each is built from
that corner's own extraction, with the wire capacitance scaled by 1.12 at
slow and 0.88 at fast as in sign-off's corners. The models assume no
driving cell, so every input edge is ideal, ``clk_core`` included, and a
load of 0.020 pF on every output, as in the constraints that they are
written with.

Our flat timing (``scripts/flat_timing.tcl``) compares the models with the
tile's netlist in place, on sign-off's netlists and parasitics, pin by pin
(run r10). The table gives flat slack minus model slack, in ns, so a
negative figure means that the model is optimistic.

=========================  ===================  ===================
tile pins                  slow, setup          fast, hold
=========================  ===================  ===================
``tot_data`` (carry        -0.005 to +0.017     -0.005 to +0.001
totals)
``cin_data`` (carry-in)    -0.010 to +0.008     -0.001 to +0.003
``bc_*`` (broadcast)       -0.005 to +0.008     -0.001 to +0.002
``px_*`` (gather)          -0.007 to +0.011     -0.003 to +0.003
``rst_core_n``             0.000                no hold arc in the
                                                model
``scan_in``                +0.040 to +0.049     -0.006 to -0.004
``scan_out``               -0.043 to +0.095     +0.003 to +0.048
=========================  ===================  ===================

In shift mode the model is 4.48 ns optimistic on ``rst_core_n`` and reads
``scan_en`` 0.11 ns late (slow, setup). The models are written in the
functional mode, where the reset reaches only the tile's synchronizer,
while in shift ``test_mode`` takes it to every flop. At the 40 ns shift
period the flat view still leaves 20.90 ns and 12.85 ns of setup slack on
these pins. In run r09, whose models were all written on the nominal
extraction, the carry totals and the gather read up to 0.145 ns
optimistic.

Stand-alone constraints
-----------------------

The hand-off's SDC files are the flow's constraints of each mode as read on
the routed database at the slow corner, with every computed value written as
a number, so that they need none of sign-off's procedures. In the set
gathered on run r09's layouts, every file read back alone in a fresh session
with the same worst setup and hold slack as the original. Port paths may
show less slack in them, up to 0.207 ns at the top and 0.111 ns in the tile,
because a number earns no common-path credit.

Each port delay is its budget moved by the slow corner's clock arrival at a
register near the mean (top ``clk_core`` early 1.858 ns and late 2.054 ns,
``clk_cfg`` 1.970 and 2.177 ns, tile ``clk_core`` 1.052 and 1.163 ns). The
files hold those slow-corner arrivals only. At the fast corner the
registers' clock arrives about 0.70 ns earlier in the tile and 1.27 ns
earlier at the top (flow's final clock reports, run r10), so fast-corner
hold on port paths must be judged with propagated clocks through the
block's netlist, not with these numbers.

Open items
----------

``signoff/pending`` lists what still fails, each with its figure:

- The conforming bench run reads a frame rate of 49.16 on the frozen RTL
  (conforming-rate record), where the workload run reads 100. On stripes
  whose cells place many single-rectangle leaves the walker takes about a
  cycle per instance and one per rectangle, plus record-cache misses,
  against the clipper's two cycles per rectangle. Three changes were
  measured and not taken (conforming-fix record); the best reads 96.16 for
  53,000 more cells.
- Coverage, the mutant check and the gate-level runs need every bench run
  to pass, so the top's are open while the conforming run fails. The other
  runs pass on the RTL and both netlists, and on the frozen RTL reached
  99.58% of lines and 99.49% of branches and caught 26 of 30 and 16 of 20
  mutants (coverage and mutant records, commit ``cd295af``).
- Flat timing misses setup by 0.047 ns on two scan outputs in the
  functional and BIST modes at the slow corner, where the top on the tile's
  model passes sign-off at +0.075 ns; the model reads those outputs
  0.043 ns early (r10 record).
