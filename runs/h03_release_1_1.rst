H03: make signoff from a clean checkout, release 1.1
===================================================

``make signoff`` ran on clean clones with build/ empty, as ``make -j 3
signoff SIGNOFF_THREADS=7 SIGNOFF_FLAGS=--release``, on the 15 cores of
this machine. It rebuilt both partitions, both revisions of the top and
the ECO of both revisions from synthesis to GDS with the hand-off views,
then ran the sign-off command with ``--release`` on all six, in three
waves of two, and the project's own checks.

Runs
----

========  ========  ======================================================
Clone     Commit    Outcome
========  ========  ======================================================
1         ad3137f   stopped in the build: the dump of the ECO's netlist
                    ran before the partitions' views that it reads
                    existed (fixed in 071b269)
2         071b269   built, and both partitions passed; the top's wave
                    and the ECO's revision B stopped at once on a stamp
                    file that two makes of a wave wrote under one name
                    (fixed in 7597d94); the rest was stopped by hand
3         7597d94   built and signed off; 35 of 37 verdicts PASS, the two
                    ECO timing view checks not run, since their target
                    names hold a slash and their logs could not be
                    written (fixed in f265ebc); run alone on the same
                    build, both pass
4         f265ebc   built and signed off: every one of the 37 verdicts
                    PASS (``signoff: 0 of 37 failed``)
========  ========  ======================================================

Times of run 4 (machine time): build from synthesis to GDS and views
16:15 to about 16:27; partitions' sign-off to 16:46; the top's two
revisions to 17:31; the ECO's two revisions to 18:16; the own checks to
18:24. Run 3 took about the same (14:11 to 16:15 and a few minutes).

Rebuilt layouts
---------------

In runs 2, 3 and 4 the routed DEF files of release 1.0's top and of the
ECO equal those of E01 byte for byte (SHA-256 beginning 63b42ae1554a58f9
and 802b8d171490b1ce for release 1.0's revisions A and B, 20afb08333c419b1
and 6ce74543c17fc373 for the ECO's), and runs 3 and 4 gave the same
partitions' routed DEF and final netlists. The ECO stage reports 186 cells from
the patch in each revision, and 259 and 260 nets to route again.

Sign-off
--------

The six runs are ``signoff run --release`` as ``make signoff`` started
them in run 4 (commit f265ebc); run 3 (commit 7597d94) gave the same
verdicts and figures::

    SIGNOFF PASS mcf_quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcf_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcf_slice-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mcf_slice-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mcf_slice_eco-a: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mcf_slice_eco-b: 31 passed; not applicable: antenna, rebuilt, faults

Part of the ECO's revision A log::

    PASS  frozen       7 of 7 items passed, 115 s
            note: clock_tree: frozen.except allows 58 changes
    PASS  mutants      2 of 2 items passed, 2497 s
    PASS  drc          3 of 3 items passed, 2640 s
            note: the deck ran on 160 of the die's 800 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       39 of 39 items passed, 0 s

The ECO's record check compares its figures with the rows of E01 in
``runs/signoff.csv``; the recording runs of E01 have no record check of
their own, so the ECO's runs count 31 checks here against 30 there.

========================  ========  =========  ========  ========  ========  ========
Figure                    Quadrant  Front end  Top A     Top B     ECO A     ECO B
========================  ========  =========  ========  ========  ========  ========
Setup at SS (ps)          +48.7     +58.5      +45.8     +46.3     +44.7     +46.2
Hold at FF (ps)           +10.9     +11.7      +8.1      +6.3      +8.1      +6.5
Hold at TT (ps)           +21.8     +26.6      +19.4     +16.3     +20.8     +16.2
Static drop               0.371%    0.611%     0.985%    0.985%    0.985%    0.985%
Power (mW)                15.36     5.78       70.68     70.70     70.69     70.71
Mutants, all              28 of 30  30 of 30   27 of 30  27 of 30  27 of 30  27 of 30
Mutants, control          19 of 20  20 of 20   20 of 20  20 of 20  20 of 20  20 of 20
DRC violations            0         0          0         0         0         0
Synthesized cells         24,144    5,504      11,378    11,378    11,476    11,476
Wire length (um)          332,281   82,247     366,167   362,642   367,676   364,172
========================  ========  =========  ========  ========  ========  ========

The ECO's ``[frozen]`` figures: 188 cells added, 0 removed, resized or
moved, 1,538 nets rerouted in A and 2,158 in B, against goals of 190, 0
and 2,500. Hold is the worst of SS, TT and FF (FF in each run). The
figures equal H02's and E01's. Two things are new against those: the
top's sign-off ran on the testbench of B02, whose control mutants are
now all caught (20 of 20, against 14 of 20 in H02), and the ECO's
sign-off ran on the patched testbench, whose ``table_traffic`` writes
``SLICE_ID`` while descriptors are held (27 of 30 and 20 of 20, as in
E01's mutant check alone).

Own checks
----------

Run 4, on the rebuilt layouts, all within ``make signoff`` (in run 3 the
same, but for the two ECO timing view checks, which passed there when run
alone on its build):

==========================  =======  ==================================================
Check                       Result   Figures
==========================  =======  ==================================================
flat-timing-mcf_slice       PASS     func setup +26.1 ps at SS, hold +8.8 ps at FF
flat-timing-mcf_slice_b     PASS     func setup +28.9 ps at SS, hold +7.0 ps at FF
flat-timing-eco-a           PASS     func setup +27.6 ps at SS, hold +8.9 ps at FF
flat-timing-eco-b           PASS     func setup +28.7 ps at SS, hold +7.1 ps at FF
scan-check                  PASS     19,770 scan flops on the chains; 13,650 bits,
                                     0 wrong
scan-check-eco-a, -b        PASS     19,828 scan flops on the chains, the ECO's 58
                                     among them; 14,288 bits, 0 wrong
x-check, x-check-eco        PASS     1,306 core edges, 0 unknown control outputs
check-LEVEL (four), ECO     PASS     utilization, channels, SLVT, M7, CSR region, ratio
check-clock (partitions)    PASS     skew 33.3 ps (quadrant), 18.8 ps (front end)
clocks-mcf_slice, eco-a     PASS     skew 51.2 ps; insertion 430.5 and 430.8 ps mean
clocks-mcf_slice_b, eco-b   PASS     skew 27.2 ps; insertion 421.2 and 422.6 ps mean
check-power (partitions)    PASS     15.36 and 5.78 mW, SRAMs 11.97 and 4.59 mW
compare-pins-route          PASS     2,145 signal pins, A against B
compare-pins-eco            PASS     the ECO's A against its B, the same rule
compare-pins-eco-a, -b      PASS     2,146 pin lines equal to release 1.0's
model-check (two), eco/a,b  PASS     view within 8 ps of flat timing
==========================  =======  ==================================================

The last line of run 4's list::

    signoff: 0 of 37 failed

Not run
-------

Other DRC seeds on these layouts (T16 holds three seeds of release 1.0's
top). The unit benches (``make test-eco-unit``) and the directed and
review runs (``make test-eco-directed``, ``test-eco-review``) are not
part of ``make signoff``; E01 and E02 give their results.
