r02: first complete synthesis and the die
=========================================

The top's RTL was complete for the first time with the expander split into
its root, walk, search and cache units (the design file's list was extended
to them). Synthesized with the tile as a black box:

==================  =======  ======  ============
unit                cells    flops   area (um2)
==================  =======  ======  ============
``u_expander``       55,985   9,898     904,914
``u_gather``          7,794   1,833     514,730
``u_carry``           3,576   1,536      96,700
``u_clipper``         2,851     324      40,098
``u_cell_lib``        2,069     563     412,833
others                3,255     432      45,590
total                75,530  14,586   5,912,418
==================  =======  ======  ============

The total area holds the four tile instances (3,897,553 um2) and the eight
SRAMs (745,445 um2); the top's own cells took 1,269,425 um2. At 56% of the free core, with the
vertical bar at 300 um and near-square, the die came to 7.15 mm2, over the
specification's 7 mm2. The first placement, with channels of 110 um between
the SRAMs, stopped at once::

    [ERROR GPL-0301] Utilization 109.915 % exceeds 100% in region top-level.
    [INFO LPN-0111] ... the cells, with padding, take 1560538.28 um^2, and the
    rows have 1419764.32 um^2 ...

The expander alone, 56,000 cells, was more than the top's plan of 30,000.
We widened the channels to 250 um to place it and reported the counts. The
expander was reworked since; at run r05 it is under 48,000 cells and the die
is within 7 mm2.
