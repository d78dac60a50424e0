T12: a top grid within M7's width limit, bumps over the quadrants, and the last limits
=====================================================================================

The machine's build folder was empty at the start of this run, so every
level was built again from commit b65fe54 (the RTL of the freeze). The
partitions came out as in R16 (utilization 54.49% and 65.63% routed, the
same timing), and both were signed off whole again on this machine,
without ``--record``, for the top's check of levels::

    SIGNOFF PASS mcf_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mcf_frontend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Grid
----

T11's M7 straps were 1 um wide and broke M7's maximum width of 0.64 um
(52 markers of M7.W.2). Every free band between the reserved stripes now
holds two VDD and VSS pairs of 0.6 um straps (3.6 um of 7.9 um), and
each half band at the west and east edges one pair, since two did not
fit there (PDN-0185). M8 has a 2 um strap of each rail every 6 um, in
place of every 8 um.

Bumps
-----

The sign-off command draws each partition's current at its centre, and
T11's bump rows, 50 um apart for each rail, left the outer quadrants'
centres 29 um (VDD) and 17 um (VSS) from a row of their rail. The bumps
now stand in four rows level with the quadrants' centres, VDD and VSS
alternating along each row on the M9 strap pairs (``scripts/bump_sources.py``).
Each rail still has a bump about every 49 um along a row, and the rows
are 57 um apart, so there are no more bumps than before. The drop on
revision A's layout, ``signoff run --only ir``:

=========================================  ==========  ==========
Grid and bumps                             VDD drop    VSS drop
=========================================  ==========  ==========
0.6 um M7 pairs, M8 every 8 um, T11 bumps  2.33%       2.13%
0.6 um M7 pairs, M8 every 8 um, rows       1.96%       1.57%
0.6 um M7 pairs, M8 every 6 um, rows       1.80%       1.45%
=========================================  ==========  ==========

The last is committed. The worst points are still the quadrants'
centres, where each rail's nearest bump on the row stands 3 to 21 um
away along x.

Limits
------

A first whole run of revision A on this grid (commit ae78fc1, stopped in
DRC and mutants when the fixes below were ready) passed 21 checks, the
drop and LVS among them, and failed two::

    FAIL  electrical   fail slew/func/SS: 4 pins over; worst rebuffer81/A 0.3431 ns (at most 0.32)
    FAIL  clocks       fail slew/func/TT: 113.2 ps (at most 60), u_dispatch/disp_ingress[5]$_DFF_P_/CLK; 6 of 2566 pins over

- The four pins are buffers of the scan enable's tree. Global routing's
  repair now buffers scan_en with its case analysis lifted (T11's miss at
  the front end's pin), but the routed wires grew past that margin, and
  the repair after routing passed them by under case analysis. The ECO
  stage now runs a first round of limits-only repair with scan_en free
  and setup aimed a period low, so it changes nothing else.
- The clock tree had put two dispatch flops at y = 33.5 um into a sink
  cluster whose buffer stands at y = 63.7 um, up the channel beside the
  front end. The top's tree now takes sink clusters of at most 20 um.

Both fixes were checked on revision A's scratch layout with ``--only
electrical`` and ``--only clocks``, which passed.

Layouts
-------

=============  =========  =========  ==========  ==========  ==========
Revision       Setup SS   Hold FF    Router      Cells       Own area
               (flow)     (flow)     violations              (um2)
=============  =========  =========  ==========  ==========  ==========
A              +48.8 ps   +9.0 ps    0           13,516      1,867.6
B              +31.2 ps   +7.5 ps    0           13,456      1,881.6
=============  =========  =========  ==========  ==========  ==========

Whole runs
----------

Both revisions were then run whole on these layouts (commit d589b12,
with ``--record``). Each passed 25 checks: lock, placement, size,
structure, design, equivalence, crossings, grid, parasitics, electrical,
slack (45 of 45), corners, routing, coverage, bench, RTL, power, macros,
exceptions, clocks, constrained, sdc, LVS, the drop (A) and gate-level
runs. Both were stopped after 70 minutes in DRC and mutants, without a
verdict and so without a record, when flat timing had found the miss
below and its fix was laid out (run T13).

Flat timing across the levels (``make flat-timing-mcf_slice``) passed
every mode and corner on A (setup +37.5 ps at SS, hold +9.0 ps at FF),
and on B in every mode and corner but one::

    flat: shift fast hold WNS -9.2 ps TNS -9.2 ps, 1 violations
      -9.2  u_csr/u_axi.error$_SDFFE_PP0P_/QN -> axil_bresp[1]  (top -> port)

Shift mode's constraints timed every port against core_clk, the AXI4-Lite
slave's too, while functional mode times those against csr_clk. csr_clk
reaches the CSR block about 60 ps before core_clk's mean arrival, which
is the port's reference, so the slave's fastest output missed hold. The
sign-off command's slack check, which times the top's own registers
against the partitions' Liberty views, passed it.
