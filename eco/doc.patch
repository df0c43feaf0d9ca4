diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -177,16 +177,18 @@
 ========  =========  ======  ====  ==================================================
 address   name       access  dom.  fields
 ========  =========  ======  ====  ==================================================
-0x000     ID         RO      cfg   ``0x54455201``
+0x000     ID         RO      cfg   ``0x54455202``
 0x004     CTRL       RW      cfg   ``[0]`` ENABLE, ``[1]`` BIST_INVERT; reset 0
 0x008     STRIPE     RW      cfg   ``[11:0]`` FRAMES (``F``); reset 0
 0x00C     STATUS     RO      cfg   ``[0]`` CORE_RESET, ``[1]`` BUSY, ``[2]`` MBIST
 0x010     ERROR      RO/W1C  core  ``[0]`` OVERFLOW, ``[1]`` DEPTH, ``[2]`` FORMAT,
-                                   ``[3]`` SLOW; sticky
+                                   ``[3]`` SLOW, ``[4]`` LATE; sticky
 0x014     STRIPES    RO      core  stripes finished (all frames left the pixel
                                    port). A dropped stripe is not counted.
 0x018     FRAMES     RO      core  frames that left the pixel port
 0x01C     BIST       RO      core  ``[0]`` DONE, ``[1]`` FAIL
+0x020     STARVED    RO      core  broadcast cycles lost to the walker
+0x024     LATE       RO      core  frames with at least one such cycle
 ========  =========  ======  ====  ==================================================
 
 - CORE_RESET is 1 while ``clk_cfg`` sees the core in reset (through its
@@ -194,7 +196,14 @@
   leaves the pixel port. MBIST is the synchronized ``mbist_en``.
 - Writing 1 to an ERROR bit clears it in the core, exactly once. A flag set
   in the same cycle as its clear stays set.
-- STRIPES and FRAMES count modulo 2^32 and clear with a core reset.
+- STRIPES, FRAMES, STARVED and LATE count modulo 2^32 and clear with a core
+  reset.
+- STARVED and LATE follow the rule of the specification's section on
+  starved-broadcast status: at each frame boundary the cycles that the frame
+  took beyond ``max(2 R_f, 2W + H_f)`` are added to STARVED, and LATE counts
+  the frame if there were any. They change on the edge at the end of the
+  third cycle after the boundary cycle. ERROR[4] (LATE) is set on the same
+  edge on which LATE counts a frame.
 - Writes honour ``cfg_wstrb`` byte by byte.
 - Bits outside the fields read 0, and writes to them are ignored.
 
@@ -207,8 +216,8 @@
 read or write of a mapped register                         OKAY
 access to a core register while CORE_RESET is 1            SLVERR, no
                                                            effect, data 0
-write to ID, STATUS, STRIPES, FRAMES or BIST               SLVERR, no
-                                                           effect
+write to ID, STATUS, STRIPES, FRAMES, BIST, STARVED or     SLVERR, no
+LATE                                                       effect
 access to an unmapped address                              SLVERR, data 0
 =========================================================  =============
 
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -114,8 +114,9 @@
 last HEADER of the packet is the root cell, whose coordinates are the
 stripe's (x from the stripe's left edge, y from the top of row 0). The root's
 body holds REF and ARRAY records only. The frame count ``F`` comes from the
-``STRIPE`` register, copied by the core when the first record of the stripe
-is accepted.
+``STRIPE`` register as it stood in the cycle that set ``layout_tready`` for
+the stripe's first record, so that ``F`` and ``CTRL.ENABLE`` are always taken
+from the same ``clk_core`` edge.
 
 Levels are counted from the root's placements, which are level 1. A REF met
 inside a level-8 instance would make level 9: it is skipped and ``DEPTH`` is
@@ -447,6 +448,74 @@
 ``R_f`` comes with the expected pixels from the reference model. The goal is
 ``P >= 100``, so frames follow each other with no bubble.
 
+Starved-broadcast status
+~~~~~~~~~~~~~~~~~~~~~~~~
+
+Revision 1.4 (ID ``0x54455202``) reports at the registers when the broadcast
+waited on the walker. At each frame boundary the clipper's status counter
+(``ras_starve``) compares the cycles that the frame took with the least that
+the rule above allows it, adds the excess to ``STARVED`` and counts the frame
+in ``LATE`` if the excess is not zero. A frame served at full rate adds zero,
+whatever ``pix_ready`` did, as long as ``px_hold`` does not rise while one
+to four reads of a drain are left. The clipper's pacing assumes the same,
+and the gather raises the hold only when a pair is released, about eight
+cycles after a drain ends; an assertion in the clipper checks it. A hold
+rising with two or three reads left would delay a frame bound by
+rectangles by a cycle or two, which would be counted.
+
+The rule is stated on the cycles of the broadcast register (``bc_*``), a
+cycle being named by the values that the register holds in it.
+
+- Frame ``f`` ends in its boundary cycle ``b_f``, the cycle in which
+  ``bc_boundary`` is 1.
+- It starts in cycle ``s_f``. For every frame but a stripe's first,
+  ``s_f = b_(f-1)``. A stripe's first frame starts in the first cycle, from
+  the previous stripe's last boundary cycle on (or after a core reset), in
+  which the broadcast stage holds an entry (the clipper's entry register ahead of the
+  broadcast register). The walk's latency and the queued frames of the
+  previous stripe are therefore not charged.
+- ``T_f = b_f - s_f``, the cycles ``s_f + 1`` to ``b_f``.
+- ``R_f`` is the number of first beats in those cycles: ``bc_valid[0]`` is 1
+  and ``bc_sign[0]`` is 0 (positive). Every rectangle has exactly one. A
+  second beat on the bottom edge goes out with both valid bits low, so valid
+  beats would miss it.
+- ``H_f`` is the number of those cycles in which the tiles' registered hold
+  (the clipper's copy of ``px_hold``, one cycle late) is 1 while reads of a
+  drain are still due: from cycle ``b_(f-1) + 3`` on, the drain that the
+  previous boundary started, and before that the one that it ended. A hold
+  after the drain has ended delays nothing and is not counted.
+- The excess is ``E_f = T_f - max(2 R_f, 2W + H_f)`` when that is positive,
+  else 0. ``STARVED`` gains ``E_f`` and ``LATE`` gains 1 when ``E_f > 0``.
+
+``T_f``, ``R_f`` and ``H_f`` are counted to ``2^24 - 1`` and stop there; a
+frame of more cycles (0.1 s at 155 MHz) is outside the rule. The counters
+take the frame's result on the edge at the end of cycle ``b_f + 3``. They are
+read through the same ``clk_core`` to ``clk_cfg`` path as ``STRIPES`` and
+``FRAMES``, and wrap modulo ``2^32``.
+
+``ERROR[4]`` (LATE) is set on the same edge on which ``LATE`` counts a frame,
+so a clear between a frame's lost cycles and its boundary can't leave
+``LATE`` risen with the flag clear. It is sticky and cleared by writing 1,
+and a set in the cycle of its clear wins, as for the other flags.
+
+Edge cases:
+
+- A boundary in the second beat of the frame's last rectangle belongs to that
+  frame; the rectangle's first beat, one cycle earlier, counts in ``R_f``.
+- A frame with no rectangle has ``R_f = 0`` and is bound by its drain,
+  ``2W + H_f`` cycles.
+- Back to back stripes: the next stripe's first entry can stand in the
+  broadcast stage no earlier than the previous stripe's last boundary cycle,
+  so ``s_0`` of the next stripe is at least that cycle. An empty first frame
+  whose boundary waits for the previous drain takes at most ``2W + H_f``
+  cycles from ``s_0`` and adds zero.
+- A core reset in mid-frame drops the open frame and any result not yet
+  added, and clears ``STARVED``, ``LATE`` and ``ERROR``. Counting starts again
+  in the first cycle after the reset in which the broadcast stage holds an
+  entry.
+- ``STARVED`` and ``LATE`` wrap to 0 past ``2^32 - 1``; ``ERROR[4]`` is set
+  by the frame that wraps ``LATE`` as by any other.
+
 Clocks, resets and modes
 ------------------------
 
