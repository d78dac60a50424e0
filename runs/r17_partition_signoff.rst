R17: whole sign-off of both partitions
======================================

Both partitions' layouts of R16 (commit 8ef4916) were signed off whole with
the configuration and testbench of commit 19c4162 (the bench of 2e6566a),
one run per partition at four cores, with ``--record``, which rewrote their
rows in ``runs/signoff.csv``::

    SIGNOFF PASS mcf_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mcf_frontend: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============================  ============  ============
Figure (sign-off)              Quadrant      Front end
=============================  ============  ============
Setup slack, SS (ps)           +37.6         +49.5
Hold slack, worst corner (ps)  +2.2 (FF)     +2.9 (FF)
Clock skew (ps)                31.4          16.8
Clock latency (ps)             258.3         144.8
Static IR drop                 0.42%         0.58%
Power (mW)                     15.5          5.4
Mutants caught                 90%, control  96.7%, control
                               95%           100%
=============================  ============  ============

Excerpts of the reports::

    PASS  slack        36 of 36 items passed
            note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
    PASS  lvs          7 of 7 items passed
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  drc          3 of 3 items passed
            note: 14384 markers lie in 11 rules that stock blocks break too, and are not judged   (front end)
    PASS  mutants      2 of 2 items passed
            note: survivor 27 (all): rtl/fe_dequeue.sv:108: bit 2 of a constant inverted in 'if (!rst_n) begin' ...

The hold slack at FF reads 2 to 3 ps at sign-off where the flow read 8 ps
with its 8 ps margin, so the flow's extraction is about 6 ps kinder to
hold than sign-off's. The partitions keep that margin.

An earlier pair of runs at 05:11 passed every check of the quadrant and
every check but ``record`` of the front end (its figures had moved), but a
rebuild of every level at two threads ran under them and rewrote their
inputs, so those runs do not count; these were made on the layouts
rebuilt at four threads, which equal R16 exactly.

Not covered here: timing of the partitions within the top, which the top's
runs and flat timing cover.
