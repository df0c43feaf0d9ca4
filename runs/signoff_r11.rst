Whole sign-off of run r11 (release 1.1)
=======================================

``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of commit
``9ab5300``, with an empty build folder and an empty ``HOME``: both levels
built to GDS, the ECO included, then ``signoff run`` on the tile and on the
top in the same build folder. The tile passes whole, with the figures of
run r10 to the last digit. The top fails on slack and electrical, which the
pending list of ``9ab5300`` did not yet list; they stand in it from
``20d8422`` on. Bench, coverage, mutants and gate-level runs are open on the
conforming run. Since the top failed, ``make signoff`` stopped before the
own checks; they were run in the same build folder after a fast-forward to
``36f3f19``, which changes no input of the layouts or of sign-off
(below). The lock check is not applicable in a checkout that stands alone.
Excerpts of the command's output follow; the long notes on scan inputs are
cut.

The tile
--------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   N/A   macros       the layout holds no macro
   PASS  size         2 of 2 items passed, 6 s
           note: the design has 15305 of the 50000 cells planned
   PASS  placement    3 of 3 items passed, 8 s
   PASS  structure    6 of 6 items passed, 14 s
   PASS  antenna      1 of 1 items passed, 19 s
   PASS  equiv        5 of 5 items passed, 47 s
           note: compared only with scan_en = 0
   PASS  grid         7 of 7 items passed, 48 s
   PASS  rtl          5 of 5 items passed, 143 s
           note: compared only with scan_en = 0
   PASS  bench        11 of 11 items passed, 147 s
   PASS  crossings    6 of 6 items passed, 148 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_core_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  parasitics   3 of 3 items passed, 167 s
   PASS  corners      12 of 12 items passed, 167 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        42 of 42 items passed, 167 s
   PASS  electrical   19 of 19 items passed, 167 s
   PASS  lvs          8 of 8 items passed, 178 s
   PASS  routing      6 of 6 items passed, 200 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  coverage     3 of 3 items passed, 227 s
   PASS  gatesim      16 of 16 items passed, 269 s
   PASS  exceptions   3 of 3 items passed, 298 s
   PASS  constrained  19 of 19 items passed, 298 s
   PASS  clocks       10 of 10 items passed, 298 s
   PASS  sdc          20 of 20 items passed, 298 s
   PASS  power        3 of 3 items passed, 334 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 384 s
           note: static, with ideal supplies: VDD at the 384 points of power.sources; VSS at the 408 points of power.sources
   PASS  mutants      2 of 2 items passed, 405 s
           note: all: set aside by rule, without proof, and redrawn: 12. Each changes only a RAM's idle pins, unused reads or order of words, or scan mod
           note: survivor 16 (all): rtl/ras_tile_drain.sv:36: u_drain.step is never reset
           note: survivor 112 (control): rtl/ras_tile.sv:55: hold is never reset
   PASS  drc          3 of 3 items passed, 411 s
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=16190 die_area_um2=4.9426e+05 core_area_um2=4.7493e+05 cell_area_um2=3.7603e+05 wire_length_um=7.8132e+05 power_mw=16.615 period_
   SIGNOFF PASS ras_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

The top
-------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   OPEN  bench        15 of 16 items passed, 21 s
           fail run/test=conforming: BENCH FAIL conforming: case conforming stripe 10 reads 86.11%, a conforming stripe must read 100 (cycle 16798), afte
   OPEN  coverage     1 of 2 items passed, 22 s
           error run: run test=conforming of teruel_ras_tb does not pass: BENCH FAIL conforming: case conforming stripe 10 reads 86.11%, a conforming str
   PASS  size         2 of 2 items passed, 25 s
           note: cells inside ras_tile are not counted
   PASS  placement    3 of 3 items passed, 34 s
   PASS  structure    7 of 7 items passed, 75 s
           note: unread inputs that are listed: 26
   PASS  grid         7 of 7 items passed, 85 s
   PASS  antenna      1 of 1 items passed, 122 s
   OPEN  mutants      0 of 1 items passed, 178 s
           error run: with no mutant on, run test=conforming of teruel_ras_tb does not pass on the RTL as Yosys reads it: BENCH FAIL conforming: case con
   PASS  equiv        6 of 6 items passed, 329 s
           note: compared only with scan_en = 0
   PASS  crossings    9 of 9 items passed, 337 s
           note: declared related, and left to timing where the SDC times them together: clk_core, clk_cfg
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_core_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  macros       11 of 11 items passed, 347 s
   PASS  parasitics   3 of 3 items passed, 531 s
   FAIL  electrical   25 of 28 items passed, 532 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_gather/u_buffer2/u_macro/A_DIN[59] 0.7321 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_gather/u_buffer2/u_macro/A_DIN[59] 0.7321 ns (at most 0.5952)
           fail slew/mbist/slow_1p08V_125C: 1 pins over; worst u_gather/u_buffer2/u_macro/A_DIN[59] 0.7321 ns (at most 0.5952)
   PASS  corners      15 of 15 items passed, 536 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   FAIL  slack        68 of 72 items passed, 592 s
           fail setup/func/slow_1p08V_125C: -0.3216 ns (at least 0), u_expander/u_walk/top_slot[0]$_DFFE_PP0P_/Q to u_cell_lib/g_bank[2].addr_q[6]$_DFFE_
           fail output_setup/func/slow_1p08V_125C: -0.15746 ns (at least 0), u_tile0/scan_out[4] to scan_out[4]; 2 of 166 endpoints miss, by 0.2757 ns in
           fail setup/mbist/slow_1p08V_125C: -0.3216 ns (at least 0), u_expander/u_walk/top_slot[0]$_DFFE_PP0P_/Q to u_cell_lib/g_bank[2].addr_q[6]$_DFFE
           fail output_setup/mbist/slow_1p08V_125C: -0.15746 ns (at least 0), u_tile0/scan_out[4] to scan_out[4]; 2 of 166 endpoints miss, by 0.2757 ns i
           note: timed by the project's Liberty views as given, not flat: ras_tile
           note: the worst paths are in build/signoff/teruel_ras/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  power        4 of 4 items passed, 797 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each ras_tile counts with the 16.62 mW of its own run
   PASS  exceptions   3 of 3 items passed, 944 s
   PASS  constrained  26 of 26 items passed, 945 s
           note: timed by set_max_delay alone, with no port budget: mbist_en
   PASS  clocks       24 of 24 items passed, 945 s
   PASS  sdc          30 of 30 items passed, 945 s
   PASS  ir           2 of 2 items passed, 1029 s
           note: static, with ideal supplies: VDD at the 605 points of power.sources; VSS at the 616 points of power.sources
   OPEN  gatesim      22 of 24 items passed, 1061 s
           fail synth/test=conforming: fails from seed1, seed2, seed3, ones: BENCH FAIL conforming: case conforming stripe 10 reads 86.11%, a conforming 
           fail final/test=conforming: fails from seed1, seed2, seed3, ones: BENCH FAIL conforming: case conforming stripe 10 reads 86.11%, a conforming 
   PASS  routing      6 of 6 items passed, 1164 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          11 of 11 items passed, 1516 s
           note: black boxes, not checked inside: ras_tile (passed in build/signoff/ras_tile/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
   PASS  rtl          6 of 6 items passed, 1540 s
           note: compared only with scan_en = 0
   PASS  drc          3 of 3 items passed, 3646 s
           note: black boxes, not checked inside: ras_tile (passed in build/signoff/ras_tile/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_rate_pct=100 bench_throttled_rate_pct=12.68 synth_cells=83153 die_area_um2=5.4599e+06 core_area_um2=5.4364e+06 cell_area_um2=1.9736e+06
   SIGNOFF FAIL teruel_ras (not signed off): 23 passed; failed: slack, electrical; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen,

The IR report of the top gives a worst drop of 2.03 mV on ``VDD`` (0.17%);
release 1.0 read 0.043%. The rails now meet the TopMetal1 straps through
stacks of two columns of cuts, against the straps' full width before
(``runs/r11_closure.rst``).
