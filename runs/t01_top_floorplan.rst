T01: the top at the partitions' sizes for 32 entries, and revision B
====================================================================

The top was placed twice while the partitions were resized for 32 entries,
each time from its synthesized netlist of commit 44c7dfd (8,292 cells, 2,566
registers) and the partitions' placement views. The outline follows from the
partitions' sizes in ``flow/mcf_slice/outline.tcl``. Quadrants are asked for
on a pitch of whole rows, but placement moves each one up to the next multiple
of 0.192 um, so the placed quadrants' lower edges are at y = 1.920, 58.944,
115.968 and 172.800 um and the three channels between them are 4.104, 4.104
and 3.912 um, south to north (read from the floorplan log's placed bounding
boxes), not equal.

Revision B is the same configuration with ``REVISION=b``. Its outline is
computed as revision A's and the north edge is then moved in by 5% of that
height, to the nm. Partitions keep their places, so the west and east pins,
which are level with the partitions' pins, and the south pins do not move.
It is built under ``build/mcf_slice_b`` and signed off with
``-D revision=b``.

================================  ===================  ===================
Figure                            First size           Second size
================================  ===================  ===================
Quadrant (um)                     277.074 x 50.76      265.626 x 52.92
Front end (um)                    17.604 x 118.0       33.804 x 59.4
Outline A (um)                    304.992 x 233.280    309.744 x 241.920
Outline B (um)                    304.992 x 221.616    309.744 x 229.824
Ratio A / B                       1.31 / 1.38          1.28 / 1.35
Placed WNS A / B (ps, SS)         +69.8 / +32.6        +49.5 / +102.5
Placed TNS A / B (ps)             0 / 0                0 / 0
Top's own cells A / B             13,027 / 12,888      10,548 / 10,000
Strip above u_quad0 A / B (um)    16.25 / 4.58         16.20 / 4.10
CSR region after B (um)           28.54                28.15
================================  ===================  ===================

Timing is at the slow corner with ideal clocks, on the layout tool's wire
estimate. In revision B the strip above ``u_quad0`` is checked against 16 um
less the cut (3.90 um at the second size) and the CSR region against 25 um
as measured, since the cut has already been taken.

Pin comparison (``make compare-pins``) at the second size::

    compared 1820 signal pins: 816 west, 768 east, 101 south, 135 north
    outline: A 309.744 x 241.920 um, B north edge 12.096 um lower
    PINS PASS: west, east and south pins identical, north pins in the same order and layers

``make compare-pins-bad`` applies ``tests/cases/pin_faults.txt`` to revision
B's pins and the comparison fails on each edit::

    PINS FAIL: west: desc_valid[3] y 189904 against 189952
    PINS FAIL: south: disp_valid x 1980 against 2076
    PINS FAIL: east: out_accept[5] layer M4 against M5
    PINS FAIL: north: order or layer differs from pin 45: ('axil_wdata[0]', 'M7') against ('axil_wdata[1]', 'M7')

Early sign-off on both placed DEFs of the second size gave SIGNOFF PARTIAL
with lock, placement, sdc, constrained and exceptions passed (15,340 timed
ends, 4 exceptions). The floorplan check (``make check-mcf_slice`` and
``check-mcf_slice_b``) passed on both.

Not checked here: routing, which T03 found does not close with the front end
in this place, and the partitions' later views.
