R07: placement of the three levels at commit 581e15d
===================================================

All three levels were built from a clean build folder by ``make ci
RTL_COMMIT=581e15d`` (4 threads) in 7 min 28 s, and the run repeated the
figures of the run before it exactly. Timing is at the slow corner (SS,
0.63 V, 100 C) with ideal clocks, scan flops in place, the RTL's clock gates,
5% derates and 36 ps of setup uncertainty, on the layout tool's wire
estimate after global placement, repair and legalization.

=============  ========  ========  ========  =========  ==============  ===========
Level          WNS (ps)  TNS (ps)  Hold (ps) Cells      Area (um2)      Size (um)
=============  ========  ========  ========  =========  ==============  ===========
mcf_quadrant   +50.7     0         +9.1      21,074     6,364 (macros)  265.1 x 47
mcf_frontend   +85.3     0         -11.3     4,306      1,034 (macro)   17.4 x 118
mcf_slice      +58.8     0         -10.2     9,197 own  1,384 own       292.9 x 218.2
=============  ========  ========  ========  =========  ==============  ===========

Hold is read before the clock tree and is not repaired yet.

Floorplan and scan targets (``make check-*``), all passed:

- utilization at the floorplan 52.23% (quadrant) and 53.71% (front end),
  53.0% and 55.5% after placement's buffers; SLVT 0% on every level
- channels 8.53 um (front end to quadrants), 3.88 to 4.07 um between quadrants
- strip above ``u_quad0`` 16.22 um; CSR region 29.35 um tall after revision B
- outline ratio 1.34; M7 reservation of 23 stripes, 32.2% of the width
- chains: 1,520 + 1,520 flops (quadrant), 617 + 616 (front end), 2,001 in the
  core domain and 55 in the CSR domain (top); the four reset synchronizer
  flops stay off the chains

The flow's landing checks (``make landing-bad``) stop on each fault of
``tests/cases/landing_faults.tcl``: an output without its delay, a false path
from a port that does not exist, a table macro moved over another and a scan
flop's supply pin off the grid. The floorplan and scan check (``make
check-bad``) fails on ``tests/cases/bad_floorplan.tcl`` on utilization, pin
side, macro orientation and a broken chain.

The quadrant's placed netlist, with scan stitched, was proved equal to its
RTL with ``scan_en`` held at 0 and the scan outputs taken off (11 s). Early
sign-off gave SIGNOFF PARTIAL with no failure on every level.

Not checked here: routing, clock tree, hold with the shift constraints, drop
and the fast corner's timing; the top was timed against the partitions'
timing views from their placement, not flat.

In the quadrant the logic sits between the first and the last mask macro at
the placer's 70% target density; the slots of the SL-to-VL macro and east of
the last mask macro stay mostly empty. Timing does not call for a change, and
routing will show whether the denser middle needs a lower density.
