r04: tile frame for the reworked RTL, and long wires at the top
================================================================

After the tile's RTL shrank to 507,323 um2 and the top's to 1,241,012 um2,
``scripts/derive_floorplan.py`` gave a tile frame of 1131.36 x 744.66 um and
a channel of 276.32 um, a die of 2572.32 x 2559.06 um (6.583 mm2). We set the
frame and made the floorplan stage compute the channel from each synthesis,
since the top's RTL was still moving by several percent from one hour to the
next.

The top's worst path then ran through two long wires in the expander's walk,
driven by small gates::

    0.190 pF  1.495  5.878 v u_expander/u_walk/_30786_/Y (sg13g2_nand2_1)
    0.115 pF  1.225  7.103 ^ u_expander/u_walk/_30787_/Y (sg13g2_nand2_2)
    -1.93   slack (VIOLATED)

Repair buffers no wire for length alone unless told to. With a limit of
300 um on unbuffered wires (``repair_design -max_wire_length 300``, at both
levels):

===============================  ==========  ==========
                                 before      after
===============================  ==========  ==========
worst slack of the top (ns)      -1.93       -0.19
total negative slack (ns)        -23.70      -0.70
worst slack of the tile (ns)     +0.71       +0.65
===============================  ==========  ==========

The walk's paths have 40 to 45 cells of logic between registers, which
leaves them with little to spare at any placement: a placement of an
intermediate RTL in this run had them at -0.64 ns. We reported them to the
lead (startpoints ``u_expander/u_walk/box_x1``, ``frame_right``, ``level``;
endpoints ``element_x``, ``element_y``, ``next_data``, ``cur_data``).
