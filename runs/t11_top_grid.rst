T11: a denser top grid for the partitions' drop
================================================

The whole runs of both revisions on the layouts of T10 (commit d9c3a1a;
revision B's was stopped before its DRC and mutants ended) passed lock, placement, size, structure, design, equivalence, parasitics,
electrical, slack (45 of 45), corners, grid, crossings, exceptions, clocks,
constrained, sdc, power (4 of 4), bench, routing, macros, RTL, gate-level
simulation, coverage, LVS and mutants, and failed the static drop. Revision A's run, with ``--record``, also
passed DRC (the V6 spacing of T09 mended), the check of levels against
the partitions' runs of R17, and goals::

    SIGNOFF FAIL mcf_slice-a (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.4139 % (at most 2), 37.9 mV at u_quad3 (183.105, 28.313)
            fail drop/VSS: 5.2623 % (at most 2), 36.8 mV at u_quad3 (184.171, 28.193)

The command draws each hardened partition's whole current (15.5 mW for a
quadrant, from its own run) at its centre, onto the M6 supply straps of
its abstract, which are 0.288 um wide every 5.4 um. From there the current
runs along those straps to the nearest M7 straps of the top, up to M8 and
M9 and to the bumps. Currents of about 2 mA a strap flowed between the M7
crossings at x = 180.2 and 185.1 um, and the M7 straps, 0.544 um wide and
one pair in every other free band, carried the rest to M8 straps 24 um
apart.

Two grids were built on revision A in a scratch folder and judged with
``signoff run --only ir`` (revision ``try``):

=================================================  ==========  ==========
Top grid                                           VDD drop    VSS drop
=================================================  ==========  ==========
T10: M7 0.544 um, every other band; M8 every 24    5.41%       5.26%
M7 0.544 um, every band; M8 2 um every 8 um        2.93%       2.64%
M7 1 um, every band; M8 2 um every 8; M9 2 um      2.45%       2.24%
=================================================  ==========  ==========

The last is committed (flow/pdn_top.tcl). It routes with 0 violations
after the router's rounds (1,888 markers at first), setup +25.8 ps and
hold +8.6 ps at FF in the flow. The worst points are now the centres of
``u_quad0`` (VDD) and ``u_quad3`` (VSS), 29 and 17 um from the nearest bump
row of that rail, since the bump rows stand every 50 um per rail and stop
12 um short of revision B's north edge. The drop stays open: the next step
is a bump map with rows over the partitions' centres, or a denser one,
agreed as part of what the chip provides.

Revision B was then built on the same grid: 0 router violations, setup
+62.6 ps and hold +9.2 ps at FF in the flow. Both layouts were copied into
the build, where ``make`` found every stage up to date, and their views
written again. Flat timing passes every mode and corner: setup +4.8 ps
(A) and +37.4 ps (B) at SS, hold +8.6 ps and +2.4 ps at the worse corner.

Whole runs of both revisions on this grid (commit 2d9d243, with
``--record``)::

    SIGNOFF FAIL mcf_slice-a (not signed off): 26 passed; failed: drc, electrical; open: ir; ...
    SIGNOFF FAIL mcf_slice-b (not signed off): 27 passed; failed: drc; open: ir; ...
    FAIL  drc          fail rule/M7.W.2: 52 of 'Max. horizontal width of M7 : 640nm' at (36.54, 120.57) ...
    FAIL  electrical   fail slew/func/SS: 1 pins over; worst u_frontend/scan_en 0.3147 ns (at most 0.283)
    OPEN  ir           fail drop/VDD: 2.4507 % (at most 2), 17.2 mV at u_quad0 (183.105, 199.193) [open: ...]

Timing (45 of 45 slack items), LVS, gate-level runs, coverage, mutants,
levels and goals passed in both. The 1 um M7 straps break M7's maximum
width of 0.64 um, which the T10 straps (0.544 um) kept; straps of at most
0.64 um, two to a pair where more copper is needed, are the fix. In
revision A the scan enable's branch into the front end grew with the new
routing and its slew reached 314.7 ps against 283 ps; a buffer on that
branch is the fix. Neither fix is built yet; both stand in the pending
list with the drop.
