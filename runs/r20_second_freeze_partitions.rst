R20: the partitions at the second freeze
========================================

Both partitions were built from synthesis to their hand-off views on the
RTL of the second freeze (28 entries, the entry tag on each accept, commit
0e35819 for the RTL), at four threads, with the flow of commit 59d66ee.
The quadrant is 202 rows tall for the top's outline (run T15).

Flow against sign-off
---------------------

Sign-off had read R17's partitions 4 to 6 ps worse in hold at FF than the
flow did. The worst hold paths of R17's front end were the die-facing
inputs, and the two reports timed them from different reference
registers::

    flow, final:  -35.0   45.2 v input external delay   (from u_dequeue.alloc_class[0]/CLK at 80.2)
    sign-off:     -0.0350 0.0409 v input external delay (from u_grade.depth_q[14]/CLK at 75.9)

The port budgets count from the mean clock arrival, and the flow chose the
reference register when it read the constraints, before the parasitics.
The final timing now reads the parasitics for each corner and then the
constraints again. On this run that took the front end's hold at FF from
+5.6 to +4.4 ps, and the quadrant's from +10.2 to +7.8 ps. Both then
repaired hold to a larger margin (15 ps in the front end, 12 ps in the
quadrant, in their settings, which now count for the clock tree and route
stages):

==============================  ============  ============  ============  ============
Figure                          Front end,    Front end,    Quadrant,     Quadrant,
                                flow          sign-off      flow          sign-off
==============================  ============  ============  ============  ============
Setup at SS (ps)                +46.1         +58.5         +50.5         +48.7
Hold at FF (ps)                 +12.0         +11.7         +13.3         +10.9
Router violations, DRC          0             passed        0             passed
Drop                            n/a           0.61%         n/a           0.37%
Die (um)                        38.988 x      2,652.7 um2   251.64 x      13,724.4 um2
                                68.04                       54.54
Cells placed                    8,809         8,808         27,065        27,060
Mutants caught                  n/a           100%, 100%    n/a           90%, 95%
==============================  ============  ============  ============  ============

The flow's hold now lies within 0.3 ps (front end) and 2.4 ps (quadrant) of
sign-off's. Setup differs more, because sign-off's extraction of the
longest paths differs from the flow's; sign-off reads more slack in the
front end and 1.8 ps less in the quadrant.

Whole runs
----------

The first whole runs on these layouts (testbench of commit b744eac) passed
every check but ``record``, which compares the main figures with
runs/signoff.csv: the layouts were new, so the figures had moved. The runs
were made again on commit 62170c0, whose testbench pairs accepts and
dispatches by entry and checks the order of each flow, the wait bound and
the reuse gap in every run, with ``--record``::

    SIGNOFF PASS mcf_frontend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mcf_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants caught: front end 30 of 30 and 20 of 20 in control; quadrant 28 of
30 and 19 of 20. The testbench's entry pairing now catches the arbiter's
entry mutant that the first run let through. The quadrant's survivors are
a table window address bit, a mask macro's enable held at 1 (which only
costs power) and, in control, the window's write data register loading
without a command. The workload gives 1.000 descriptors and 0.995 last
releases a cycle, with 0.0054 partial dispatches a cycle, the longest
accept to dispatch is 62 cycles (bound 155) and the shortest gap from an
entry's last dispatch to its next accept 8 cycles (at least 6).

Not run here: flat timing of the partitions inside the top (run T15 has
it), the drop of the partitions inside the top's grid (the top's own
sign-off).
