r03: SRAM read registers beside their pins
==========================================

The first top placements missed setup on every SRAM read. The macro's
clock-to-output is 5.42 ns at the slow corner with the 5% derate, so the read
register must sit beside the pin. The placer had pulled some of them toward
the logic that reads them::

    5.428  5.428 ^ u_gather/u_buffer2/u_macro/A_DOUT[25]
    0.808  6.236 ^ u_gather/u_buffer2/max_cap22452/X (sg13g2_buf_1), 0.177 pF
    ...
    -0.970   slack (VIOLATED)

The register stood about 320 um from its pin. We fenced each SRAM's read
registers (``rdata`` and ``read_issued``) into a strip 20 um deep along the
pin edge, outside the halo. The fence has to go in after the scan swap, which
makes the flops anew; the first try, before it, fenced nothing.

================================  ===========  ==========
                                  before       after
================================  ===========  ==========
worst SRAM read slack (ns)        -0.97        -0.29
worst slack of the top (ns)       -0.97        -0.48
================================  ===========  ==========

The rest of the read path is the macro's own delay. It is left to the clock
tree, which the specification lets clock the macros early for read slack.
