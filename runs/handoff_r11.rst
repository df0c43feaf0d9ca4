Hand-off set of run r11
=======================

``make handoff`` on the checkout of run r11 after its own checks (at
``2b9e735``, whose layouts are those of ``9ab5300``) gathered 222 files with
no finding. Beside release 1.0's set it holds the top's own abstract
(``teruel_ras/teruel_ras.lef``) and its timing models at slow, typ and fast,
each written in a session of its own, and the tile's shift-mode models.
Netlists, GDS, SPEF and databases are not committed; these are lines of the
manifest, ``build/handoff/MANIFEST.txt``.

::

   Teruel-RAS hand-off set
   
   commit     2b9e73516746e84a402829a81418604693fb63db
   written    2026-12-21 02:21 UTC by scripts/handoff_manifest.py
   result     PASS
   
   Sign-off runs (build/signoff/LEVEL/report.json)
     ras_tile    PASS, 2026-12-21 00:44 UTC, id 8c5215046b1e (sha256 of report.json); layouts judged against the set: final.gds the same, final.def the same
     teruel_ras  FAIL, 2026-12-21 01:45 UTC, id 876eec9c0864 (sha256 of report.json); layouts judged against the set: final.gds the same, final.def the same
   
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
     teruel_ras/teruel_ras_slow.lib: library teruel_ras_slow, 1.08 V, 125.0 C
     teruel_ras/teruel_ras_typ.lib: library teruel_ras_typ, 1.20 V, 25.0 C
     teruel_ras/teruel_ras_fast.lib: library teruel_ras_fast, 1.32 V, -40.0 C
   
   Parasitics
     ras_tile slow: 19640 nets, 144.460 pF, 3.1567 Mohm in all
     ras_tile typ: 19640 nets, 128.982 pF, 3.1567 Mohm in all
     ras_tile fast: 19640 nets, 113.504 pF, 3.1567 Mohm in all
     teruel_ras slow: 119539 nets, 1641.779 pF, 24.9453 Mohm in all
     teruel_ras typ: 119539 nets, 1465.874 pF, 24.9453 Mohm in all
     teruel_ras fast: 119539 nets, 1289.969 pF, 24.9453 Mohm in all
   
   Physical netlists
     ras_tile.pg.v: 17161 instances, 14070 of them fill, 33524 VDD and 33524 VSS connections
     teruel_ras.pg.v: 82471 instances, 57276 of them fill, 176879 VDD and 176879 VSS connections
   

The top's models are of the functional mode with the tiles' models inside;
they carry no test-mode arcs, and no check compares them with flat timing.
The planted faults of the hand-off (``handoff-model-fault``,
``handoff-spef-fault``, ``handoff-sdc-fault``) each failed on this set, as
they must.
