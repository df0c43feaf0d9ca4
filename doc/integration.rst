Integration notes
=================

Teruel-RAS is delivered as one hardened block, ``teruel_ras``, with the four
tiles inside it. These notes give what the chip around it must provide.

Clocks
------

- ``clk_core`` is 155 MHz. Its tree inside the block is at most 4.6 ns deep
  at the slow corner, to balance it with the beam driver block.
- ``clk_cfg`` is ``clk_core`` divided by two outside the block. Its rising
  edges must fall on every other rising edge of ``clk_core``. The block
  times the two clocks together, so the skew between the two clock ports
  must stay within 100 ps at every corner, in either direction. The
  constraints add those 100 ps to the setup and hold uncertainty of every
  path between the clocks.
- Port budgets count from the mean clock arrival at the block's port
  registers, not from the clock port. The neighbours' clocks (host receiver,
  beam driver, configuration master) must arrive at their own port
  registers at that mean arrival, within the spread given by the sign-off
  clock report of the release.

Port budgets
------------

=================  =============  ==================================
interface          clock          outside delay, input and output
=================  =============  ==================================
``layout_*``       clk_core       3.2 ns (host receiver across the die)
``pix_*``          clk_core       2.6 ns (beam driver, adjacent)
``cfg_*``          clk_cfg        5.8 ns
``mbist_done``,    clk_core       3.2 ns
``mbist_fail``
=================  =============  ==================================

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asserted asynchronously, low, and may
be released at any time; each is synchronized inside the block. Either can
be asserted alone. What each does alone is given in the specification,
Clocks, resets and modes.

Test
----

- ``mbist_en`` may change only while ``rst_core_n`` is low. BIST is left
  through a core reset.
- ``test_mode`` is static in each test; scan shift runs both clocks at
  25 MHz. The block has 40 scan chains: 32 through the tiles and 8 in the
  top's own logic, chain 39 holding the ``clk_cfg`` flops.
- TopMetal2 is free for the chip's own routing and power. The block's
  drop budget (1.5% a rail) assumes the chip's TopMetal2 supply rails that
  the specification gives, one of each net every 200 um, crossing the
  block's TopMetal1 straps; a sparser supply needs its own drop analysis.
