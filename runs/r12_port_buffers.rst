R12: port buffers
=================

The first whole sign-off of the front end (on the layout of R10) failed
``electrical`` on its ports::

    fail port_buffers: 25 ports meet logic with no buffer or pad between: cfg_enable, cfg_hold, desc_ready[14], desc_ready[3], desc_ready[4] and 20 more

The clock tree stage now puts a buffer on every switching port before the
tree is built. Left to choose, the layout tool took the delay cell
HB1xp67 for all 496 ports of the quadrant, and the quadrant missed by 53 ps
at the tree stage, on paths from its ports through the slow cells. Repair at
global route won it back (+27.9 ps), but the buffer is now named, BUFx2 in
LVT.

==================================  ========  =========  ======  ======
Quadrant                            WNS (ps)  Hold (ps)  DRC     Cells
==================================  ========  =========  ======  ======
no port buffers (R11), routed       +29.0     +8.8       0       28,654
HB1xp67 on the ports, cts           -53.0     +9.0       n/a     28,595
HB1xp67 on the ports, routed        +30.2     +11.2      0       29,235
BUFx2 on the ports, cts             +21.7     +8.3       n/a     28,675
BUFx2 on the ports, routed          +34.5     +11.4      0       29,325
==================================  ========  =========  ======  ======

With BUFx2 the front end routed at +47.7 ps and hold +7.3 ps (6,092 cells,
0 markers). The same sign-off run could not build the top's bench for the
front end, which instantiates the quadrants' SRAMs, so each partition's
configuration now names the other's SRAM model as well.
