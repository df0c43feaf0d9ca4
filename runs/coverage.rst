Coverage
========

The sign-off command's coverage check counts the lines and branches of the
RTL that all bench runs together reach, and needs 90% of each at each level.
Each row below is a ``signoff run signoff/NAME.toml --only coverage`` on the
RTL and benches named.

==========  ==============================================  =================  ===============
level       RTL and benches                                 lines              branches
==========  ==============================================  =================  ===============
ras_tile    commit ``5bd033e``                              100% (237 of 237)  100% (50 of 50)
ras_tile    working tree of ``539fee4`` plus the new tests  100% (237 of 237)  100% (50 of 50)
teruel_ras  commit ``5bd033e``                              98.27% (2,096 of   97.36% (774 of
                                                            2,133)             795)
teruel_ras  working tree of ``539fee4`` plus the new tests  99.58% (2,108 of   99.49% (781 of
                                                            2,117)             785)
==========  ==============================================  =================  ===============

Both levels already passed before this work. The working tree of the last
two rows also holds the expander change that was in progress at the time (a
rectangle wholly outside the frame is no longer written to the FIFO); the
tile's RTL and bench did not change, so its figures stand as they were.

New stimulus
------------

We wrote the new cases from the specification's stripe rules and record
format and the interface specification's register and reset rules, and
read the RTL only to see what they still missed.

- ``format`` (errors run) holds one stripe for each record that a visible
  walk must skip: a REF with ARRAY set as the root's last record and before
  another REF, a HEADER and a stray ARRAY record in a cell's body, a REF
  with ARRAY set at the end of a body and before a RECT (each FORMAT), an
  array REF with records after it in a level-8 instance (DEPTH), and empty
  cells of LENGTH 0 (no flag). Flags are read and cleared bit by bit.
- In ``pinned`` (corners run), placements across a frame edge pin the cursor
  behind wide arrays that the active list already holds, so the next
  frame's walk meets each listed array again and must pass over it.
- A reset of both domains in scan mode (reset_core run), followed by a
  stripe, which reaches the ``test_mode`` arm of ``ras_reset_sync``.
- ``reuse`` (throttled run) holds two conforming stripes that must run at
  the full rate. It was added for the mutants and is described with them.

The gather's case of a frame broadcast in the same cycle as another frame's
last write was reached in the first run with the ``format`` case; we did not
trace which run reaches it.

Exclusions
----------

Each exclusion in ``signoff/teruel_ras.toml`` holds one branch that no input
at the ports reaches. The reasons were read from the RTL; none is proved.

===================  ======================================  ====================================================
module               branch                                  why no input reaches it
===================  ======================================  ====================================================
ras_layout_in        ``default`` of the state case           ``state_t`` has five codes, and ``state`` only takes
                                                             ``state_next``, which is always a named code.
ras_layout_in        ``if (pop && record_last)`` in DRAIN    The skid buffer pops in every cycle in which it
                                                             holds a record and takes one a cycle at most, so it
                                                             never holds two. DRAIN starts on the edge that takes
                                                             the ``layout_tlast`` beat, which is popped in
                                                             DRAIN's first cycle.
ras_mbist            ``if (wait_count == 3'd0)`` in ENABLE   IDLE clears ``wait_count`` on the edge that enters
                                                             ENABLE, so ENABLE always sees 0 and moves on.
ras_expander_cache   ``if (victim == '0)``                   ``way_recent`` is loaded with ``recent_set`` when
                                                             their OR would fill it, and ``recent_set`` has at
                                                             most three bits set (the picks are one-hot), so
                                                             some way is always empty or not recent.
ras_expander_search  ``if (first_index > last_index)``       STEP_SEARCH starts at index 0, and STEP_NEXT starts
                                                             after a column that was not the array's last.
ras_expander_walk    ``if (flight_count != 3'(INFLIGHT))``   The library answers every read three edges after
                                                             it is issued, and no write or BIST access can drop
                                                             one during a walk, so at most three are in flight.
===================  ======================================  ====================================================

The last three sit in the expander, whose RTL was changing at the time. A
change to those lines can leave an exclusion that matches nothing, and the
check then fails.

Not reached
-----------

- ``ras_expander_root``, the ``default`` arm of the step case. Like the state
  case above it can't be reached, but its text is the same as the phase
  case's ``default`` arm, which IDLE and DONE do reach, and an exclusion
  matches both. We left it counted rather than hide a reached arm.
- ``ras_expander_search``, a first offset already past the threshold. A
  well-formed stripe never starts a search there; only a stripe whose placed
  coordinates leave the signed 24-bit range could, and the specification
  calls such a stripe malformed. No bench stripe does this, so the branch is
  counted and not excluded.
- ``ras_status``, the upper halves of STRIPES and FRAMES. They count after
  65,535 stripes or frames. A frame takes 2W = 34 cycles at least, so FRAMES
  would need over 2.2 million cycles, far beyond the bench's watchdog and
  its time limit.
