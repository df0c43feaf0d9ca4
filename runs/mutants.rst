Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught. Each row is a
``signoff run signoff/NAME.toml --only mutants`` on the RTL and benches of
the commit named.

==========  =======  ===========  ============  =====================================
level       commit   all (26)     control (14)  verdict
==========  =======  ===========  ============  =====================================
ras_tile    c49fb6b  27 of 30     17 of 20      pass
ras_tile    82ab971  29 of 30     19 of 20      pass
teruel_ras  84dd652  20 of 30     16 of 20      fail on all modules
teruel_ras  3ac75b4  23 of 30     17 of 20      fail on all modules (pending)
==========  =======  ===========  ============  =====================================

Tile
----

Six survivors of the first draw needed better tests. Two corners of one beat
on different rows, which the interface allows and the clipper never sends,
now reach the decode's shared slot, and resets asserted mid-beat and in scan
mode now show lost resets. Two survivors remain: the drain's ``step`` and the
registered hold reach the ports only through terms gated by the drain's
``active``, which a boundary sets at least three edges after reset, by when
both have been reloaded.

Top
---

The top's first run did not start: with no mutant on, every bench run failed
on the netlist that the check builds. The simulator does not re-run logic fed
only by writes made inside class methods, and the bench drove the AXI4-Lite
ports from such methods, so the read handshake was taken one ``clk_cfg``
edge late. The bench now drives those ports from its module-level drive
block (commit ``84dd652``).

The ``visits`` case and a core reset in the middle of a frame then caught
four more. The seven survivors at ``3ac75b4``, and why no test of the ports
shows them (read from the RTL; none is proved):

- ``u_root.step`` updated in every phase: the slot queue is empty outside
  the frame phase, so nothing moves.
- Entry 3 of the expander's instance queue written on every push: no push
  happens while the queue holds four.
- ``list_col`` never reset: read only for entries whose valid bit is set, and
  every write that sets it writes ``list_col`` too.
- ``win_flying`` ignoring the kind of read in flight: a window keeps its tag
  through a flush only if another kind of read of the same group is in
  flight, which the read order rules out.
- ``read_issued`` of output buffer 1 never reset: one extra word reaches
  ``pix_data[79:64]`` while ``pix_valid`` is low, where the interface
  defines nothing.
- Two cache-way mutants that drop a hit: the walker reads the group from the
  library again and gets the same records, so only timing moves; the
  workload and throttled runs took the same number of cycles.

The goal stays pending at 23 of 30 (``signoff/pending``).
