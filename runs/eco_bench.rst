Release 1.4 patch: bench, monitor runs and planted faults
==========================================================

Release 1.4 adds the starved-broadcast status (``STARVED``, ``LATE``,
``ERROR[4]``, ID ``0x54455202``) as patches in ``eco/`` to release 1.3's
RTL, testbench and documents, which ``make eco-source`` applies to a copy
in the build folder. The figures below are from the patched sources of
commit ``60f0005`` and its successors up to the ECO's layout, which change
no source.

Synthesis
---------

The patched top synthesizes with release 1.3's settings to 86,030 cells
(84,212 for release 1.3), within the ceiling of 90,000. The new unit
``ras_starve`` is 1,307 cells with 168 flops; ``ras_regs`` grows by 86 and
``ras_status`` by 21. Synthesis also restructures unchanged units: the
expander's root walk reads 436 more cells, which the ECO does not take,
since it brings in only the cones of new and changed registers. The cone
script (``scripts/eco_cones.py``) finds 172 new registers and 34 changed
ones (the 32 read data bits, which read the new counters, and the two read
response bits, named in the ECO's configuration), whose cones hold 1,420
gates. 143 more registers read other leaves in the new netlist than in the
layout (synthesis found other redundant inputs); they are left as they are
and the equivalence proofs judge the result.

Sign-off bench
--------------

``signoff run signoff/teruel_ras_eco.toml --only lock,design,bench``: lock
3 of 3, design 14 of 14, bench 15 of 16. Every run passes but the
conforming run, which reads 91.30 on stripe 3 as on release 1.3 and stays
listed in ``signoff/pending``; the workload reads 100 and the throttled run
12.68. The bench reads ``STARVED`` and ``LATE`` after every stripe, and a
stripe whose rate at the pixel port reads below 100 must show both grown.
In the conforming run, read after each stripe's last pixel beat, stripe 3
grew by 75 and 3 (the growth read after a stripe can include the next
stripe's first frames, so a stripe with no late frame of its own can read a
neighbour's). The throttled stripe gave 2,721 and 12. ``ERROR[4]`` is
checked against whether ``LATE`` rose since the bit's last clear.

Monitor runs
------------

``make starve-bench`` runs the patched top with a monitor bound to the
clipper, which computes the specification's rule from the broadcast
register, the broadcast stage and the pacing registers, and compares the
core's counters and flag with it after every edge and in every register
read (5.4 s for the seven runs).

===========  ==========================================  ====================
run          stripes                                     STARVED / LATE
===========  ==========================================  ====================
full         conforming stripes at full rate             0 / 0
bottom       frames bound by rectangles clipped at the   0 / 0
             bottom edge
b2b          back-to-back stripes, two with an empty     0 / 0
             first frame
chain        a deep chain whose first reads miss         243 / 11 a pass
chain_hold   the same with ``pix_ready`` held low for    89 / 6 with long
             long and for short stretches                stretches
reset        a core reset in mid-frame with a result     0 after the reset,
             pending                                     243 / 11 again
conforming   the whole conforming case                   113 / 11; stripe 3
                                                         77 / 4
===========  ==========================================  ====================

Stripe 3 of the conforming case is late in frames 0, 1, 7 and 8, by 2, 2,
21 and 52 cycles.

Planted faults
--------------

``make starve-bench-fault`` plants each fault in a copy of the patched RTL
and runs the monitor run that must catch it (3.9 s):

============  ====================================  ==========  ==========================================
fault         change                                run         FAIL line
============  ====================================  ==========  ==========================================
hold_taken    hold cycles added to the larger of    chain_hold  STARVED is 421 in the core and 441 in the
              2R and 2W                                         monitor
first_frame   a stripe's first frame opened a       b2b         STARVED is 1 in the core and 0 in the
              cycle after the last boundary                     monitor
valid_beats   valid beats counted for first beats   bottom      STARVED is 12 in the core and 0 in the
                                                                monitor
flag_early    ERROR[4] set while the open frame is  chain       ERROR[4] is 1 in the core and 0 in the
              over its floor                                    monitor
clear_wins    a clear of ERROR[4] wins over its     chain       ERROR[4] is 0 in the core and 1 in the
              set                                               monitor
============  ====================================  ==========  ==========================================

The sign-off bench was also run by hand on three faulty copies: a ``LATE``
that never counts fails the conforming and throttled runs, an ``ERROR[4]``
never set fails the stripes, throttled and corners runs, and flag_early
fails the throttled and random runs.

Not checked
-----------

- The sign-off bench can't time a clear against a set on one edge from the
  ports, so only the monitor run judges set-wins of bit 4.
- The saturation of a frame's counts at ``2^24 - 1`` and the counters' wrap
  at ``2^32`` are not simulated; the reader of the patch read them only.
- Coverage and mutants of the patched top are not judged, because the
  conforming run fails (listed in ``signoff/pending``).
