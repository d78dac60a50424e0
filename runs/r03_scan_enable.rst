R03: scan_en in functional mode
===============================

With ``scan_en`` timed as a functional input, the top missed by 5.6 ps on
``scan_en`` into ``u_quad1/scan_en``: 600 ps of port budget, 132 ps of
buffers and 75 ps of wire across the die, then the quadrant's model asked
363 ps for its own tree to 3,064 ``SE`` pins.

Raising the partitions' scan budget from 720 to 840 ps left the top enough,
but then the quadrant missed instead:

=============================  ========  =========
Quadrant, placed               WNS (ps)  TNS (ps)
=============================  ========  =========
scan budget 720 ps             +45.2     0
scan budget 840 ps             -21.7     -2,261.3
=============================  ========  =========

All 57 failing ends were ``SE`` pins: 224 ps of buffers, 43 ps of wire and
a 64 ps setup of the scan flop, after the 840 ps budget. The whole chain from
the top's pin to a flop's ``SE`` needs about 1,170 ps of the 1,205, which no
split between the levels closes with margin.

``scan_en`` is 0 in functional operation, and the shift mode times every scan
path at 10 ns. The functional constraints now hold ``scan_en`` at 0 by case
analysis. An early sign-off of the quadrant with that constraint passed
``constrained``, ``sdc`` and ``exceptions`` (13,532 timed ends, the scan
inputs untimed in that mode), so the flow's landing check skips ``SI`` pins
in functional mode as well.

Left open: the flow repairs hold only in functional mode, so hold on the
shift paths (``QN`` to the next ``SI``) must be repaired with the shift
constraints once the clock tree is built.
