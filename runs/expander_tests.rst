Tests of the release 1.1 expander
=================================

Sign-off allows twelve bench runs and all are taken, and the bench and the
conforming and workload cases are locked. The new expander is therefore
tested through new stripes in the case data of existing runs, written from
the specification by its generator (``tests/gen_cases.py``; the first
stripe of each extended case is unchanged, byte for byte).

==================  =======================================================
case, stripe        what it covers
==================  =======================================================
random_0, 1         Frames opened and closed by leaf rectangles that lie
                    in that frame only, some below it; culled array
                    elements whose bodies open with a leaf REF; the random
                    run's back-pressure.
random_2, 1         22 distinct leaves (more than the table's 12 entries)
                    in order and shuffled; a leaf REF first in a body,
                    after a pop, in rows of all eight orientations with
                    negative offsets, at levels 6 and 7 with the first
                    opening at level 8; ARRAY REFs to learned leaves;
                    empty and reversed RECTs; cells that are not leaves
                    (one REF; RECT and REF; two RECTs); root single leaves
                    and a root array of a leaf.
random_2, 2         An eight-level chain with an array at every level, so
                    that each saved level holds two groups of its own, and
                    frames that pass twice over 20 cells of 2 to 9 records.
random_3, 1 to 3    Relearning across stripes: leaves at addresses 0, 2, 4
                    and 6, then other leaves and a three-record cell at
                    those addresses, then a two-RECT cell at 0.
errors, last 4      A learned leaf referenced inside a level-8 instance,
                    single and arrayed (DEPTH), and a FORMAT stripe that
                    REFs a RECT at an address where the stripe before had a
                    leaf.
reuse, 2            One level-7 cell a frame with 28 REFs to four leaves
                    (``R_f`` 28), which only retired leaves place within
                    56 cycles; it must read 100.00.
==================  =======================================================

Result
------

``signoff run signoff/teruel_ras.toml --only design,bench`` on the release
RTL (14 ways, ``e42a3e0``) with these cases: design 14 of 14, bench 15 of
16; every run passes but the conforming run (86.11, the listed miss). The
reuse stripes read 100.00, the throttled run 12.68, the workload 100.00.
The same held on the 16-way RTL of ``bfb7e72`` (conforming 91.84). The
four-state reset check (``make xstate``) passes on the new data with both.

Planted faults
--------------

Each fault is a scratch copy of the RTL with one change, run through every
bench run in the simulator (sign-off's build command with the copy's
sources), on the 16-way RTL before the ways were cut to 14; "previous
data" is the same with the cases of release 1.0.

==============================================  ==========================================  ===============
fault                                           first failing line, new data                previous data
==============================================  ==========================================  ===============
leaf table not cleared at stripe start          random: random_2 stripe 1 frame 0,          caught
                                                pixel row 8 is 0, expected 3
leaf path taken before the DEPTH test           errors: stripe 26 frame 0, pixel row 8      not caught
                                                is 9, expected 6
leaf path taken for REFs with ARRAY set         random_0 stripe 1 frame 1, row 16 is 0,     caught
                                                expected 3
second emit stage judged by the walker's        every run, e.g. random_0 stripe 0 frame 0   caught
frame edges
cache not cleared at stripe start               random run (ERROR flags 0x4, expected 0)    caught
window not taking the read when every way is    not caught                                  not caught
held
==============================================  ==========================================  ===============

The last fault survives: no case reaches a fill with every way held. A
scratch count on the old and new data found at most 15 held ways at a
fill, also with longer bottom cells in the chain stripe. A stripe that
holds 16 groups needs array levels whose resume and child groups are all
distinct at every level while a fill is under way; it was not found. The
weakness is listed.

Not checked
-----------

- Coverage and mutants on the new RTL: both need every bench run to pass,
  and the conforming run fails.
- The fault runs used the simulator, not Verilator.
