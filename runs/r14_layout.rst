r14: release 1.4 laid out as a new run of the patched sources
==============================================================

Release 1.4 first went onto release 1.3's finished top as an ECO, and
fifteen tries did not close it (``eco_closure.rst``). The patched sources
(starved-broadcast status and the two mends) were then laid out by release
1.3's own top flow, unchanged, in a build folder of their own, with the
tile's finished views. Every run here is at eight threads on a clean build
of that folder, and synthesis gives 85,413 to 85,854 cells. Slacks are the
flow's reports (setup at slow, hold at fast, on the stage's wires) unless
sign-off is named.

Runs
----

=======  ==========================================  ===========  ========  ==========  =============
run      sources                                     clock tree   global    final       hold (final)
                                                                  route
=======  ==========================================  ===========  ========  ==========  =============
r14a     mend inside the record action, starve A     +0.03        -0.06     -0.62       +0.06
r14x     r14a without the walker's mend              +0.35        -         -           -
r14b     mend inside the record action, starve B     +0.19        -0.21     -0.31       +0.05
r14y     r14b without the walker's mend              +0.21        +0.17     +0.17       -
r14c     mend beside the record action, starve B,    +0.36        +0.05     +0.06       +0.07
         release 1.3's pins
=======  ==========================================  ===========  ========  ==========  =============

Starve A is the counter as reviewed, starve B the same counts with the
drain floor held in a register and both floors compared and subtracted
side by side (one carry chain in place of four, the same counts over
2,000,000 random cycles and the seven monitor runs). r14x stopped after the
clock tree and r14y after the ECO stage (its final column is that stage's
report). The release 1.3 flow aims its
repairs at +0.35 ns, which release 1.3 met at the clock tree (+0.36).

What failed
-----------

r14a and r14b missed setup on the walker's record registers (``cur_data``,
``next_data``, ``slot_rel_x0``), 111 and 535 ends. r14a's worst path runs
from ``cur_data[185]`` through 45 gates to ``next_data[55]``::

   u_expander/u_walk/next_data[55]$_DFFE_PP0P_/D    7.86    8.48   -0.62 (VIOLATED)
   clock network delay (propagated)  2.283 at the launch, 1.955 at the capture

Its data path is 6.20 ns against release 1.3's 5.37 ns on the same class
of path, and the repair after the clock tree already stopped at +0.03 ns,
short of its aim. The flow's ECO stage ended at -0.352 ns on its own
extraction. Two rounds of repair on r14a's routed layout (the tool's
routed repair with gains of any size and more rounds, then the same at its
highest effort) ended at -0.351 ns: sizing and buffering do not reach it.

Sign-off of r14b (working build, not recorded) read setup -0.238 ns at
slow (``rdata[5]`` of bank 3 to ``slot_rel_x0[1][1]``, 535 of 36,435 ends,
-37.04 ns in all) and failed the frozen table: the pin placer follows the
netlist's cells, and 220 pins moved within their spans (196 changes of
order). Every other check that runs there passed but bench, coverage,
mutants and the gate-level runs, which the conforming run holds.

Cause and fix
-------------

Only the walker's mend separates the runs that met from those that
missed: r14x and r14y, without it, met at the clock tree and r14y met when
routed, while r14a and r14b, with it, did not. That mend set ``rec_depth``
inside the walker's record action, whose decode of the record type and of
``level`` lies on the walker's critical paths (in release 1.3 the worst
path into ``next_data`` starts at ``level[3]``, +0.41 ns). Synthesis then built that cone anew and
slower. The mend now takes the DEPTH of a dropped REF with ARRAY set
beside the action, from ``flag_format``, the record type and ``level``,
into the flag's own pipeline register, and leaves the action as it was
(``eco/mends.patch``). The bench's ``level9`` run and its fault run pass
and fail as before.

The pins of release 1.3's finished top now replace the pin placer's in
release 1.4's placement (``flow/teruel_ras_eco/place.tcl``, which runs
release 1.3's placement script with that one step changed).

r14c, with both changes, met every stage's aim: +0.36 ns at the clock
tree, +0.05 ns on global routes with no overflow (3 gcell edges into the
layers' reserve), the ECO stage's own extraction at +0.307 ns after three
rounds, and +0.06 ns setup and +0.07 ns hold on the final reports. The
router left no violation. Sign-off of r14c in the working build (not
recorded) passed slack (72 of 72) and frozen (4 of 4).

Not run here
------------

The synthesis of each run is one draw: a single change to the walker moved
its routed slack by 0.6 ns here, so a later change to it can miss again.
No run tried other formulations of the mend.
