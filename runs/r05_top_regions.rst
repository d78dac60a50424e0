R05: the table window's read path and fences for the top's units
================================================================

The top's worst path at commit 0c2a27c ran from a quadrant's registered
``cfg_tbl_ack`` to ``u_csr.u_regs.table_data_lo``. The CSR block sits in the
north-west, but the placer put the 4:1 read multiplexer of ``cfg_tbl_rdata``
beside the quadrants' pins (y = 85 um), so the path went north to the CSR
block for ``table_load`` (``cfg_tbl_ack[table_quad]``), south again to the
multiplexer and north once more to the register, about 300 um in one cycle::

    u_quad3/cfg_tbl_ack   (26.8, 1.9)      213.4
    _06804_/Y  AO331x1    (22.4, 190.3)    388.5
    _07412_/Y  AND4x2     (20.7, 190.1)    543.2
    _07609_/Y  AO32x2     (23.1, 85.0)     789.5
    table_data_lo[26]/D   (17.7, 188.2)    967.3

Fences for the CSR block (north-west) and for combine and dispatch
(south-west) were tried, as the plan places them:

===========================================  ========  ============  ======
Top at 0c2a27c                               WNS (ps)  TNS (ps)      Cells
===========================================  ========  ============  ======
no fences, flat netlist                      -120.1    -725.7        10,090
fences, flat netlist (registers only)        -596.0    -6,851.2      10,379
fences, units kept apart, exclusive          -3,172.9  -1,200,339.8  20,554
fences, units kept apart, inclusive          -3,974.3  -1,127,092.7  20,834
no fences, units kept apart                  +21.8     0             10,927
===========================================  ========  ============  ======

A flat netlist keeps unit names only on registers, so fences held the
registers and left their logic free. With the units kept apart in synthesis,
the global placer inflated cells by 141% and repair's buffers, which belong
to no fence, were pushed out of them, so paths inside a unit grew wires of
over 2 ns. The fences were dropped; synthesis keeps ``top_csr``,
``top_combine`` and ``top_dispatch`` apart, and the placer puts them in the
north-west and south-west by their pins.

For the RTL: the table window's load enable depends on the same cycle's
``cfg_tbl_ack`` from a quadrant up to 200 um away, and gates a register that
the multiplexer of four quadrants' read data feeds. Registering
``cfg_tbl_ack`` and ``cfg_tbl_rdata`` at the top's input would take the
window one cycle more and make the path independent of placement.
