r10: closure on sign-off's corners
==================================

Run r09 left the top 0.097 ns short of setup at the slow corner in
sign-off, where the flow read +0.19 ns on the same layout. The flow timed
every stage on the kit's nominal extraction, with the platform's via
resistance of 2 ohms, while sign-off scales wire capacitance by 1.12 at the
slow corner and 0.88 at the fast one and takes the LEF's 20 ohms a via. We
made the flow time every stage on those corners, found what that showed,
and closed the top on it. Every row below is a full build of both levels in
a scratch copy of the flow; the last is the build of commit ``12db7ac`` from
a clean checkout, with the whole sign-off of both levels on it.

Matching sign-off's wires
-------------------------

``flow/common/stage.tcl`` now gives every stage the corner's wires. The
estimates take the platform's values with the corner's capacitance scale.
Extraction sets the LEF's via resistance, extracts with the kit's rules and
writes one SPEF a corner with the scale in its capacitance unit, as sign-off
does; the ECO, the stage reports and the views of both levels read those.
The tile's Liberty models are therefore built on each corner's own wires.

On the routed top of r09 the worst path, the walker's group register to the
four banks' address registers, read -0.187 ns with the new extraction
against sign-off's -0.097 ns. The capacitance of its 572 fF net agreed
within 1%, and the delays of the stages differed by 1 to 4% each. Global
routes with the LEF's via resistance read 0.33 ns below that extraction,
with the platform's 0.21 ns, so the estimates keep the platform's vias.

Experiments
-----------

WNS is the flow's own figure on the corner's wires at the slow corner; the
flow stops before detailed routing below -0.75 ns on global routes.

====  ====================================================  ========  =========  ==========  ========
row   change                                                clock     global     ECO         final
                                                            tree      route,     before
                                                                      repaired
====  ====================================================  ========  =========  ==========  ========
a     corner wires everywhere, LEF vias in the estimates    -         -1.16      stopped     -
b     platform vias in the estimates; the ECO moves         -0.10     -0.36      -0.49       -0.56
      repeaters that stand off their path
c     b, with setup repaired in the ECO with the scan and   -0.10     -0.36      -0.49       -0.54
      BIST enables held at 0 and moves kept off macros
d     c without moves; repairs after the tree and on        -0.14     -0.40      -0.41       -0.33
      global routes aim 0.35 ns ahead
e     d with the LEF's vias in the estimates                +0.15     -0.55      -0.36       -0.33
f     e with synthesis aimed at 97% with the 5% derate      +0.11     -0.79      stopped     -
g     d with synthesis aimed at 97% with the 5% derate      +0.17     -0.31      -0.52       -0.19
h     g, wires over 800 um buffered on global routes,       +0.17     -0.05      -0.14       -0.09
      a 1 ns slew bound in the ECO's design repair
i     h without the slew bound                              +0.17     -0.05      -0.14       -0.22
j     h without the ECO's design repair                     +0.17     -0.05      -0.14       -0.13
k     j, with a buffer at each weak driver of a long net    +0.17     -0.05      -0.14       0.00
      on a failing path (commit 12db7ac)
====  ====================================================  ========  =========  ==========  ========

What each row showed:

- a: with the LEF's vias the estimates read far below the extraction, and
  the repair on global routes chased that: -1.16 ns and 695 ns of TNS.
- b, c: moving a repair inverter back to the median of its source and
  loads fixed the banks' address net of r09 but moved others into crowded
  rows or onto a tile, and one write-data path fell to -3.1 ns inside the
  repair. The moves were dropped, and the proc with them.
- d, e: the walker's deep paths (``level`` to ``top_y``, 48 stages) failed
  by up to 0.5 ns, a third of it from clock skew: the extracted tree spread
  the flops over 0.43 to 0.56 ns, against 0.15 ns on the nominal wires of
  r09. The LEF's vias in the estimates gave the tree no smaller spread.
- g: synthesis had met those paths by 0.07 ns without the constraints'
  derate. With ``derate 0.05`` and ``aim 0.97`` in its estimate they met;
  the cells rose from 67,298 to 67,628 at the top. The misses left were
  the scan outputs (-0.19 ns), the carry prefix stage (-0.17 ns, a two-drive
  buffer on 349 fF at a slew of 0.96 ns) and the root's column registers
  (-0.14 ns).
- h: the 800 um wire limit on global routes cleared the carry and most of
  the scan outputs (-0.05 ns after that repair). The ECO's design repair
  then put eight buffers into the reset tree, whose recovery slack fell
  from +0.97 to -0.09 ns; the timing repair does not see recovery.
- i, j: without the slew bound it still buffered the reset tree (36 buffers
  in 33 nets). Before the ECO the only design-rule misses on the extracted
  wires are the SRAMs' read-data pins, whose limit the platform's Liberty
  gives in farads, so the ECO now runs no design repair.
- k: the ECO's repair sizes cells but seldom buffers a routed net. A
  register of the root drove 213 fF at a slew of 1.34 ns; six such drivers
  on failing paths got a buffer beside them, and the top met setup.

Long nets
---------

The ECO lists every net over 300 fF or 800 um with its driver
(``reports/long_nets_eco_before.txt`` and ``..._after.txt``): 639 before
and 630 after in the build of ``12db7ac``. Most are the band-carry and
pixel wires between the tiles and the centre, whose stages keep several
nanoseconds of slack. The banks' address net of r09 (572 fF from one
inverter) is gone: its driver now stands beside the address logic.

Flat timing and the tile's model
--------------------------------

With each corner's own wires in the tile's views, the tile's Liberty model
now agrees with flat timing on sign-off's parasitics within 0.017 ns on the
band carry, the broadcast and the gather (run r09: up to 0.145 ns). The
scan outputs still differ by -0.043 to +0.095 ns, and in shift mode the
model reads ``rst_core_n`` 4.5 ns late, since it is written in func mode.

Flat timing fails on two scan outputs: -0.047 ns at ``scan_out[5]`` in func
and mbist at the slow corner on sign-off's parasitics (-0.041 ns on the
flow's views), where the top on the tile's model reads +0.075 ns in
sign-off. The path leaves the tile through its output buffer and crosses
2.5 mm of the top from an inverter of 16 drives, 1.3 ns of it in the wire.
Three attempts, on the routed top of this build, none taken:

- a 0.2 ns margin on the scan outputs for the ECO's repair: the repair
  stalled on them and left -0.11 ns on the root's column registers;
- the same margin for the repair on global routes: that build's extraction
  read -0.61 ns before its ECO, on other paths;
- a buffer halfway along each long wire to a single load on a failing path,
  with the margin for that step alone: twelve wires were split and the scan
  outputs met, but the legalized buffers left a root register at -0.12 ns.

The miss is listed in ``signoff/pending``.

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of ``12db7ac``,
excerpts in ``signoff_r10.rst``: ``ras_tile`` SIGNOFF PASS, ``teruel_ras``
SIGNOFF OPEN, with every check passing but the four that the conforming run
holds open (bench, coverage, mutants, gatesim). Setup at the slow corner
+0.075 ns and hold +0.046 ns at the top, +1.089 and +0.069 ns in the tile.

``make slack-compare`` on the same build compares the flow's final slack with
sign-off's on sign-off's 20 worst endpoints of each level:

==========  =====  ====================  ====================  ==================================
level       kind   largest difference    mean difference       at
==========  =====  ====================  ====================  ==================================
ras_tile    setup  -0.083 ns             -0.058 ns             ``u_drain/row_sum[7]``
ras_tile    hold   +0.005 ns             +0.004 ns             ``u_drain/carry[17]``
teruel_ras  setup  -0.081 ns             -0.028 ns             ``u_expander/u_root/sorted``
teruel_ras  hold   +0.005 ns             +0.003 ns             an SRAM's ``A_DIN[36]``
==========  =====  ====================  ====================  ==================================

The flow reads setup up to 0.08 ns worse than sign-off, never better. Its
extraction prices the routed nets a little heavier than sign-off's, whose
delays the layout tool's timer reproduces within 0.01 ns on sign-off's own
SPEF; the differences above 0.03 ns are all on nets of the root and the
tile's drain that run through many vias. Hold agrees within 5 ps.

Results
-------

The build of ``12db7ac``, flow figures on the corner's wires:

==========  ============  =========  =========  ==========  ======  ===============
level       stage         WNS (ns)   TNS (ns)   hold (ns)   DRC     cells
==========  ============  =========  =========  ==========  ======  ===============
ras_tile    clock tree    +1.13      0.00       +0.05       -       16,190 synth.
ras_tile    final         +1.05      0.00       +0.07       0       18,248 placed
teruel_ras  clock tree    +0.17      0.00       +0.09       -       67,628 synth.
teruel_ras  glob. route   -0.05      -0.46      +0.03       -       after repair
teruel_ras  ECO           -0.14      -0.89      +0.09       0       before the ECO
teruel_ras  final         0.00       0.00       +0.09       0       82,754 placed
==========  ============  =========  =========  ==========  ======  ===============

Sign-off, before (r09) and after:

============================  ======================  ======================
figure                        r09                     r10
============================  ======================  ======================
top setup, slow               -0.097 ns (5 ends)      +0.075 ns
top hold, fast                +0.019 ns               +0.046 ns
tile setup / hold             +1.28 / +0.057 ns       +1.089 / +0.069 ns
top die                       2232.48 x 2203.74 um    2232.48 x 2211.30 um
top power (typ, workload)     130.8 mW                198.8 mW
top static drop               0.03%                   0.043%
flat setup, func slow         -0.097 ns (signoff      -0.047 ns (scan_out)
                              parasitics)
============================  ======================  ======================

The top's power now counts the four tiles' own runs (4 x 16.6 mW), which
sign-off adds only when the tile's whole run lies in the same build folder;
r09's top run lacked it. Not checked here: the experiments' rows were judged
on the flow's own figures only, and sign-off ran on the last build alone.
