Sign-off of run r09
===================

Both levels were judged whole by ``signoff run``, the tile first, on the
layouts that the flow of commit ``cd295af`` builds. The lines below are
excerpts of the two runs' output; each run's report.json lies under
``build/signoff/NAME/``.

Tile
----

``signoff run -j 8 signoff/ras_tile.toml``::

    PASS  structure    6 of 6 items passed
    PASS  equiv        5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          8 of 8 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 384 points of power.sources; VSS at the 408 points of power.sources
    PASS  gatesim      16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       15 of 15 items passed
    figures: synth_cells=16187 die_area_um2=4.9426e+05 ... power_mw=16.629 period_ns=6.45 setup_slack_ns=1.2792 hold_slack_ns=0.057024
    SIGNOFF PASS ras_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The ir check's drop was 0.045% (0.54 mV) at those points, from a run of
``--only ir``.

Top
---

``signoff run -j 8 signoff/teruel_ras.toml --record``, in every mode
(``func``, ``shift``, ``mbist``) at the slow, typical and fast corners::

    PASS  bench        16 of 16 items passed
    PASS  structure    7 of 7 items passed
    PASS  coverage     9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    9 of 9 items passed
    PASS  macros       11 of 11 items passed
    PASS  electrical   28 of 28 items passed
    FAIL  slack        70 of 72 items passed
            fail setup/func/slow_1p08V_125C: -0.096877 ns (at least 0), u_expander/u_walk/cur_group[4]$_DFFE_PP0P_/Q
            to u_cell_lib/g_bank[0].addr_q[4]$_DFFE_PP0P_/D; 5 of 26489 endpoints miss, by 0.2887 ns in all
            fail setup/mbist/slow_1p08V_125C: the same path
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 605 points of power.sources; VSS at the 616 points of power.sources
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    ERROR lvs          11 of 12 items passed
            error inside/ras_tile: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    FAIL  levels       0 of 1 items passed
            fail ras_tile: no run of its own has judged this GDS; see 'signoff help levels'
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=1.4614e+06 wire_length_um=5.8103e+06 power_mw=130.79 period_ns=6.45
    setup_slack_ns=-0.096877 hold_slack_ns=0.018519 timed_endpoints=1.275e+05 exceptions=13
    SIGNOFF FAIL teruel_ras (not signed off): 27 passed; failed: lvs, slack, levels; not applicable: frozen, rebuilt, faults, record

The drop at the feed points was 0.03% on both rails (``ir/VDD.log`` and
``ir/VSS.log`` of the run).

That whole run judged the layouts in a build folder outside the project's
(``-D build=DIR``), and looked for the tile's own report beside them, where
none was; that is why ``lvs`` (the tile's inside) and ``levels`` failed.
With the same layouts copied into the project's build folder, the tile
judged whole again (SIGNOFF PASS) and the top run with ``--only
lvs,levels``, both checks pass; their only failures were the pending rows
that no longer had anything to hold::

    FAIL  lvs          11 of 12 items passed
            fail pending/*: nothing fails under the pending row teruel_ras:lvs: remove the row
            note: black boxes, not checked inside: ras_tile (passed in .../build/signoff/ras_tile/report.json)
    FAIL  levels       1 of 2 items passed
            fail pending/*: nothing fails under the pending row teruel_ras:levels: remove the row

The rows are gone, so the setup miss is the one open item of the top's
sign-off (``signoff/pending``, ``r09_top_routed.rst``).
