Hand-off set of run r13
=======================

``make handoff`` in the build folder of run r13 (``b5586dd``, release 1.3;
the one file marked changed is ``runs/signoff.csv``, which the sign-off
run's record rewrote) gathered 236 files with no finding; the manifest's
result is PASS. Run r12's set held 235 files; the two lists were not
compared file by file, since run r12's full manifest is not kept. The
planted faults of the set (an SDC without its source line, without output
delays and with ideal clocks; the slow parasitics in place of the fast;
the top's typ model missing) each failed as they must. Every constraint
file read back alone with the original's worst setup and hold slack; port
paths lost at most 0.203 ns at the top (hold at the outputs, within the
0.228 ns spread at the reference register) and 0.056 ns in the tile
(setup at the outputs). Netlists, GDS, SPEF and databases are not
committed; these are lines of the manifest, ``build/handoff/MANIFEST.txt``.

::

   Teruel-RAS hand-off set

   commit     b5586dd77629f3c4d7f6628410e66590a6ab3fd1 (dirty: 1 changed or new files)
   written    2026-12-21 12:58 UTC by scripts/handoff_manifest.py
   result     PASS

   Sign-off runs (build/signoff/LEVEL/report.json)
     ras_tile    PASS, 2026-12-21 11:32 UTC, id 0e43e418ce0f (sha256 of report.json); layouts judged against the set: final.gds the same, final.def the same
     teruel_ras  OPEN, 2026-12-21 12:44 UTC, id da2af159721b (sha256 of report.json); layouts judged against the set: final.gds the same, final.def the same

   Timing models of ras_tile, as the flow wrote them
     views_func.sdc: driving cell: none (no set_driving_cell or set_input_transition: ideal edges at every input, the clocks included)
     views_func.sdc: load: set_load 0.020 [all_outputs] (capacitance in pF, the kit's unit)
     views_func.sdc: from build/ras_tile/views/views_func.sdc, the constraints that the models were written with
     views_shift.sdc: driving cell: none (no set_driving_cell or set_input_transition: ideal edges at every input, the clocks included)
     views_shift.sdc: load: set_load 0.020 [all_outputs] (capacitance in pF, the kit's unit)
     views_shift.sdc: from build/ras_tile/views/views_shift.sdc, the constraints that the models were written with
     ras_tile/ras_tile_slow.lib: library ras_tile_slow, 1.08 V, 125.0 C
     ras_tile/ras_tile_typ.lib: library ras_tile_typ, 1.20 V, 25.0 C
     ras_tile/ras_tile_fast.lib: library ras_tile_fast, 1.32 V, -40.0 C
     ras_tile/ras_tile_shift_slow.lib: library ras_tile_shift_slow, 1.08 V, 125.0 C
     ras_tile/ras_tile_shift_typ.lib: library ras_tile_shift_typ, 1.20 V, 25.0 C
     ras_tile/ras_tile_shift_fast.lib: library ras_tile_shift_fast, 1.32 V, -40.0 C

   Timing models of teruel_ras, as the flow wrote them
     model_func.sdc: driving cell: none (no set_driving_cell or set_input_transition: ideal edges at every input, the clocks included)
     model_func.sdc: load: set_load 0.020 [all_outputs] (capacitance in pF, the kit's unit)
     model_func.sdc: from build/teruel_ras/views/model_func.sdc, the constraints that the models were written with
     model_shift.sdc: driving cell: none (no set_driving_cell or set_input_transition: ideal edges at every input, the clocks included)
     model_shift.sdc: load: set_load 0.020 [all_outputs] (capacitance in pF, the kit's unit)
     model_shift.sdc: from build/teruel_ras/views/model_shift.sdc, the constraints that the models were written with
     teruel_ras/teruel_ras_slow.lib: library teruel_ras_slow, 1.08 V, 125.0 C
     teruel_ras/teruel_ras_typ.lib: library teruel_ras_typ, 1.20 V, 25.0 C
     teruel_ras/teruel_ras_fast.lib: library teruel_ras_fast, 1.32 V, -40.0 C
     teruel_ras/teruel_ras_shift_slow.lib: library teruel_ras_shift_slow, 1.08 V, 125.0 C
     teruel_ras/teruel_ras_shift_typ.lib: library teruel_ras_shift_typ, 1.20 V, 25.0 C
     teruel_ras/teruel_ras_shift_fast.lib: library teruel_ras_shift_fast, 1.32 V, -40.0 C

   Parasitics
     ras_tile slow: 19640 nets, 144.460 pF, 3.1567 Mohm in all
     ras_tile typ: 19640 nets, 128.982 pF, 3.1567 Mohm in all
     ras_tile fast: 19640 nets, 113.504 pF, 3.1567 Mohm in all
     teruel_ras slow: 125287 nets, 1427.131 pF, 23.5624 Mohm in all
     teruel_ras typ: 125287 nets, 1274.224 pF, 23.5624 Mohm in all
     teruel_ras fast: 125287 nets, 1121.317 pF, 23.5624 Mohm in all

   Physical netlists
     ras_tile.pg.v: 17161 instances, 14070 of them fill, 33524 VDD and 33524 VSS connections
     teruel_ras.pg.v: 88887 instances, 61172 of them fill, 186521 VDD and 186521 VSS connections

