H02: make signoff from a clean checkout, release 1.0
===================================================

``make signoff`` ran on a clean clone of commit 37b03e2 with build/ empty,
as ``make -j 2 signoff SIGNOFF_THREADS=6 SIGNOFF_FLAGS="--record
--release"``. It rebuilt both partitions and both revisions of the top
from synthesis to GDS, with the ECO and the hand-off views, in 26 minutes
(00:55 to 01:21 machine time, four threads a layout, two layouts at a
time).

Rebuilt layouts
---------------

The rebuilt layouts are those of runs R20 and T15. The final netlists of
all four levels are equal byte for byte to the ones of R20 and T15, the
top's routed DEF too, and the two GDS files differ only in the time
stamps of their library and structure records (checked record by record,
295 and 290 records). The integration notes' layout tables came out the
same but for the run's name.

Sign-off runs
-------------

The four sign-off runs of ``make signoff`` stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares its figures with ``runs/signoff.csv``, so a run can't
both record and release. The runs were made again in the same build,
without ``make``, one level at a time in two waves as ``make signoff``
would run them:

- the partitions with ``--release`` at commit 37b03e2, since their
  figures were recorded on R20's layouts, which these are;
- the top with ``--only size,placement,routing,power,slack,constrained,exceptions,bench --record``
  at commit 37b03e2 (revision A in the clone, revision B in a second
  clone on the same build, their rows joined in commit 3f352b6), since
  the top's record still held T13's figures. The power check could not
  run there, as it reads the partitions' reports, which their runs were
  rewriting at the time, so the power rows stay at T13's (70.11 and
  70.15 mW), 0.8% from these layouts';
- the top with ``--release`` at commit 3f352b6.

=================  ==========  ===========================================
Level              Commit      Verdict (``signoff run --release``)
=================  ==========  ===========================================
mcf_quadrant       37b03e2     SIGNOFF PASS, 29 passed, record 38 of 38
mcf_frontend       37b03e2     SIGNOFF PASS, 29 passed, record 38 of 38
mcf_slice-a        3f352b6     SIGNOFF PASS, 30 passed, record 39 of 39
mcf_slice-b        3f352b6     SIGNOFF PASS, 30 passed, record 39 of 39
=================  ==========  ===========================================

Last lines of the four runs' logs::

    SIGNOFF PASS mcf_quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcf_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcf_slice-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mcf_slice-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Part of revision A's log::

    PASS  ir           2 of 2 items passed, 2129 s
    PASS  drc          3 of 3 items passed, 6529 s
    PASS  mutants      2 of 2 items passed, 6544 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       39 of 39 items passed, 0 s

Not applicable: frozen (nothing is frozen), antenna (the kit has no
antenna rules), rebuilt (no committed view) and faults (no project
faults) at every level, and levels in the partitions. The top's check of
levels read both partitions' reports of the release runs as PASS.

Sign-off figures
----------------

========================  ===========  ===========  ===========  ===========
Figure                    Quadrant     Front end    Top A        Top B
========================  ===========  ===========  ===========  ===========
Setup at SS (ps)          +48.7        +58.5        +45.8        +46.3
Hold (ps)                 +10.9        +11.7        +8.1         +6.3
Static drop               0.37%        0.61%        0.99%        0.99%
Power (mW)                15.36        5.78         70.68        70.70
Die area (um2)            13,724.4     2,652.7      78,335.4     74,418.7
Mutants, all              28 of 30     30 of 30     27 of 30     27 of 30
Mutants, control          19 of 20     20 of 20     14 of 20     14 of 20
DRC violations            0            0            0            0
========================  ===========  ===========  ===========  ===========

The partitions' figures equal R20's record, and the top's timing, drop and
areas equal those of T15's first runs. Hold is the worst of SS, TT and FF
(FF in each level). The drop is the worse rail (VDD; VSS reads 0.93% and
0.94%). DRC ran on 160 of revision A's 800 windows and 154 of B's 768. The
mutant bars are 85% of all mutants and 70% of the control class, so the
top's control class sits at its bar on this commit's testbench. The
testbench merged after the release (run B02) catches 20 of 20 in the top's
control class in a mutant check alone; no whole run has been made on it.

Own checks
----------

The project's own checks of ``make signoff`` ran on the rebuilt layouts.
Fifteen of seventeen passed in the run itself. The two SRAM power checks
failed there, because the sign-off reports they read had not been
written, and pass on the partitions' release runs (``make
check-power-mcf_quadrant check-power-mcf_frontend``).

==========================  =======  ==================================================
Check                       Result   Figures
==========================  =======  ==================================================
flat-timing-mcf_slice       PASS     func setup +26.1 ps at SS, hold +8.8 ps at FF
flat-timing-mcf_slice_b     PASS     func setup +28.9 ps at SS, hold +7.0 ps at FF
scan-check                  PASS     12 chains, 0 wrong bits
x-check                     PASS     1,306 core edges, 0 unknown control outputs
check-LEVEL (four)          PASS     utilization, channels, SLVT, M7, CSR region, ratio
check-clock (partitions)    PASS     skew 33.3 ps (quadrant), 18.8 ps (front end)
clocks-mcf_slice            PASS     insertion 430.5 ps mean, skew 51.2 ps
clocks-mcf_slice_b          PASS     insertion 421.2 ps mean, skew 27.2 ps
check-power (partitions)    PASS     SRAMs 2.36 to 2.50 mW, register file 4.59 mW
compare-pins-route          PASS     2,145 signal pins
model-check (two)           PASS     view within 8 ps of flat timing
==========================  =======  ==================================================

Pin comparison
--------------

From ``build/handoff/compare_pins.txt`` on the routed layouts::

    compared 2145 signal pins: 816 west, 1088 east, 106 south, 135 north
    outline: A 315.360 x 248.400 um, B north edge 12.420 um lower
    PINS PASS: west, east and south pins identical, north pins in the same order and layers

Timing view check
-----------------

The top's Liberty view, timed in a wrapper with the port budgets, against
flat timing of the same layout (``make model-check-mcf_slice``). The
columns give the worst slack of each group and the range of the view's
slack less flat timing's over the group's ports, in ps:

===================  ==============  ======  ============  ================
Corner, check        Ports           Count   Flat worst    View less flat
===================  ==============  ======  ============  ================
FF hold              axil\_\* in     61      +13.3         -1.0 to +0.2
FF hold              axil\_\* out    39      +80.0         +0.7 to +0.9
FF hold              desc\_\* in     800     +55.7         -0.6 to -0.5
FF hold              desc\_\* out    16      +65.5         +0.2 to +0.3
FF hold              disp\_\* out    106     +51.8         +0.1 to +0.4
FF hold              out\_\* in      512     +47.1         -0.6 to +2.9
FF hold              out\_\* out     576     +62.0         -0.1 to +0.4
SS setup             axil\_\* in     61      +722.6        -0.1 to +0.8
SS setup             axil\_\* out    39      +813.6        -1.6 to -1.0
SS setup             desc\_\* in     800     +165.3        +0.1 to +0.3
SS setup             desc\_\* out    16      +135.4        -1.9 to -1.6
SS setup             disp\_\* out    106     +81.6         -1.7 to -0.8
SS setup             out\_\* in      512     +152.1        -3.6 to +0.3
SS setup             out\_\* out     576     +139.9        -2.0 to -0.9
===================  ==============  ======  ============  ================

Revision A reads within -3.6 to +3.7 ps at every port group and corner,
revision B within -2.6 to +2.8 ps. Nine ports have no path in either: the
two low address bits of each AXI address channel, which word addressing
leaves unused, bit 0 of both response codes, which is held at zero, the
two resets and scan_en.

What was not run
----------------

``make signoff``'s list of verdicts was not run again after the sign-off
runs, since that would have repeated them; the table above gathers the
verdicts of the runs named. The top's power rows in the record are T13's,
as said above. The extra DRC seeds on these layouts are in run T16. No
whole sign-off run has been made on the testbench of run B02.
