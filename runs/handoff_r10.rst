Hand-off set of run r10
=======================

``make handoff`` on the checkout of run r10 (at ``9dfe95c``, whose layouts
are those of ``12db7ac``) gathered 207 files with no finding. Netlists,
GDS, SPEF and databases are not committed; these are lines of the
manifest, ``build/handoff/MANIFEST.txt``.

::

   Teruel-RAS hand-off set
   
   commit     9dfe95c3961880fb505381a447df4916b4cabe14
   written    2026-12-20 18:42 UTC by scripts/handoff_manifest.py
   result     PASS
   
   Sign-off runs (build/signoff/LEVEL/report.json)
     ras_tile    PASS, 2026-12-20 17:39 UTC, id ff1cdfdbe0aa (sha256 of report.json); layouts judged against the set: final.gds the same, final.def the same
     teruel_ras  OPEN, 2026-12-20 18:25 UTC, id 716613d6ff88 (sha256 of report.json); layouts judged against the set: final.gds the same, final.def the same
   
   Timing models of the tile, as the flow wrote them
     driving cell: none (no set_driving_cell or set_input_transition: ideal edges at every input, clk_core included)
     load: set_load 0.020 [all_outputs] (capacitance in pF, the kit's unit)
     from build/ras_tile/views/views.sdc, the constraints that the models were written with
     ras_tile/ras_tile_slow.lib: library ras_tile_slow, 1.08 V, 125.0 C
     ras_tile/ras_tile_typ.lib: library ras_tile_typ, 1.20 V, 25.0 C
     ras_tile/ras_tile_fast.lib: library ras_tile_fast, 1.32 V, -40.0 C
   
   Parasitics
     ras_tile slow: 19640 nets, 144.460 pF, 3.1567 Mohm in all
     ras_tile typ: 19640 nets, 128.982 pF, 3.1567 Mohm in all
     ras_tile fast: 19640 nets, 113.504 pF, 3.1567 Mohm in all
     teruel_ras slow: 90419 nets, 1322.666 pF, 19.6496 Mohm in all
     teruel_ras typ: 90419 nets, 1180.952 pF, 19.6496 Mohm in all
     teruel_ras fast: 90419 nets, 1039.238 pF, 19.6496 Mohm in all
   
   Physical netlists
     ras_tile.pg.v: 17161 instances, 14070 of them fill, 33524 VDD and 33524 VSS connections
     teruel_ras.pg.v: 69133 instances, 52776 of them fill, 143259 VDD and 143259 VSS connections
   

Each mode's stand-alone constraints read back alone in a fresh session, with
no sign-off procedure defined, no new unconstrained endpoint and the same
slack but at ports, which lose the common-path credit that a reference
register earned (at the top up to 0.035 ns of setup and 0.19 ns of hold):

::

     handoff_sdc ras_tile func readback: 0 failed
     PASS setup: original 1.0491, written 1.0491 ns (0.0000 ns less, common-path credit at most 0.1190 ns)
     PASS setup_to_outputs: original 1.2519, written 1.1964 ns (0.0555 ns less, common-path credit at most 0.1190 ns)
     PASS hold_to_outputs: original 0.3511, written 0.3142 ns (0.0369 ns less, common-path credit at most 0.1190 ns)
     handoff_sdc ras_tile shift readback: 0 failed
     PASS setup: original 22.9932, written 22.9932 ns (0.0000 ns less, common-path credit at most 0.1190 ns)
     PASS setup_to_outputs: original 28.3019, written 28.2464 ns (0.0555 ns less, common-path credit at most 0.1190 ns)
     PASS hold_to_outputs: original 0.3511, written 0.3142 ns (0.0369 ns less, common-path credit at most 0.1190 ns)
     handoff_sdc teruel_ras func readback: 0 failed
     PASS setup: original 0.0008, written -0.0342 ns (0.0350 ns less, common-path credit at most 0.2174 ns)
     PASS setup_to_outputs: original 0.0008, written -0.0342 ns (0.0350 ns less, common-path credit at most 0.2174 ns)
     PASS hold_to_outputs: original 0.4609, written 0.2686 ns (0.1923 ns less, common-path credit at most 0.2174 ns)
     handoff_sdc teruel_ras mbist readback: 0 failed
     PASS setup: original 0.0008, written -0.0342 ns (0.0350 ns less, common-path credit at most 0.2174 ns)
     PASS setup_to_outputs: original 0.0008, written -0.0342 ns (0.0350 ns less, common-path credit at most 0.2174 ns)
     PASS hold_to_outputs: original 0.4609, written 0.2686 ns (0.1923 ns less, common-path credit at most 0.2174 ns)
     handoff_sdc teruel_ras shift readback: 0 failed
     PASS setup: original 9.0172, written 9.0172 ns (0.0000 ns less, common-path credit at most 0.2174 ns)
     PASS setup_to_outputs: original 17.1017, written 17.1017 ns (0.0000 ns less, common-path credit at most 0.2174 ns)
     PASS hold_to_outputs: original 0.4609, written 0.2686 ns (0.1923 ns less, common-path credit at most 0.2174 ns)
