Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught. Each row is a
``signoff run signoff/NAME.toml --only mutants`` on the RTL and benches of
the commit named, or on the working tree named.

==========  ==============================  ===========  ============  =====================================
level       RTL and benches                 all (26)     control (14)  verdict
==========  ==============================  ===========  ============  =====================================
ras_tile    c49fb6b                         27 of 30     17 of 20      pass
ras_tile    82ab971                         29 of 30     19 of 20      pass
teruel_ras  84dd652                         20 of 30     16 of 20      fail on all modules
teruel_ras  3ac75b4                         23 of 30     17 of 20      fail on all modules (pending)
teruel_ras  5bd033e                         23 of 30     17 of 20      fail on all modules (pending)
teruel_ras  working tree of 539fee4 plus    25 of 30     16 of 20      fail on all modules (pending)
            the new tests
teruel_ras  cd295af                         26 of 30     16 of 20      pass
==========  ==============================  ===========  ============  =====================================

At ``cd295af`` (CI's run on a clean checkout, and the top's whole sign-off
of run r09) the top passes. The change that moved the figure is the SRAM
read register of ``820f041``, which now loads on every edge: it was made
for timing, because the load enable put a multiplexer between ``A_DOUT`` and
the register, and with the enable the ``read_issued`` flop went too, so its
survivor (never reset) is no longer drawn. The four survivors left are
``u_root.step`` updated in every phase, the instance queue's entry 3 written
on every push, ``list_col`` never reset and ``win_flying`` ignoring the kind
of read, as above; none is proved. The four survivors in control logic are
the cache's hit compare inverted, a walker stall constant inverted, the
clipper's empty test stuck at 0 (unreachable from the top since
``6bbaaf1``, as ``bench_rate.rst`` says) and the BIST enable's mode match
stuck at 1; they were read from the report only, not analysed further.

Tile
----

Six survivors of the first draw needed better tests. Two corners of one beat
on different rows, which the interface allows and the clipper never sends,
now reach the decode's shared slot, and resets asserted mid-beat and in scan
mode now show lost resets. Two survivors remain: the drain's ``step`` and the
registered hold reach the ports only through terms gated by the drain's
``active``, which a boundary sets at least three edges after reset, by when
both have been reloaded.

Top
---

The top's first run did not start: with no mutant on, every bench run failed
on the netlist that the check builds. The simulator does not re-run logic fed
only by writes made inside class methods, and the bench drove the AXI4-Lite
ports from such methods, so the read handshake was taken one ``clk_cfg``
edge late. The bench now drives those ports from its module-level drive
block (commit ``84dd652``).

The ``visits`` case and a core reset in the middle of a frame then caught
four more. The seven survivors at ``3ac75b4``, and why no test of the ports
shows them (read from the RTL; none is proved):

- ``u_root.step`` updated in every phase: the slot queue is empty outside
  the frame phase, so nothing moves.
- Entry 3 of the expander's instance queue written on every push: no push
  happens while the queue holds four.
- ``list_col`` never reset: read only for entries whose valid bit is set, and
  every write that sets it writes ``list_col`` too.
- ``win_flying`` ignoring the kind of read in flight: a window keeps its tag
  through a flush only if another kind of read of the same group is in
  flight, which the read order rules out.
- ``read_issued`` of output buffer 1 never reset: one extra word reaches
  ``pix_data[79:64]`` while ``pix_valid`` is low, where the interface
  defines nothing.
- Two cache-way mutants that drop a hit: the walker reads the group from the
  library again and gets the same records, so only timing moves; the
  workload and throttled runs took the same number of cycles.

The goal stays pending at 23 of 30 (``signoff/pending``).

Top, second pass
----------------

The draw at ``5bd033e`` left the same seven survivors. Two of them, the
cache-way mutants, change only how fast the expander walks, so we answered
them with a throughput test that the specification states. A stripe that
keeps the stripe rules is rasterized at full rate (specification, Stripe
rules and Throughput), so the throttled run now also runs the ``reuse`` case
with ``pix_ready`` held at 1 and fails unless each of its two stripes reads
100 by the workload's measure.

- Stripe 0 was built from the cache's structure: four cells a frame, each
  holding a 3 x 2 array of a cell whose body ends with a REF to a leaf two
  groups before it, so each next element reopens a group that the cache
  holds in its third way.
- Stripe 1 is a random conforming stripe (seed 1007). We simulated 1,600
  random conforming stripes of 16 frames against the netlist that the check
  built at ``5bd033e``. 388 of them ran at full rate without a mutant, 7 of
  those slowed when a next-window hit in way 1 was dropped, and none when a
  current-window hit in way 2 was dropped. Stripe 1 is the one that slowed
  most. The other 1,212 stripes ran below full rate without a mutant,
  although they keep the stripe rules.

On the working tree of ``539fee4`` plus the new tests both stripes read
100.00 on the RTL. In our own repeat of the throttled run on the draw's
netlist, the dropped next-window hit took stripe 1 to 71.96 and the dropped
current-window hit took stripe 0 to 71.91, and the check's run above lists
both as caught by the throttled run. Any change that slows the expander on
these stripes fails the test, which is its purpose.

The working tree of that run also held the expander change that was in
progress (rectangles wholly outside the frame are no longer written to the
FIFO). It moved the control draw: the clipper's empty-rectangle test
(``clamp_empty`` stuck at 0) now survives, because as we read the new RTL no
rectangle that clips to nothing reaches the clipper any more, and so does one prefetch mutant of the walker
(``probe_new`` stuck at 0), which only slows the walk. Control stays above
its bar at 16 of 20.

Five survivors remain over all modules. We read each from the RTL, and 300
random stripes run with each of them on the netlist of ``5bd033e`` showed no
change in cycles or results. None is proved.

- ``u_root.step`` updated in every phase, the instance queue's entry 3
  written on every push and ``list_col`` never reset are as stated above.
- ``win_flying`` ignoring the kind of read: a window whose own read was
  dropped by a flush could keep its tag only if a REF, ARRAY or HEADER read
  of the same group were still in flight. At a flush every list read has
  returned (the flushing slot's HEADER read was asked after them), window 1
  always lies above every child's header group, and window 0 is re-tagged
  only at the start of a frame's walk, before any slot that could flush.
- ``read_issued`` of output buffer 1 never reset: the flop samples ``men``
  and ``ren``, which the reset holds low, so it differs only between a reset
  and the next clock edge. The one word that it then loads reaches
  ``pix_data[79:64]`` only while ``pix_valid`` is low. The interface
  specification defines ``pix_data`` only for offered beats, so no test may
  check it there.

The goal stays pending at 25 of 30.

Top, release 1.3
----------------

Sign-off does not judge the top's mutants while the conforming run fails
(``signoff/pending``). To see where the tests stand, we ran
``signoff run signoff/teruel_ras.toml --only coverage,mutants`` on a scratch
copy of ``701fb65`` (the release 1.3 RTL) whose design list leaves the
conforming run out. This is a probe, not a sign-off: the conforming run is
locked and stays in the design list, and the probe's verdicts are ours.

Coverage passed every item on that copy; its only failure was the pending
row, which had nothing left to hold. The draw, which follows the RTL,
left six survivors over all modules, 24 of 30 caught where 26 are needed,
and three in control logic, 17 of 20 (14 needed):

- ``u_root.step`` updated in every phase, entry 3 of the expander's
  instance queue written on every push, ``list_col`` never reset and
  ``win_flying`` ignoring the kind of read (survivors 0, 16, 32 and 30),
  each as stated for the second pass above.
- A next-window hit dropped in cache way 1 and a current-window hit dropped
  in way 2 (survivors 2 and 31), the two mutants that the reuse stripes of
  the second pass were built to catch. On the release 1.3 RTL those
  stripes still read 100 with either mutant on: the clipper's queue gives
  the walker a lead that hides the reads lost on them.
- In control logic, the walker's stall constant inverted (104), the
  clipper's empty-rectangle test stuck at 0 (107) and the cache's prefetch
  probe inverted (111). 104 and 107 were read from the report only, as in
  the second pass, and not analysed further; none is proved.

For survivors 2, 31 and 111 we searched for stripes near the walker's
limit. ``tests/probe/gen_probe.py --seeded`` drew 2,000 conforming stripes,
each from its own seed (20000 to 21999), and we ran the conforming run of
each batch on the netlist that the check had built, with no mutant and with
each of the three (``+signoff_mutant=N``). 1,915 stripes read 100 with no
mutant; 35 of them fell below 100 with survivor 2 on, 2 with survivor 31
and 9 with survivor 111. The reuse case took the one that fell furthest
for each: seed 20545 (survivor 2, 88.50), 21872 (survivor 31, 88.53) and
20879 (survivor 111, 96.78), the figures of the throttled run on the new
reuse case, in which all six stripes read 100 with no mutant
(``556510b``). Two probes of the same kind over the stripes of seeds 9100
and 9300, drawn as the conforming case draws, had found candidates too.

The same probe on the new tests caught both cache-way mutants and the
prefetch probe: 26 of 30 over all modules and 18 of 20 in control logic,
each at its bar. The four survivors over all modules and survivors 104 and
107 in control logic remain. Whether sign-off's own run passes can be
known only once the conforming run passes, since that run joins the
bench and may catch more.
