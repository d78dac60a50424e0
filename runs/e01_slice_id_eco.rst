E01: the SLICE_ID ECO on both revisions' routed tops
=====================================================

Release 1.0 built ``disp_ingress`` from ``SLICE_ID`` at each dispatch,
while each quadrant removes the ingress output with the slice number of
the lookup (DR-29). Release 1.1 fixes it as a functional ECO: the frozen
RTL, testbench, constraints and flow stay as they are, and ``make``
applies the patches of ``eco/`` to a copy of the sources.

How it was built
----------------

- ``eco/rtl.patch``: each hold-table entry keeps a 2-bit slice number,
  loaded behind the entry's clock gate from a register
  (``alloc_slice_q``) that samples ``SLICE_ID`` on the same edge as the
  quadrants' lookup register, and dispatch reads it with the entry's
  port. The patched RTL is synthesized with the top's settings (11,476
  cells by sign-off's count, 98 more than release 1.0's, with 58 more
  registers).
- ``scripts/eco_patch.py`` compares connectivity dumps of the new netlist
  and of each revision's released database (``flow/eco_dump.tcl``). It
  copies the input logic of every new register, and of ``disp_ingress[5:4]``
  (``eco/changed_registers.txt``), from the new netlist, stopping at
  registers, blocks and ports, which keep their names in both. Each new
  register becomes a scan flop beside a register of its own clock (the
  entry's ``handle[0]`` flop, or ``alloc_entry_q[0]``), on that
  register's clock net and ahead of it in its chain. Nothing of the
  released logic fell idle, so no cell was removed.
- ``flow/eco_layout.tcl`` (``make eco-layout-a``, ``-b``): fill removed,
  the patch sourced, every released cell locked while the new ones are
  legalized, the patch's nets buffered where the allocation slice flops
  drive 28 entries each (two buffers, two new cells sized up, released
  cells and nets held), the touched nets' wires destroyed and routed again
  by incremental global and detailed routing, fill placed again. Then the
  top's own parasitics, timing and GDS scripts, and the hand-off views.

Both revisions: 186 cells from the patch (58 flops, 128 gates) and 2
buffers; 0 detailed-route violations; the incremental global route of 261
and 262 nets left 10 gcell edges over their adjusted capacity, all with
free tracks. The layout stage takes under a minute a revision.

Before and after
----------------

Flow figures from ``flow/final.tcl`` on extracted parasitics; flat timing
from ``make flat-timing-eco-a``, ``-b`` with the partitions' final views.

=======================  ==============  ==============  ==============  ==============
Figure                   A, release 1.0  A, ECO          B, release 1.0  B, ECO
=======================  ==============  ==============  ==============  ==============
Cells (flow)             18,070          18,258          18,432          18,620
Setup at SS (flow)       +29.1 ps        +27.8 ps        +28.9 ps        +28.7 ps
Hold at FF (flow)        +8.8 ps         +8.9 ps         +7.0 ps         +7.1 ps
Flat setup at SS         +26.1 ps        +27.6 ps        +28.9 ps        +28.7 ps
Flat hold at FF          +8.8 ps         +8.9 ps         +7.0 ps         +7.1 ps
Setup at SS (sign-off)   +45.8 ps        +44.7 ps        +46.3 ps        +46.2 ps
Hold at FF (sign-off)    +8.1 ps         +8.1 ps         +6.3 ps         +6.5 ps
Hold at TT (sign-off)    +19.4 ps        +20.8 ps        +16.3 ps        +16.2 ps
Static drop (sign-off)   0.99%           0.985%          0.99%           0.985%
Power (sign-off)         70.68 mW        70.69 mW        70.70 mW        70.71 mW
Wire length (sign-off)   366,167 um      367,676 um      362,642 um      364,172 um
Synthesized cells        11,378          11,476          11,378          11,476
=======================  ==============  ==============  ==============  ==============

The ``[frozen]`` table of ``signoff/mcf_slice_eco.toml`` keeps the ports,
pins, pin order, outline, the placement of every released cell and the
clock tree, with the 58 new flops under ``except``:

================  ==========  ==========  =====
Figure            A           B           Goal
================  ==========  ==========  =====
cells_added       188         188         190
cells_removed     0           0           0
cells_resized     0           0           0
cells_moved       0           0           0
nets_rerouted     1,538       2,158       2,500
================  ==========  ==========  =====

The goals on cells come from the patch; the one on nets rerouted was set
from these first ECO layouts, since the patch cannot tell which of the
touched nets' neighbours the router takes up again.

Sign-off
--------

``signoff run signoff/mcf_slice_eco.toml --record`` (``-D revision=b``
for B) ran whole on each revision, in the build where the partitions'
release runs stand, on commit 4e6803c with release 1.0's testbench in the
patched copy (the bench patch landed after; the workload's figures are
the same with it, ``--only bench``):

::

    PASS  frozen       7 of 7 items passed, 239 s
            note: clock_tree: frozen.except allows 58 changes
    PASS  mutants      2 of 2 items passed, 4783 s
    PASS  drc          3 of 3 items passed, 5646 s
            note: the deck ran on 160 of the die's 800 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS mcf_slice_eco-a: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mcf_slice_eco-b: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``--release`` runs are in run H03: ``make signoff`` rebuilt these
layouts byte for byte from clean checkouts of commits 7597d94 and
f265ebc and ran
``signoff run signoff/mcf_slice_eco.toml --release`` on both revisions,
with the patched testbench: SIGNOFF PASS, 31 checks each (the record
check added), with the figures above.

Mutants: 27 of 30 and 20 of 20 in control in both revisions; the three
survivors are in ``qd_arbiter`` and ``fe_enqueue``, as on release 1.0's
testbench. With the patched bench and model, the mutant check alone gave
the same (27 of 30, 20 of 20), and a fault planted by hand that loads the
slice number a cycle late fails ``table_traffic``.

Own checks on the ECO layouts
-----------------------------

========================  ======  ==================================================
Check                     Result  Figures
========================  ======  ==================================================
flat-timing-eco-a, -b     PASS    func and shift, SS and FF, in both revisions
scan-check-eco-a, -b      PASS    19,828 scan flops on the chains, the 58 of the ECO
                                  on the top's core chain (2,746 flops); 14,288 bits,
                                  0 wrong
check-eco-a, -b           PASS    floorplan targets of the release (utilization and
                                  the CSR block counted from its floorplan)
clocks-eco-a, -b          PASS    skew 51.2 ps (A), 27.2 ps (B) over every sink
compare-pins-eco-a, -b    PASS    2,146 pin lines equal to release 1.0's
compare-pins-eco          PASS    2,145 signal pins of A and B as the release's rule
model-check-eco/a, /b     PASS    timing view within 8 ps of flat timing
x-check-eco               PASS    0 unknown control outputs after reset
test-eco-unit             PASS    the top's three unit benches on the patched copy
test-eco-directed         PASS    fails on release 1.0 and on a one-edge-late copy
scan-check-eco-bad        PASS    the chain check fails on an ECO flop on no chain
========================  ======  ==================================================

The ECO layouts were built twice, in the working build and in the build
that a clean checkout of commit 2b09431 had rebuilt; their DEF files are
byte-identical. Revision A's repaired release database, rebuilt from the
same routes with the routed repair moved into its hook, is byte-identical
to release 1.0's.

The sign-off's DRC sample holds the ECO's cells: matched by the extent
of each window file's shapes on GDS layer 45/0, 187 of the 188 new cells
of revision A lie in 6 of its 160 windows, and all 188 of revision B in 7
of its 154, each with 0 judged violations. The router's own check found
0 violations on the ECO's routes.

Not run: DRC with other seeds on the ECO layouts.
