R14: scan_en repaired, sign-off of the front end
================================================

Both partitions were rebuilt from global route on commit 252e1f5, with the
design-rule repair of R13.

=============  =======  ========  ========  =========  ========  =====  ======  ============
Level          Stage    WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Cells   Utilization
=============  =======  ========  ========  =========  ========  =====  ======  ============
mcf_quadrant   place    +36.7     0         +1.6       n/a       n/a    27,615  52.17%
mcf_quadrant   cts      +21.7     0         +8.3       n/a       n/a    28,675  53.93%
mcf_quadrant   groute   +7.8      0         +13.5      0         n/a    29,368  54.45%
mcf_quadrant   route    +43.7     0         +7.6       0         0      29,368  54.45%
mcf_frontend   place    +65.0     0         -7.3       n/a       n/a    4,228   53.84%
mcf_frontend   cts      +99.4     0         +8.1       n/a       n/a    6,009   61.44%
mcf_frontend   groute   +34.1     0         +10.1      0         n/a    6,156   62.06%
mcf_frontend   route    +52.0     0         +6.4       0         0      6,156   62.06%
=============  =======  ========  ========  =========  ========  =====  ======  ============

WNS is at SS, hold the worse of SS and FF, from the layout tool (placement
estimate, global routes, then its own extraction). At FF the quadrant had
+173.7 ps of setup and the front end +201.7 ps. Utilization counts cells,
taps and macros over the core, fill left out, against the floorplan targets
of 52% and 54%. Repair, port buffers and hold cells add 2.3 points in the
quadrant and 8.2 in the front end, whose 816 descriptor inputs and shift
paths took most of its hold cells (R10). Overflow counts gcell edges past
the full capacity; 4 (quadrant) and 208 (front end) edges passed the
adjusted capacity, all with free tracks.

A sign-off of the rebuilt quadrant limited to electrical, slack, clocks,
routing, placement and grid passed all six, with setup slack 44.5 ps and hold
slack 8.6 ps at sign-off's extraction. A whole run of this layout has not
been made. The skew of the front end's flops is 15.5 ps (SS) and 20.5 ps
(FF), and its register file is clocked 17.3 ps (SS) and 14.6 ps (FF) before
their mean (``make check-clock-mcf_frontend`` passes).

The whole sign-off of the front end on this layout (``make
signoff-mcf_frontend SIGNOFF_FLAGS=--record``, 4 threads) had passed 23
checks and failed none when this record was written, 44 minutes in: lock,
design, size, structure, equiv, rtl, crossings, placement, grid, macros,
routing, lvs, parasitics, corners, slack, clocks, electrical, sdc,
constrained, exceptions, coverage, power and ir. The bench, gatesim, mutants
and drc had not finished, so the front end has no verdict yet and
runs/signoff.csv has no row for it. Its drop was 0.56% on VDD (3.93 mV) and
4.09 mV on VSS, under 1.0%. The register file counted 4.594 mW
(``make check-power-mcf_frontend``).

The run then ended at 61 minutes::

    SIGNOFF FAIL mcf_frontend (not signed off): 26 passed; failed: mutants
    fail all: 73.333 % (at least 85), 22 of 30 caught
    figures: setup_slack_ns=0.06325 hold_slack_ns=0.008318

Bench, gatesim and drc passed. The surviving mutants lie in ``fe_dequeue``
and ``fe_grade`` and are listed in signoff/pending as a testbench item.
