T15: the top at the second freeze
=================================

Both revisions of the top were built from synthesis to GDS and their
hand-off views on the RTL of the second freeze (commit 0e35819) and R20's
partitions, at four threads. The bump sources of the new outline come
from commit f649cd5.

Outline
-------

==================  ====================  ====================
Figure              A                     B
==================  ====================  ====================
Die (um)            315.36 x 248.4        315.36 x 235.98
Ratio               1.2696                1.3364
Die area (um2)      78,335.4              74,418.7
Routed utilization  77.30%                81.38%
==================  ====================  ====================

The quadrants are 202 rows tall at 28 entries. Channels are 11.56 um
beside the front end and 4.02 to 4.21 um between the quadrants, the M7
reservation is 26 stripes, 1,664 of 4,927.5 tracks (33.77%), and the bump
rows stand at y = 29.2, 87.8, 146.3 and 205.1 um (floorplan check).

Timing through the flow
-----------------------

The first global route of revision A missed setup by 10.3 ps at SS, all of
it on paths from the release registers into the dispatch's table of flow
predecessors::

    Startpoint: u_combine/rel_fire[6]$_SDFF_PP0_ | Endpoint: u_dispatch/pred_valid[27]$_SDFFE_PP0P_ | -10.3
    Startpoint: u_combine/rel_fire[6]$_SDFF_PP0_ | Endpoint: u_dispatch/follower[91]$_DFFE_PP_ | -10.0

The table dropped a predecessor in the cycle its last release was chosen,
so the whole choice lay on those paths. The RTL now drops it from the
readout registers a cycle later (commit 0e35819), which DR-24's review run
and the Murphi model of the pairing both cover. The run was stopped in
the detailed route and started again from synthesis:

==========================  ==============  ==============
Figure (flow, ps)           A               B
==========================  ==============  ==============
Global route setup, SS      +20.6           -26.9
Global route hold, FF       +10.3           +1.8
Final setup, SS             +29.1           +28.9
Final hold, FF              +8.8            +7.0
Router violations           0               0
==========================  ==============  ==============

Revision B's miss at global route was one path, from ``u_quad3`` to
``scan_out[8]``, which the repair after the detailed route closed.

Own checks
----------

================================  ==============================================
Check                             Result
================================  ==============================================
Flat timing, A, every mode        setup +26.1 ps at SS, hold +8.8 ps at FF
Flat timing, B, every mode        setup +28.9 ps at SS, hold +7.0 ps at FF
Scan shift                        12 chains, 19,770 flops, 13,650 bits, 0 wrong
Four-state run                    0 unknown control outputs
Clock report                      core_clk skew 51.2 ps (A), 27.2 ps (B)
Floorplan checks                  every level passed, ratio within its band
SRAM counted power                both partitions passed
Pin comparison, routed            passed
Timing view against flat timing   passed in both revisions
================================  ==============================================

The aim of +10 ps of setup and +5 ps of hold in flat timing is met in both
revisions. Revision B's worst flat setup at SS is +28.9 ps, between the
top's own registers, and its worst hold at FF +7.0 ps, also inside the
top; revision A's worst setup at SS (+26.1 ps) runs from ``u_quad3`` to
the output pins. T13's thin margin in revision B (+1.7 ps) belonged to a
layout that no longer exists, and its paths were not traced before it
was replaced.

Sign-off
--------

The first whole runs of both revisions ran on the partitions' first runs
and the testbench of commit b744eac, while the machine was loaded (drc
took 108 minutes of the 110). Revision A's run was stopped in its mutant
check once every other check had passed; revision B's finished:

=====================  ==================  ==================
Check (sign-off)       A                   B
=====================  ==================  ==================
Setup at SS            met                 +46.3 ps
Hold at FF             met                 +6.3 ps (TT +16.3)
Drop (VDD)             met                 0.99%
DRC (160 of 800,       passed              passed
154 of 768 windows)
LVS, equivalence,      passed              passed
gate-level runs
Bench, coverage        passed              passed
Mutants                stopped             26 of 30, 13 of 20
                                           in control (bar 14)
Levels                 not reached         failed: the
                                           partitions' reports
                                           of that run failed
                                           on record
=====================  ==================  ==================

The flow read revision B's hold at FF as +7.0 ps and sign-off +6.3 ps.
The control mutants that survived that testbench were in the new dispatch
logic (the age count's clear, the predecessor's drop, the follower's
load), the front end's range check of the flow, and two row gates of the
fired masks at reset. The testbench of commit 62170c0 pairs accepts and
dispatches by entry and checks the flows' order in every run.

The whole runs of both revisions on commit 62170c0, on the partitions'
recorded runs of R20, were started with ``--record``. Each had passed 25
checks (lock to gatesim, with timing, electrical, clocks, ir, lvs,
equivalence, bench, coverage and gate-level runs) when the session's
time ran out; drc had covered about half of its windows, and the mutant
check, levels, goals and record had not run. Stopping the session stops
them, so nothing of them is recorded, and the top is not signed off at
this commit.

Not run: DRC on two more seeds of the windows, and ``make signoff`` from
a clean checkout.
