Integration notes
=================

Teruel-RAS is delivered as one hardened block, ``teruel_ras``, of 2343.36 x
2343.60 um (5.492 mm2) in IHP SG13G2. It holds four placements of the tile
(``ras_tile``, instances ``u_tile0`` to ``u_tile3``) in the corners and eight
``RM_IHPSG13_1P_256x64_c2_bm_bist`` SRAMs, standing upright in one cluster of
four at each end of the horizontal bar (Floorplan notes, Top). These notes
give what the chip around it must provide and what it can take from the
hand-off. The figures are those of run r13 (the steps of ``make signoff``
on a clean checkout of ``b5586dd``, release 1.3) unless another source is
named. The block is not signed off yet, and the items still open are listed
at the end.

Release 1.4
-----------

Release 1.4 is release 1.3 with the starved-broadcast status (interface
specification, Registers; the specification's section of that name) and
with two faults of release 1.3 mended. Its top is laid out anew from the
patched sources by release 1.3's flow with release 1.3's pins, and the
tile is release 1.3's. What software sees changes, and nothing else at the
ports does:

==========================  ================================================
case                        release 1.4
==========================  ================================================
ID                          reads ``0x54455202`` (``0x54455201`` in release
                            1.3)
ERROR                       bit 4 LATE, sticky, cleared by writing 1 like
                            bits 0 to 3
STARVED                     0x020, broadcast cycles lost to the walker,
                            modulo 2^32
LATE                        0x024, frames with at least one such cycle,
                            modulo 2^32
a stripe's first record     the stripe runs with the STRIPE value that stood
taken just after            with the ENABLE that opened the port; release
``rst_cfg_n`` falls         1.3 takes it with F = 0 and drops it with FORMAT
                            when the reset falls two cycles before it
a REF with ARRAY set and    DEPTH and FORMAT; release 1.3 flags FORMAT alone
no ARRAY record in a
level-8 body
==========================  ================================================

A read of 0x020 or 0x024 was SLVERR before and is OKAY now; both answer
SLVERR with data 0 while CORE_RESET is 1, and a write to them is SLVERR.
The ports, the pins and their places, the outline, the supplies and their
feed points, the clocks, modes and constraints stay release 1.3's (sign-off
of run r14 keeps ports, pins, pin order and outline against release 1.3's
finished top), and so does the tile. The top's cells are placed anew, so
its netlist, parasitics, timing models and drop are release 1.4's own:
sign-off of run r14 reads setup +0.157 ns and hold +0.087 ns, 197.37 mW
in the workload at the typical corner and a static drop of 0.131% on VDD
and 0.142% on VSS, flat timing and the insertion check pass, and its
hand-off set holds 211 files (``runs/signoff_r14.rst``). ``make handoff`` gathers release 1.4's set, which is
the one to integrate. Release 1.3's set (``make handoff-1.3``) keeps both
faults above. The figures in the rest of these notes are release 1.3's
(run r13, which run r14 repeats for release 1.3's levels) unless release
1.4 is named.

Instantiation
-------------

The chip instantiates the module ``teruel_ras`` with the ports of the
interface specification, Top ports, and its two supplies ``VDD`` and
``VSS``. ``make handoff`` gathers release 1.4's finished levels into
``build/eco/handoff`` (``make handoff-1.3`` release 1.3's into
``build/handoff``) with a ``MANIFEST.txt`` that names the commit and the
sign-off run of each level, and fails on a missing file, on constraints that
do not read back alone and on two corners whose parasitics are one
extraction.

===========================================  ==========================================
file                                         contents
===========================================  ==========================================
``teruel_ras/teruel_ras.gds``,               layout in GDS, DEF and the layout
``.def``, ``.odb``                           tool's database
``teruel_ras/teruel_ras.v``                  logical netlist, without fill
``teruel_ras/teruel_ras.pg.v``               physical netlist, with fill and supply
                                             connections
``teruel_ras/teruel_ras_CORNER.spef``        parasitics at ``slow``, ``typ`` and
                                             ``fast``
``teruel_ras/teruel_ras_MODE.sdc``           stand-alone constraints of ``func``,
                                             ``shift`` and ``mbist``
``teruel_ras/teruel_ras.lef``                the block's abstract
``teruel_ras/teruel_ras_CORNER.lib``         the block's timing models of the
                                             functional mode, with the tiles'
                                             models inside
``teruel_ras/teruel_ras_shift_CORNER.lib``   the block's timing models of scan
                                             shift, with the tiles' shift models
                                             inside
``ras_tile/ras_tile.lef``                    the tile's abstract
``ras_tile/ras_tile_CORNER.lib``             the tile's timing models of ``func``
                                             and ``mbist`` (see Tile timing models)
``ras_tile/ras_tile_shift_CORNER.lib``       the tile's timing models of scan shift
``ras_tile/...``                             the tile's GDS, DEF, database, both
                                             netlists, parasitics and constraints
``signoff/``, ``checks/``                    reports of sign-off and of our own
                                             checks
===========================================  ==========================================

The block's own abstract and timing models are written by ``make handoff``
from the finished database, one session a corner and mode, with the
constraints of ``func`` or ``shift`` less their driving cells and the
tiles' models of that corner and mode inside. The shift models hold
``test_mode`` at 1, so they carry the reset bypass, and bind only at the
40 ns of scan shift. No model of ``mbist`` is written. The manifest refuses
a set in which any of them is missing. The SRAM views come from the kit.
The hand-off set of run r13 holds 236 files, and its manifest passes;
release 1.4's set of run r14 holds 211, and its manifest passes.

Pins
----

Signal pins are on Metal3 on the west and east edges and on Metal4 on the
north and south edges, as placed by ``flow/teruel_ras/pins.tcl``. The spans
below are the pins' centres in the final DEF of run r13, in um from the
south-west corner. Release 1.3 moved the layout stream's and the lower
pixel pins within their spans of release 1.2 (y 1584.7 to 1740.1 and
564.1 to 759.4), since the pin placer follows the netlist's cells; the
edges, layers and the other spans are unchanged.

=====  ======  ====================================================  ===================
edge   layer   ports                                                 span
=====  ======  ====================================================  ===================
west   Metal3  ``layout_tdata[63:0]``, ``layout_tvalid``,            y 1584.2 to 1675.4
               ``layout_tlast``, ``layout_tready``
west   Metal3  AXI4-Lite (``cfg_*``), ``clk_cfg``, ``rst_cfg_n``     y 524.2 to 759.4
east   Metal3  ``pix_data[39:0]``                                    y 551.5 to 736.3
east   Metal3  ``pix_data[79:40]``, ``pix_valid``, ``pix_last``,     y 1584.2 to 1601.9
               ``pix_ready``
north  Metal4  ``clk_core``, ``rst_core_n``, ``test_mode``,          x 976.5 to 1367.1
               ``scan_en``, ``scan_in[39:0]``, ``scan_out[15:0]``
south  Metal4  ``scan_out[39:16]``, ``mbist_en``, ``mbist_done``,    x 976.5 to 1367.1
               ``mbist_fail``
=====  ======  ====================================================  ===================

Each arm's SRAM cluster, halos included, spans y = 769.6 to 1574.0 um at
its end of the horizontal bar. The layout stream leaves the west edge above
the cell-library cluster and the AXI4-Lite pins below it. The pixel stream
leaves the east edge above and below the buffer cluster. The north and
south pins lie on the ends of the vertical bar between the tiles, and each
tile's scan outputs leave at the end nearest to it. Those of the north
tiles (``scan_out[0]`` to ``[15]``) are at the north end, and those of the
south tiles (16 to 31) and of the top's own chains (32 to 39) are at the
south end with the BIST pins. ``VDD`` and ``VSS`` are the upright TopMetal1
straps over the whole block (see Power).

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
sinks                                       slow     typ      fast     source (run r13)
==========================================  =======  =======  =======  ===========================
top, ``clk_core``, 259 port registers       2.204    1.426    0.987    sign-off, clocks check
top, ``clk_cfg``, 68 port registers         2.269    1.416    0.967    sign-off, clocks check
top, ``clk_core``, all 17,034 flops         2.310    -        1.032    flow, final clock reports
top, ``clk_cfg``, all 90 flops              2.393    -        1.019    flow, final clock reports
tile, ``clk_core``, 347 port registers      1.187    0.763    0.520    sign-off, clocks check
tile, ``clk_core``, all 3,478 flops         1.249    -        0.546    flow, final clock reports
==========================================  =======  =======  =======  ===========================

The flow's clock reports cover the slow and fast corners only; both the
flow and sign-off time the corner's own wires. Sign-off puts the farthest
``clk_core`` port register of the top 0.067, 0.053 and 0.041 ns from the
mean at slow, typ and fast (limit 0.5 ns), the same register of the pixel
gather at all three, and the farthest ``clk_cfg`` one within 0.004 ns. In the tile the figure is 0.051 ns at
most (limit 0.3 ns). The tile's RTL and flow are those of release 1.1,
and none of its figures changed. The flow's means, of every flop's late
arrival, rose at the top by 0.04 to 0.15 ns from release 1.2, which had
15,689 ``clk_core`` flops; the rise was not traced further.

The insertion delay is checked by our flat insertion check
(``scripts/check_insertion.tcl``) on the whole hierarchy at the slow corner,
in the functional mode, on sign-off's netlists and parasitics:

===============================  ===========  ==================
figure                           limit (ns)   run r13
===============================  ===========  ==================
latest flop or SRAM pin          4.6          2.472
top's tree to the tile pins      2.2          1.083
tile's own tree                  2.0          1.231 to 1.250
top flops from the tiles' mean   within 0.3   -0.059 to +0.195
SRAM lead over its read          -0.33 to     -0.217 to +0.515
registers                        +1.60
``clk_cfg`` flops from the       within 0.3   +0.081 to +0.089
``clk_core`` flops' mean
===============================  ===========  ==================

Each SRAM's clock pins are judged against its own read registers, not
against the tiles' mean. The lead is the registers' clock arrival less the
SRAM pin's, and it must stay within the band that the specification
derives from read setup at the slow corner and read hold at the fast one
(Clocks, resets and modes, SRAM clock lead). The least lead takes the
registers' early arrival against the pin's late one, and the greatest the
registers' late arrival against the pin's early one. In run r13 all 16
SRAM clock pins pass, the closest (``u_gather/u_buffer1``,
``A_BIST_CLK``) 0.11 ns inside the least lead. Against the tiles' mean of
2.276 ns, the rule of release 1.1, their arrivals lie -0.222 to -0.033 ns
(run r12: -0.292 to -0.014 ns), where release 1.1 missed by up to
0.425 ns.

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
                for ``CTRL.ENABLE``. CORE_RESET then reads 1, and core
                registers answer SLVERR, until the configuration side has
                seen the core again, two ``clk_cfg`` cycles after
                ``ras_regs`` leaves reset, so a read of a core register
                taken at the fourth ``clk_cfg`` edge after ``rst_cfg_n``
                rises, the first edge that can take an access, is answered
                SLVERR. A write taken there acts and is answered OKAY.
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
32 to 38   the top's own ``clk_core`` flops              2,433 or 2,434
39         the top's ``clk_cfg`` flops                   90
=========  ============================================  ==============

The lengths are from the floorplan check's chain list and the scan shift
check on run r13. They add up to the 3,478 registers of each tile and
17,124 of the top that sign-off counts (15,779 in release 1.2; the
clipper's queue added most of the rest). The longest chain needs 2,434
shift cycles, 97.4 us at 25 MHz. Sign-off gives shift mode 8.81 ns of
setup slack at slow and 0.050 ns of hold slack at fast at the top, the
latter the removal check of ``u_core_reset_seen`` from ``rst_cfg_n``.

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
       52.92 um, TopMetal1 straps of 6.0 um every 40 um    upright, over the
                                                           whole height
tile   Metal1 rails, Metal4 straps of 1.6 um every         Metal5 straps
       40.32 um, Metal5 straps of 4.0 um every 30.24 um
=====  ==================================================  ====================

The upright SRAMs' Metal4 supply pins run east-west under the TopMetal1
straps, which meet every pin of their net through a stack of vias. Over
each tile the TopMetal1 straps cross the tile's Metal5 pins.

The chip must feed the block through TopMetal2 supply rails that run
east-west, one rail of each net every 200 um, with ``VDD`` at 50 um plus a
multiple of 200 um from the block's south edge and ``VSS`` 100 um further.
The block's feed points are the crossings of these rails with its
TopMetal1 straps of the same net, 696 for ``VDD`` and 649 for ``VSS``
(``signoff/teruel_ras.feeds.toml``). Each tile is fed where the top's
TopMetal1 straps cross its Metal5 straps of the same net, 384 points for
``VDD`` and 408 for ``VSS`` (``signoff/ras_tile.feeds.toml``). Both sets are
derived from the finished layouts by ``scripts/feed_points.py``.

The static drop of 3% a rail is shared out as 1.5% in the tile and 1.5% in
the top, because the drops of the two levels add. Sign-off of run r13
gives, with ideal supplies at those feed points:

=====  ========  ================  ================
level  limit     VDD               VSS
=====  ========  ================  ================
tile   1.5%      0.042% (0.50 mV)  0.041% (0.49 mV)
top    1.5%      0.129% (1.54 mV)  0.143% (1.71 mV)
=====  ========  ================  ================

Release 1.1 read 0.125% and 0.143% at the top, release 1.2 0.122% and
0.188%. The worst ``VSS`` nodes still lie in the 110 um channels between
the facing SRAMs of each cluster, which hold the read strips with the
banks' and buffers' registers and clock leaves; the worst ``VDD`` node is
a register of the pixel gather at the east edge (2330, 631 um). We read
the node voltages of run r13 by region (sign-off's node files, with each
channel bounded by its SRAMs' edges in the final DEF and by the SRAMs'
height, y = 779.6 to 1564.0 um):

=============================  ============  ============
region                         VSS, worst    VDD, worst
=============================  ============  ============
west cluster, outer channel    1.71 mV       1.14 mV
west cluster, inner channel    1.71 mV       1.29 mV
east cluster, inner channel    1.50 mV       1.03 mV
east cluster, outer channel    1.49 mV       1.06 mV
rest of the top                1.45 mV       1.55 mV
=============================  ============  ============

Run r12's worst ``VSS`` node, 2.26 mV in the west cluster's outer channel,
reads 1.71 mV in run r13; the grid and feed points are the same, and the
change, which follows the cells and currents in those channels, was not
traced further. Why ``VSS`` reads higher than ``VDD`` in the channels was
not traced either.

These budgets hold only for a chip supply as dense as the rails above, and
a sparser one needs its own drop analysis. Dynamic drop is not yet
measured.

Halos and keep-outs
-------------------

Inside the block the floorplan keeps these spaces free
(``flow/teruel_ras/setup.tcl`` and ``flow/teruel_ras/floorplan.tcl``):

- a halo of 10 um around every SRAM and every tile, in which no cell is
  placed;
- a strip 20 um deep along each SRAM's pin edge, just outside the halo and
  inside the 110 um channel between a facing pair, into which that SRAM's
  read registers are fenced.

The outer SRAM's halo of each cluster reaches the core edge, so the west
cluster spans x = 4.8 to 739.9 um with its halos and the east one mirrors
it. Release 1.1's edge alleys beside the flat SRAM columns are gone.

At the block's outline the tiles lie flush with the north and south edges,
and the rows and Metal5 straps of the top stop 4.8 um short of the west and
east edges. Signals use Metal1 to Metal5 and the grid Metal5 and TopMetal1
over the whole outline, so the chip may route across the block on
TopMetal2 alone. The project sets no halo for the chip around the block.

Tile timing models
------------------

The tile's Liberty models come at slow, typ and fast, one for ``func`` and
``mbist`` and one for scan shift, each written in a session of its own.
Each is built from that corner's own extraction, with the wire capacitance
scaled by 1.12 at slow and 0.88 at fast as in sign-off's corners. The
models assume no driving cell, so every input edge is ideal, ``clk_core``
included, and a load of 0.020 pF on every output, as in the constraints
that they are written with. The functional models hold ``test_mode`` at 0
and leave ``scan_en`` free. The shift models hold ``test_mode`` at 1, so
``rst_core_n`` reaches every flop's reset through the bypass. Both carry
the removal arc of ``rst_core_n``, which the top's synchronizer drives.

A model must never read a port more favourably than the tile's netlist
does. Our flat timing (``scripts/flat_timing.tcl``) compares the two at
the same timing nodes of the top: an output by the arrival at the top's
loads of its net, an input by the required time at the input of the top's
cell that drives it, without common-path credit. It fails on a tile port
where the model is optimistic, or where the netlist is timed and the model
is not. Slack is no measure for this, because each port budget of the top
counts from the register nearest the mean clock arrival, and the flat view
counts the tiles' registers too, so it picks another register. That was
the 0.043 ns of ``scan_out`` in run r10: the arrival at ``scan_out[8]`` is
4.900 ns in both views, and the flat view's budget counts from a register
in ``u_tile2`` 0.042 ns ahead of the top's register that the model view
takes.

On sign-off's parasitics the release 1.0 models read up to 0.010 ns
optimistic at some pins, and the shift model without margins read
``rst_core_n`` 0.012 ns optimistic on hold at typ. On the flow's own
parasitics the same models agree within 0.002 ns, so the rest comes from
sign-off's extraction of the tile's own port wires and clock tree, which
no top changes. The views therefore add a margin for each port class, the
worst figure plus 0.002 ns for the slew and load that a top may present
between the points of the tables, rounded up to 5 ps:

==========================================  ==========
tile pins                                   margin (ns)
==========================================  ==========
``tot_data``, ``cin_data`` (band carry)     0.015
``bc_*`` (broadcast)                        0.010
``px_*`` (gather)                           0.010
``scan_in``, ``scan_out``                   0.010
``rst_core_n``                              0.015
``scan_en``, ``test_mode``, ``band_id``     0.005
==========================================  ==========

Late arcs and checks grow by the margin, early arcs shrink by it. The
margins were set on the release 1.0 layouts and kept since. With them, flat
timing on sign-off's parasitics of run r13 (release 1.3) reads the models on
the safe side at every port, in every mode and at every corner. The table
gives the least margin of model over flat in that run, in ns; a negative
figure would be optimistic. ``clk_core`` is shown as model minus flat
arrival at the top's buffer that drives it, +0.001 ns at every corner, and
its effect is part of every other figure.

==================  ========  ========  ========  ========
tile pins           slow,     typ,      typ,      fast,
                    setup     setup     hold      hold
==================  ========  ========  ========  ========
``tot_data``        +0.012    +0.014    +0.005    +0.009
``cin_data``        +0.004    +0.008    +0.012    +0.014
``bc_*``            +0.004    +0.006    +0.009    +0.010
``px_*``            +0.002    +0.005    +0.003    +0.005
``rst_core_n``      +0.014    +0.014    +0.016    +0.016
``scan_in``         +0.002    +0.005    +0.011    +0.011
``scan_out``        +0.012    +0.012    +0.002    +0.005
``rst_core_n``,     +0.047    +0.031    +0.003    +0.009
shift
``scan_en``, shift  +0.061    +0.036    +0.006    +0.006
==================  ========  ========  ========  ========

The figures are from the flat check of run r13 (``make signoff`` on a
clean checkout of ``b5586dd``), ``func`` and ``mbist`` alike (shift mode
in the last two rows, and the other pins in shift equal to func). They lie
within 0.002 ns of run r12's: the tile is the same, and what moved is the
top's cells and wires at the tile pins, the case that the 0.002 ns in
each margin stands for. Run r12's least margin was +0.003 ns, 0.001 ns
more than here. Before the
margins and the shift view, the functional model read ``rst_core_n``
4.40 ns optimistic in shift mode (setup, slow) and had no removal arc, and
the flat view left 20.90 ns of setup slack on it at the 40 ns shift
period.

Flat timing now takes, for the port budgets of its flat view, the
registers that its model view picks, as sign-off picks them. On run r13's
sign-off netlists and parasitics it reads the models on the safe side at
every port, in every mode and at every corner, the least margin +0.002 ns
(``px_*`` and ``scan_in`` at slow, setup; ``scan_out`` at typ, hold). The
flat view of the top passes too, with a setup slack of +0.367 ns at slow
in func and mbist, +0.980 ns at the scan outputs and a hold slack of
+0.082 ns at fast in func and mbist and +0.050 ns in shift.

The top's sign-off reads one Liberty model of the tile per corner in every
mode: its configuration gives ``[[macro]]`` a library for each corner only,
and ``[[mode]]`` takes no libraries. Sign-off's shift mode therefore times
the tile with the functional model, which leaves out the reset bypass. The
shift models are checked against the netlist by our flat timing, which
reads them in shift mode, and the flat view of shift mode is the reference
for the tile's test-mode paths.

Stand-alone constraints
-----------------------

The hand-off's SDC files are the flow's constraints of each mode as read on
the routed database at the slow corner, with every computed value written as
a number, so that they need none of sign-off's procedures. Each port delay
is its budget moved by the slow corner's clock arrival at a register near
the mean, the late arrival for input setup and output hold and the early
one for the other two. The arrivals below are those that the writer times
at the reference registers and prints at the head of each file, in ns:

=====  ============  ==========================================  =======  =======
level  clock         reference register                          early    late
=====  ============  ==========================================  =======  =======
top    ``clk_core``  ``u_expander/u_root/list_length[6][9]``     2.090    2.310
top    ``clk_cfg``   ``u_regs/stripe_frames[5]``                 2.165    2.393
tile   ``clk_core``  ``u_decode/slot_weight[141]``               1.130    1.249
=====  ============  ==========================================  =======  =======

Every file read back alone in a fresh session with the same worst setup
and hold slack as the original. Port paths may show less slack in them,
because a number earns no common-path credit, but never more than the
spread between the early and late arrival at the reference register,
0.228 ns at the top and 0.119 ns in the tile. The largest loss seen was
0.203 ns at the top (hold at the outputs) and 0.056 ns in the tile (setup
at the outputs). The arrivals were read from the comment lines of the
SDC files of run r13's hand-off set and the slack figures from the
read-back results that its ``MANIFEST.txt`` copies.

The files hold the slow-corner arrivals only. At the fast corner the
clock reaches the registers about 0.70 ns earlier in the tile and 1.28 to
1.37 ns earlier at the top (flow's final clock reports, run r13), so
fast-corner hold on port paths must be judged with propagated clocks
through the block's netlist, not with these numbers.

Open items
----------

``signoff/pending`` lists what still fails, each with its figure. In runs
r13 and r14 these remain, for release 1.3's top and release 1.4's alike:

- A conforming stripe runs below full rate, with gaps in ``pix_valid``
  inside the stripe, when its frames' walks meet more records than the
  frames' ``max(2 R_f, 2W)`` cycles, or more groups than the record cache
  keeps. The walk selects by x alone and meets every record of each body
  that it opens, also where the rectangles lie above or below the frame or
  are empty, at about a cycle each, at any depth. The worst measured reads
  21.69: stripe 0 of the shallow case, of depth 3, whose frame 9 walk
  meets 1,632 records in 860 walker cycles against 164 (run record of the
  shallow case). In the conforming bench run stripe 3 reads 91.30 (the
  other 15 at 100): it is late in frame 8 on 59 cycles of waits on first
  reads at every level from 1 to 8, capacity misses of the record cache's
  14 ways (window accounting of release 1.3). The probe of seed 9100 has
  18 of 600 stripes below 100, the worst at 76.55.
- Coverage, the mutant check and the gate-level runs need every bench run
  to pass, so the top's are open while the conforming run fails. The other
  runs pass on the RTL and on both netlists.
- Dynamic drop is not analysed.

Sign-off of run r13 leaves the top open, not signed off: 25 checks pass,
and bench, coverage, mutants and gatesim are open on the conforming run
alone. Five checks do not apply to that run and were not judged (lock,
frozen, rebuilt, faults and record). The tile passes sign-off. Run r14
gives release 1.3's top the same verdict with 26 checks passing, and
release 1.4's top the same open checks with 27 passing, frozen among them.

Every own check of run r13 passes, and every planted fault fails its
check. The ECO now gives an input port whose net reaches logic beside its
buffer a buffer of its own, and stops if any is left: on the layout of
run r13c sign-off's electrical check had failed at ``pix_ready``, where
the route stage's repair had hung a cell of the pixel gather on the
port's net.

Release 1.2 closed the other items of release 1.1: the setup miss of
0.322 ns at the slow corner and of 0.157 ns at a tile's scan output, the
0.732 ns of slew at an SRAM data input of the output buffers, flat
timing's misses and the SRAM clock balance. Sign-off's slack, electrical
and clocks checks pass in run r13, and so do flat timing and the
insertion check (see Clocks and Tile timing models).
