r09: the top routed
===================

Run r08 left the top stopped at global routing. We took the floorplan and
the flow through a series of changes, each judged at global routing in a
scratch copy of the flow, and then built the result from the committed
files. The figures of the final build are in the runs table.

Experiments
-----------

Every row is the top at global routing after its clock tree, on the RTL of
``5bd033e`` and later. "Overflow" is the sum that the global router prints
with congestion allowed, in tracks over the adjusted capacity; "tile
reserve" means the cuts of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5
that the flow had, "20%" a cut of 0.2 on every layer. WNS is before the
repair on global routes.

====  ==========================================================  ==============  ===========  ========
row   change                                                      overflow        overflow     WNS (ns)
                                                                  (tile reserve)  (20%)
====  ==========================================================  ==============  ===========  ========
x0    the flow as it was                                          47,760          -            -6.10
x1    pairs at both ends of the bar, middle free                  49,724          -            -5.04
x3    x0 with the Q-only scan flop, synthesis buffers removed,    44,556          13,291       -2.45
      an 800 um wire limit and the tile's south pins near the
      corner
x4    x1 with the same                                            37,211          19,494       -1.94
x5    x3 with the scan flops counted into the start area          36,073          -            -6.30
      (die 2232 x 2359 um)
x6    arms staggered, with the x3 changes                         52,172          5,953        -3.05
x6    the same, Metal4 tracks at 0.42 um                          -               2,131        -3.34
x7    x6 with a 40% partial blockage over the vertical bar        87,233          -            -
x8    x6 with the start area of x5                                35,740          5,885        -2.39
x9    x6 with a site of padding on each side of the root's cells  -               11,590       -5.70
x12   x6 with a vertical bar of 420 um                            -               4,854        -2.98
====  ==========================================================  ==============  ===========  ========

The maps of overflow by 100 um square showed why. In x0 it lay in the
614 um between the SRAM columns, where the inner SRAMs of both arms met on
the midline. Moving the pairs to the ends of the bar (x1, x4) opened the
midline but moved the crowding to the rows of the inner SRAMs, which again
blocked both arms at once. Staggering the arms leaves one arm open in every
row but the two next to the tiles; with the tile reserve it still read
high, because that reserve took 65% of Metal2, and with 20% on every layer
it fell to about 6,000. Lower density (x5, x8), a wider bar (x12), padding
(x9) and a blockage over the vertical bar (x7) did not help or made it
worse: the demand is local, at the mouths of the arms and in the bar.

With the flow's own gate (the router stops on overflow, and setup must stay
above a floor), staggered arms with SRAMs flush to the die edge passed the
first global route and then failed after repair. The channels between the
cell-library pairs open only toward the center, and 486 nets had to leave
one of them through 438 tracks; widening the channels to 160 um drew more
logic in (793 nets through 619 tracks), and a placement blockage over the
channels pushed that logic into the arm's middle instead (2,389 nets
through 1,505 tracks). Alleys without cells between the SRAM columns and
the die edge joined the channels and the middle on the far side: with
40 um the route passed, and with 60 um (50 um free) and the tile's south
pins within 100 um of the corner it left 3,238 edges in the reserve and
-0.61 ns after repair.

The worst paths after repair then ran through long top wires driven by
one-drive buffers with slews near 3 ns, which the timing repair had left,
and from each SRAM's clock through the read register's load enable. The
flow now bounds slews at 1 ns for the repair on global routes and runs it
twice, and the read register loads on every edge, since the macro holds
``A_DOUT`` between reads. The SRAM clock lead now counts from the mean
arrival at the top's flops: counted from the SRAM pin's own arrival, which
the tree had put 0.33 ns after the read registers, it left the reads
0.2 ns short even before routing.

Result
------

The first build with all of these changes (the working tree of
``87ea870``) routed with no overflow, 489 to 764 gcell edges using part of
the 20% reserve, setup -0.18 ns and hold +0.07 ns on global routes after
repair, and detailed routing ended with 0 violations and 0 antenna
violations. Wire lengths: Metal2 1.25 m, Metal3 1.82 m, Metal4 1.49 m,
Metal5 1.29 m; 801,419 vias.

ECO and sign-off
----------------

The routed top missed setup by 0.14 ns at two walker registers on the
flow's own extraction, so a scripted ECO stage (``flow/teruel_ras/eco.tcl``)
now repairs the routed database on extracted wires, keeping the global
routes of unchanged nets, and routes again; it took setup to +0.05 ns with
no router violation. The first whole sign-off of the top on that layout
failed four checks::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 26 unread inputs not listed under [[allow]] what = "unread_input": cfg_araddr[0], ...
    FAIL  electrical   27 of 28 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: mbist_en
    FAIL  slack        70 of 72 items passed
            fail setup/func/slow_1p08V_125C: -0.16343 ns (at least 0), u_expander/u_walk/top_slot[0]$_DFFE_PP0P_/Q
            to u_expander/u_walk/map_by[23]$_DFFE_PP0P_/D; 93 of 26489 endpoints miss, by 4.243 ns in all
    FAIL  mutants      2 of 3 items passed
            fail pending/*: nothing fails under the pending row teruel_ras:mutants: remove the row

- The unread inputs are the AXI4-Lite address bits 1:0 and the write data
  above bit 11 with its strobes, which no register uses; they are listed
  with their reasons in the configuration.
- The repairs after the clock tree had removed the port buffer on
  ``mbist_en``; both test-pin buffers are now kept.
- Sign-off's slow corner takes 12% more wire capacitance than the kit's
  nominal rules that the ECO times, so the ECO now repairs to a setup margin
  of 0.25 ns.
- The mutants passed (26 of 30), so the pending row went.

The flat timing of our own on that layout found a removal miss of 3 ps in
shift mode at ``u_cfg_reset_sync``'s reset pins, which the functional repair
does not see; the shift constraints now time ``rst_cfg_n`` against
``clk_cfg`` and the ECO puts a delay cell ahead of those pins. The flat
insertion check found the SRAM clock pins up to 0.49 ns before the tiles'
mean; the clock lead now moves a pin only to a branch no more than 50 ps
before its aim. The figures of the rebuilt layout are the r09 rows of the
runs table.

On the rebuilt layout (commit ``cd295af``) the whole sign-off of the top
fails only the setup check at the slow corner::

    FAIL  slack        70 of 72 items passed
            fail setup/func/slow_1p08V_125C: -0.096877 ns (at least 0), u_expander/u_walk/cur_group[4]$_DFFE_PP0P_/Q
            to u_cell_lib/g_bank[0].addr_q[4]$_DFFE_PP0P_/D; 5 of 26489 endpoints miss, by 0.2887 ns in all

The path leaves the walker in the center and ends at the address register
of the north-west cell-library bank. On the way, one ``sg13g2_inv_8`` drives
572 fF of wire to the address registers of all four banks, and the far gate
takes 0.97 ns. The flow's own extraction reads the path at +0.19 ns, because
the kit's rules are nominal and sign-off adds 12% at the slow corner. Four
ECO settings were tried:

=================================================  ===================  ============
ECO                                                own extraction (ns)  sign-off (ns)
=================================================  ===================  ============
setup margin 0.05 ns                               +0.05                -0.163
setup margin 0.25 ns (the flow)                    +0.19                -0.097
the same with a 600 um wire limit                  -1.53                not run
repair on the extraction scaled by 1.12, margin    +0.19                -0.095
0.05 ns (scratch copy, not in the flow)
=================================================  ===================  ============

None of them splits the 572 fF net, which is what the path needs: a buffer
per bank near its address registers, or the bank address register moved
toward the walker. The miss stays in ``signoff/pending`` with these figures.
The flat timing of our own reads +0.194 ns, on the nominal wires, so it
does not show this miss; it reads each level's SPEF as the views write it.

Not run in these experiments: the turned SRAMs of r08, and any change of
the RTL beyond the read register.
