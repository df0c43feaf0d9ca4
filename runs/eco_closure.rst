e01 to e15: the starved-broadcast ECO on release 1.3's finished top
===================================================================

The ECO stage (``flow/teruel_ras_eco/eco.tcl``) starts from release 1.3's
finished top as ``make`` rebuilds it (``build/teruel_ras/final.odb``): a
clean checkout of ``5a1b704`` built by ``.ci/run`` gave both levels'
``synth.v`` and ``final.def`` equal to run r13's to the byte. It takes the
edits that the cone script writes
from the patched synthesis, and finishes in ``build/eco/teruel_ras``. Every
try below ran at eight threads on the same edits: 172 new registers, 34
changed (the read data and response registers), 1,420 gates of their
cones, and 203 start cells that then drive nothing (150 gates of the old
read multiplexer, 44 hold buffers, 7 rebuffers and 2 length buffers on its
paths), which the stage removes. The start reads setup +0.343 ns and hold
+0.084 ns on the stage's own extraction.

======  ==========================================  =============================  ====================================
try     placement of the 1,592 new cells            route                          result
======  ==========================================  =============================  ====================================
e01     at the mean of their pins, then the         2,191 changed nets, 64         47 violations left at the die's
        legalizer: 1,552 cells moved up to 1.7 mm   rounds, 26 min                 centre; extraction refused the
                                                                                   layout (58 faults)
e02     packed into the free runs nearest the       2,758 nets, 15 rounds, 7 min   8,227 violations; the router
        registers, then the legalizer: 1,559                                       stopped, the count falling too
        moved up to 1.35 mm                                                        slowly
e03     packed into the free runs nearest the       2,409 nets, 8 rounds           12,425 violations, 11,115 of them
        registers, kept where packed                                               shorts over the SRAM between the
                                                                                   two channels that the cells filled
e04     the same, one channel filled before the     2,399 nets, 62 rounds,         138 left; taking out the nets at
        next (a step across counts four times)      9.4 min                        them and routing again crept from
                                                                                   3,799 to 10 to 42 in rounds of 4 to
                                                                                   7 min, stopped at 65 min
e05     as e04                                      as e04, 3,632 nets within      138 left, then 129 after the
                                                    40 um of the violations, then  second call and 107 after the
                                                    every signal net               third
e06     the counter in the free runs of the         2,375 nets                     0 violations; setup -41.68 ns
        output-buffer arm's middle channel,                                        inside the counter (nets of up to
        first fit along one list of runs                                           0.26 pF), 677 slew and capacitance
                                                                                   misses on new nets: stopped
e07     the same channel, each cell into the free   2,323 nets for 900 s, then     5 left, then 1; stopped by hand
        run nearest to its own point                580 nets within 40 um          before the third call, which would
                                                                                   have thrown the route away
e08     as e07                                      48 rounds, then rounds of 24   6 left, then 127, 174, 212, 215
                                                    after taking out the nets
                                                    within 40 um
e09     as e07, with a setup repair of the new      stopped before routing         the repair found 79 ends missing
        cells on the placement estimates                                           by over 8% of the period, rebuilt 8
                                                                                   cones and left 1,755 cells for the
                                                                                   legalizer, which moved them up to
                                                                                   716 um
e10     as e07                                      stopped before routing         on the placement estimates the
                                                                                   counter misses by up to 15.17 ns
                                                                                   (78 ends), its 24-bit compare and
                                                                                   subtract through nets of 0.04 to
                                                                                   0.13 pF
e11     as e10, the cells packed in the order of    stopped before routing         up to 18.60 ns on the estimates
        their registers' cones
e12     as e10 with a site beside each cell, then   stopped before routing         the repair resized 166 cells and
        the timing repair of the new cells and the                                 left 65 ends missing; the
        legalizer on all of them                                                   legalizer moved 2,647 cells up to
                                                                                   1.34 mm, and the counter missed
                                                                                   by up to 36.66 ns
e13     as e11, each cell next to the mean of the   stopped before routing         up to 4.95 ns on the estimates,
        cells already packed that it connects to                                   the counters' 24-bit increment
                                                                                   rippling through 23 gates on nets
                                                                                   of 20 to 60 fF
e14     as e13, then the repairs of the new cells   stopped before routing         the electrical repair sized 1,534
        with every start cell held, and the cells                                  new cells and added 672 buffers,
        they sized or added packed again                                           after which the timing repair saw
                                                                                   3 ends missing on the estimates;
                                                                                   72 cells packed again stood off
                                                                                   the site grid (moved by the repair)
======  ==========================================  =============================  ====================================

- e01 placed the counters between the clipper and the registers, at the
  centre of the cross, where routes fill first (Floorplan notes). The
  legalizer of the layout tool keeps clear of the start's wires on a routed
  layout and moved the cells over a millimetre to find such sites, and the
  router could not close the centre.
- In e02 to e05 the counters stand in the free runs of the rows (where the
  start had fill) nearest to the register block at the west edge, whose own
  corner is full: the channel between the cell library's SRAM columns at
  x = 500 to 600 um holds most of them. Only the five copies of the
  clipper's outputs and the gates that feed them stand by the broadcast
  register, so no broadcast net gains a long branch. The packed cells are
  on legal sites and are not legalized again (e03 on).
- e03 spread the cells over two channels, and their nets crossed the SRAM
  between them on Metal5 over its straps. e04 fills the nearest channel
  first, which cut the router's first count from 31,385 to 6,971.
- e04's and e05's first call of the router ends with 138 violations,
  Metal5 shorts over the SRAM column east of the channel, where the
  channel's last cells spill across. A whole new route of every signal net
  (e05 on the old global routes, and a scratch run of e05 on new ones) left
  107 and 109 violations: the cell library arm's channels had become the
  tightest place of the die (the new global routes: 14% of the die over
  what detailed routing can fill, up to 145% at (201.6, 1071.0) um).
- From e06 on the counter stands in the output-buffer arm's middle channel
  (x = 1,700 to 1,900 um), the freest of routes in run r13 (Metal2 to
  Metal5 at 1,000 to 5,000 um of wire a 100 um square, against 10,000 to
  15,000 at the centre), and only its 64 read bits travel to the registers
  at the west edge. The incremental global route there left 2,070 tracks
  over the adjusted capacity, all with free tracks.
- e06 took the runs first fit along one list sorted by distance, which
  scattered connected gates over the channel; its worst path ran through
  nets of 0.15 to 0.26 pF each. From e07 each cell goes to the free run
  nearest to the point that the rounds of placement gave it.
- Limits of the router's rounds or time change what the last calls can
  mend: e07's calls stopped at 900 s each and reached 1 violation; e08's
  stopped at 48 and 24 rounds and diverged. A limit in seconds does not
  repeat, so the committed stage runs the full count.

e15: the layout tool's own ECO command
--------------------------------------

The layout tool can make a routed design take on a new netlist: it keeps
the cells and wires that still serve, places the new cells, repairs and
routes. Given the patched synthesis with release 1.3's scan flops and
chains stitched in the start's order (so that every start flop keeps its
scan input), it matched every register by name and found the change
small: 60 start cells go, 1,610 cells come (1,721 with the counter of one
carry chain), 49 pins of kept cells change nets, and the new flops went
onto clock tree leaves. These tries ran in
scratch folders, with scripts kept outside the repository:

======  ==================================================  =====================================
try     setting                                             result
======  ==================================================  =====================================
e15a    the tool's repair, start cells free                 26,066 start cells moved, 4,305
                                                            resized: not an ECO
e15b    the tool's repair, start cells locked               0 moved; the counter spread over
                                                            x 596 to 1105 um, -9.25 ns (estimate)
e15c    as e15b, counter with one carry chain               -11.92 ns: ``late_frames``' increment
                                                            spread from x 49 to 541 um
e15d    counter packed cone by cone near (560, 1700) um,    -1.37 ns: ``starved_cycles`` to the
        repair of the new cells' nets                       read data 1.5 mm away
e15e    read counters packed near the register block        -3.52 ns: the repair placed the read
        (150, 900) um, the rest as e15d                     multiplexer's logic anew, far off
e15f    as e15e, repair that places nothing anew            -8.35 ns: 7,240 buffers in 2,382
                                                            nets, scattered by the legalizer
======  ==================================================  =====================================

The counter has to reach the register block on the west edge from the
clipper at (1719, 1812) um, and release 1.3's top has no free area near
either where 1,500 cells fit close together: its free sites are gaps of a
few sites between cells (13 to 16% of the area beside the register block,
36 to 57% only in one pocket north of the cell-library banks, 1.1 mm from
it).

Where it stands
---------------

The ECO did not close in fifteen tries, three of them with the layout
tool's own ECO command. Release 1.4 is instead laid out by release 1.3's
flow as a new run of the patched sources, with release 1.3's pins (run
r14, ``r14_layout.rst``). The ECO's scripts (``flow/teruel_ras_eco/eco.tcl``,
``edits.tcl``, ``flatten.tcl``, ``config.mk``, ``scripts/eco_cones.py``,
``scripts/eco_frozen.py`` and the table ``signoff/teruel_ras_eco.frozen.toml``
that it writes) stay in the tree, outside the build and CI; ``make eco``
runs them at commit ``53881f9``.

The counter that the synthesis estimate timed with 1.71 ns to spare misses
once its 1,300 cells stand in the free runs of an existing layout: those
runs are gaps of a few sites between release 1.3's cells, so the counter
spreads over 200 to 300 um of the channel, and the read counters must
still reach the register block on the far edge. Packed cone by cone, each
cell beside the cells it connects to, it missed by 4.95 ns on the
estimates (e13). The timing repair on the estimates (e09, e12, e15) resized
and added cells that the legalizer then moved up to 1.34 mm, since it
keeps clear of the start's wires.
