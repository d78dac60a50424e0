T13: shift mode's AXI4-Lite constraints, and the top's whole runs
=================================================================

Flat timing had found revision B's AXI4-Lite outputs 9.2 ps short of hold
in shift mode at FF (T12), because shift mode's constraints timed every
port against core_clk. Shift mode now times the slave's ports against
csr_clk, as functional mode does (commit 71262c2). Both revisions were
laid out again from the clock tree on, since the tree's shift-mode hold
repair reads those constraints, in a build of their own that took the
partitions of R16 and their sign-off runs of this machine unchanged.

=============  =========  =========  ==========  ==========  ==========
Revision       Setup SS   Hold FF    Router      Cells       Own area
               (flow)     (flow)     violations              (um2)
=============  =========  =========  ==========  ==========  ==========
A              +89.8 ps   +8.3 ps    0           13,353      1,863.7
B              +13.9 ps   +6.8 ps    0           13,447      1,875.6
=============  =========  =========  ==========  ==========  ==========

Flat timing across the levels passes every mode and corner:

=============  ==================  ==================  ==================  ==================
Revision       func SS setup       func FF hold        shift SS hold       shift FF hold
=============  ==================  ==================  ==================  ==================
A              +37.5 ps            +8.3 ps             +30.7 ps            +8.3 ps
B              +1.7 ps             +3.5 ps             +5.1 ps             +3.5 ps
=============  ==================  ==================  ==================  ==================

Whole runs
----------

Both revisions were run whole on these layouts (commit 71262c2, with
``--record``, seven cores each, 65 minutes), and both were signed off::

    SIGNOFF PASS mcf_slice-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mcf_slice-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    PASS  slack        45 of 45 items passed
            note: timed by the project's Liberty views as given, not flat: mcf_quadrant, mcf_frontend
    PASS  drc          3 of 3 items passed
            note: the deck ran on 165 of the die's 825 windows; --seed draws others
            note: 378849 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed

==========================================  ==============  ==============
Figure (sign-off)                           A               B
==========================================  ==============  ==============
Setup slack, func, SS                       +108.9 ps       +38.4 ps
Hold slack, func, SS / TT / FF              +34.6 / +19.2   +30.2 / +16.8
                                            / +6.4 ps       / +6.6 ps
Setup slack, shift, SS                      +5,140 ps       +4,997 ps
Static drop, VDD / VSS                      1.80% / 1.45%   1.80% / 1.46%
==========================================  ==============  ==============

The figures are recorded in ``runs/signoff.csv``. DRC ran on the 165
windows that the command draws, of 825; other seeds were not run. The
project's own checks pass on these layouts: scan shift through all 12
chains of the top (19,331 scan flops, 11,917 bits compared, 0 wrong) and
of each partition, the four-state run (1,306 core edges, 0 unknown
control outputs), and the clock report (core_clk insertion 435.6 ps mean
with 33.0 ps of skew in A, 478.9 ps and 32.8 ps in B).
