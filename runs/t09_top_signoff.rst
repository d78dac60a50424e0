T09: first whole sign-off run of the top, revision A
=====================================================

The layout of T08 (commit 4b73627) was signed off whole with the
configuration of commit c750e5c, on seven cores, beside revision B's run::

    SIGNOFF FAIL mcf_slice-a (not signed off): 25 passed; failed: power, ir, drc, levels, record;
                 not applicable: frozen, antenna, rebuilt, faults

Passed: lock, placement, size, structure, design, crossings, grid,
equivalence, parasitics, electrical (every port buffered), slack (45 of
45, setup +34.6 ps and hold +6.8 ps), corners, bench, routing, macros,
RTL, gate-level simulation of the final netlist (24 of 24), coverage,
exceptions, clocks (skew 33.7 ps, latency 483.8 ps), constrained, sdc,
LVS, mutants (96.7%, control 85%) and goals.

What failed, and why::

    ERROR power        error run: macro.report: build/mcf_quadrant/signoff is empty or is not a file
    ERROR ir           (the same)
    ERROR levels       (the same)
    FAIL  drc          fail rule/V6.S.1-2-3: 14861 of 'Min. spacing between V6 : 45nm' at (35.43, 120.96) ...
            note: the deck ran on 165 of the die's 825 windows; --seed draws others
    ERROR record       runs/signoff.csv has no row for mcf_slice-a: run once with --record

- The partitions' ``report`` entries named their run folders; the command
  wants the run's ``report.json``. The drop and power checks stopped on
  the same error, so they have not judged the top yet.
- The top's grid joins its M2 rails to the M7 straps with stacked vias at
  the default cut pitch, whose V6 cuts stand 34 nm apart against the
  rule's 45 nm. The partitions' own M6 to M7 vias, which have a cut pitch
  of 0.078 um, are not among the markers. The top's stack now takes the
  same cut pitch (commit after this record).
- The top had never run with ``--record``.

Revision B's run was stopped after its mutants passed (29 of 30), since
the same grid fault and configuration error apply to it; it had passed
every check up to then, slack included after the repair of T08.
