Teruel-RAS interface
====================

This is what the ports and registers of ``teruel_ras`` and ``ras_tile`` do,
cycle by cycle, at ``W = FRAME_COLS``. All signals are active high unless
their name ends in ``_n``. "Cycle" means a ``clk_core`` cycle unless stated.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 8 54

   * - port
     - dir
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     - 
     - north
     - 155 MHz core clock
   * - ``clk_cfg``
     - in
     - 
     - west
     - ``clk_core`` divided by two outside, rising edges on every other
       ``clk_core`` rising edge
   * - ``rst_core_n``
     - in
     - async
     - north
     - core reset, asserted asynchronously, low
   * - ``rst_cfg_n``
     - in
     - async
     - west
     - configuration reset, asserted asynchronously, low
   * - ``layout_tdata[63:0]``
     - in
     - clk_core
     - west
     - one record a beat
   * - ``layout_tvalid``
     - in
     - clk_core
     - west
     - AXI4-Stream valid
   * - ``layout_tready``
     - out
     - clk_core
     - west
     - high when a record can be taken (see below)
   * - ``layout_tlast``
     - in
     - clk_core
     - west
     - last record of a stripe
   * - ``cfg_awaddr[11:0]``, ``cfg_awvalid``, ``cfg_awready``
     - 
     - clk_cfg
     - west
     - AXI4-Lite write address
   * - ``cfg_wdata[31:0]``, ``cfg_wstrb[3:0]``, ``cfg_wvalid``, ``cfg_wready``
     - 
     - clk_cfg
     - west
     - AXI4-Lite write data
   * - ``cfg_bresp[1:0]``, ``cfg_bvalid``, ``cfg_bready``
     - 
     - clk_cfg
     - west
     - AXI4-Lite write response (``00`` OKAY, ``10`` SLVERR)
   * - ``cfg_araddr[11:0]``, ``cfg_arvalid``, ``cfg_arready``
     - 
     - clk_cfg
     - west
     - AXI4-Lite read address
   * - ``cfg_rdata[31:0]``, ``cfg_rresp[1:0]``, ``cfg_rvalid``, ``cfg_rready``
     - 
     - clk_cfg
     - west
     - AXI4-Lite read data and response
   * - ``pix_data[79:0]``
     - out
     - clk_core
     - east
     - 16 pixels of 5 bits (see Pixel beat)
   * - ``pix_valid``
     - out
     - clk_core
     - east
     - a beat is offered
   * - ``pix_ready``
     - in
     - clk_core
     - east
     - the beat is taken when ``pix_valid`` and ``pix_ready`` are both high
   * - ``pix_last``
     - out
     - clk_core
     - east
     - last beat of a frame
   * - ``test_mode``
     - in
     - static
     - north
     - scan test; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - shift clocks
     - north
     - scan shift enable; test enable of every clock gate
   * - ``scan_in[39:0]``
     - in
     - shift clocks
     - north
     - chains 0 to 31 are the tiles' (tile ``k`` has ``8k`` to ``8k+7``),
       32 to 38 the top's ``clk_core`` flops, 39 its ``clk_cfg`` flops
   * - ``scan_out[39:0]``
     - out
     - shift clocks
     - north, south
     - chain outputs; ``[15:0]`` of tiles 0 and 1 at the north edge,
       ``[39:16]`` at the south edge
   * - ``mbist_en``
     - in
     - static
     - south
     - memory BIST; changes only while ``rst_core_n`` is low
   * - ``mbist_done``
     - out
     - clk_core
     - south
     - March finished; stays high until a core reset
   * - ``mbist_fail``
     - out
     - clk_core
     - south
     - a read differed; valid while ``mbist_done`` is high

Layout stream
~~~~~~~~~~~~~

- A beat is taken when ``layout_tvalid`` and ``layout_tready`` are both high.
  Records of a stripe are written to library addresses 0, 1, 2 and so on.
- ``layout_tready`` is low during core reset, while ``mbist_en`` (as
  synchronized) is high, while ``CTRL.ENABLE`` is 0, and from the beat with
  ``layout_tlast`` until the expander has finished the stripe's last frame.
  It does not depend on ``layout_tvalid``.
- After an overflowing packet (over 1,024 records), ``layout_tready`` stays
  high until ``layout_tlast`` and the records are discarded.

Pixel stream
~~~~~~~~~~~~

- A frame leaves as ``2W`` beats, column 0 first. Beat ``2c + h`` carries
  column ``c``, rows ``4h`` to ``4h+3`` of each band.
- ``pix_data[20k + 5i + 4 : 20k + 5i]`` is the pixel in row ``8k + 4h + i``,
  for tile ``k`` (0 to 3) and ``i`` (0 to 3). Values run from 0 to 16.
- ``pix_last`` is high on beat ``2W - 1`` of every frame.
- ``pix_valid`` stays high until the beat is taken; ``pix_data`` and
  ``pix_last`` don't change meanwhile. ``pix_ready`` may stay low for any
  time, and no beat is lost.
- Frames leave in stripe order. A stripe's frames leave only as its pairs
  are released (after their fourth frame or the stripe's last), so the
  first beat of a frame can wait up to four frame times.

Registers
---------

Addresses are byte addresses; bits 1:0 are ignored. Registers in the core
domain are marked "core".

========  =========  ======  ====  ==================================================
address   name       access  dom.  fields
========  =========  ======  ====  ==================================================
0x000     ID         RO      cfg   ``0x54455201``
0x004     CTRL       RW      cfg   ``[0]`` ENABLE, ``[1]`` BIST_INVERT; reset 0
0x008     STRIPE     RW      cfg   ``[11:0]`` FRAMES (``F``); reset 0
0x00C     STATUS     RO      cfg   ``[0]`` CORE_RESET, ``[1]`` BUSY, ``[2]`` MBIST
0x010     ERROR      RO/W1C  core  ``[0]`` OVERFLOW, ``[1]`` DEPTH, ``[2]`` FORMAT,
                                   ``[3]`` SLOW; sticky
0x014     STRIPES    RO      core  stripes finished (all frames left the pixel
                                   port). A dropped stripe is not counted.
0x018     FRAMES     RO      core  frames that left the pixel port
0x01C     BIST       RO      core  ``[0]`` DONE, ``[1]`` FAIL
========  =========  ======  ====  ==================================================

- CORE_RESET is 1 while ``clk_cfg`` sees the core in reset (through its
  synchronizer). BUSY is 1 from a stripe's first record until its last frame
  leaves the pixel port. MBIST is the synchronized ``mbist_en``.
- Writing 1 to an ERROR bit clears it in the core, exactly once. A flag set
  in the same cycle as its clear stays set.
- STRIPES and FRAMES count modulo 2^32 and clear with a core reset.
- Writes honour ``cfg_wstrb`` byte by byte.
- Bits outside the fields read 0, and writes to them are ignored.

Responses
~~~~~~~~~

=========================================================  =============
access                                                     response
=========================================================  =============
read or write of a mapped register                         OKAY
access to a core register while CORE_RESET is 1            SLVERR, no
                                                           effect, data 0
write to ID, STATUS, STRIPES, FRAMES or BIST               SLVERR, no
                                                           effect
access to an unmapped address                              SLVERR, data 0
=========================================================  =============

Ordering
~~~~~~~~

- Each channel holds one transfer at a time. Write address and write data
  may arrive in either order or together; the write takes effect and
  ``cfg_bvalid`` rises once both have been taken.
- A read and a write in flight together are independent, and their order is
  free: a read of a register being written returns either the old or the new
  value.
- A write to ERROR that meets a new event on the same bit in the core leaves
  the bit set (set wins).
- CTRL and STRIPE may be written at any time. The core copies STRIPE at a
  stripe's first record and samples ENABLE only while no stripe is loading
  or being walked.
- During ``rst_cfg_n``, every ready and valid output of the interface is low.

Tile ports
----------

Every tile port is registered inside the tile and, except the tied ones,
at the top, with only buffers between port and register.

.. list-table::
   :header-rows: 1
   :widths: 24 6 70

   * - port
     - dir
     - function
   * - ``clk_core``, ``rst_core_n``
     - in
     - clock; reset, synchronized again in the tile
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 
     - scan, as at the top
   * - ``band_id[1:0]``
     - in
     - tile index ``k``, tied at the top; the band is rows ``8k`` to ``8k+7``
   * - ``bc_valid[1:0]``
     - in
     - corner ``n`` of this beat deposits
   * - ``bc_sign[1:0]``
     - in
     - 1 where corner ``n`` is negative
   * - ``bc_x[15:0]``
     - in
     - ``bc_x[8n+7:8n]``: frame-relative x of corner ``n``, 0 to ``4W-1``
   * - ``bc_y[13:0]``
     - in
     - ``bc_y[7n+6:7n]``: y of corner ``n``, 0 to 127
   * - ``bc_boundary``
     - in
     - the frame ends after this beat's corners
   * - ``tot_data[8W-1:0]``
     - out
     - ``tot_data[8c+7:8c]``: column ``c``'s total; final for the ending frame
       in the cycle after the boundary's deposit edge ``Eb``
   * - ``cin_data[8W-1:0]``
     - in
     - carry-in of column ``c``, taken at ``Eb+3``
   * - ``px_hold``
     - in
     - stop the drain's reads, one register after the port
   * - ``px_valid``
     - out
     - a beat of four pixels
   * - ``px_data[19:0]``
     - out
     - ``px_data[5i+4:5i]``: row ``4h + i`` of the band, in the beat order of
       the pixel stream

The tile sees a broadcast beat every cycle; a beat with no valid corner and
no boundary does nothing. The tile emits exactly ``2W`` beats after each
boundary, in order, with ``px_valid`` high on each and low otherwise, and
``px_data`` zero between beats.

==========================================  =======================
from                                        to
==========================================  =======================
broadcast beat at the port (``E0``)         deposit at ``Eb = E0+3``
``Eb``                                      first read at ``Eb+1``
read at edge ``R``                          beats at ``R+4`` (rows 0
                                            to 3) and ``R+5`` (rows 4
                                            to 7)
boundary beat at ``E0``                     first ``px_valid`` at
                                            ``E0+8``, with no hold
``px_hold`` register at the top rising at   last read at ``H+1``, at
edge ``H``                                  most 6 beats after ``H``
==========================================  =======================

The top's skid buffer covers those 6 beats and the hold's two registers.
The tile leaves reset two edges after the top's synchronized reset, so the
top broadcasts nothing in those two cycles.
