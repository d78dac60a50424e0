B02: the top's control mutants
==============================

The mutant check of the top (``signoff run signoff/mcf_slice.toml --only
lock,design,bench,coverage,mutants -j 3``) on commit 37b03e2 caught 27 of
30 mutants and 14 of 20 in control, just the control bar. Six control
mutants survived::

    97  rtl/top_dispatch.sv:195: '!pending[e]' stuck at 0, in the logic of u_dispatch.age
    99  rtl/top_dispatch.sv:255: 'fire_valid && fire_last' stuck at 0, in the logic of u_dispatch.pred_valid
    101 rtl/fe_flow_tail.sv:39: u_frontend.u_flow_tail.in_range stuck at 1
    102 rtl/top_dispatch.sv:287: 'alloc_pred == ENTRY_BITS'(e)' stuck at 0, in the logic of u_dispatch.follower
    104 rtl/qd_fire.sv:48: '~rst_n' stuck at 0, in the logic of u_quad3.u_fire.g_entry[12].u_row_gate.enable
    111 rtl/qd_fire.sv:48: '~rst_n' stuck at 0, in the logic of u_quad3.u_fire.g_entry[24].u_row_gate.enable

Each touches one entry. The mutated netlist shows which: the age of entry 3
(97), the predecessor's clear of entry 11 (99) and the follower of entry
25 (102). The rows are those of entries 12 and 24 in quadrant 3.

Cause
-----

The bench saw none of these behaviours, although the interface
specification states each of them:

- Age and follower. A partial release waits behind last releases until it
  is aged, unless an entry that follows it waits too, and it must then go
  first. The bench's runs never held a flow's two releases and a queue of
  last releases at once. With both faults the order changes but no
  dispatch goes wrong, so only a check of that order can see them.
- Predecessor's clear. An entry kept following its predecessor after the
  predecessor's last release. This matters only when the flow's next
  descriptor takes the predecessor's returned entry while the first still
  waits (DR-24), which ran only in the review run ``flow_reuse``.
- Range check. ``flow_out_of_range`` (DR-27) was a review run too.
- Fired rows. A row cleared only by a readout or a release stays through a
  core reset, and shows at the entry's next dispatch. In ``core_reset`` the
  resets never came while a readout of these entries waited.

Fix
---

The bench got three phases, without a change to the RTL or to the number
of runs:

- ``core_reset`` ends with two resets that come while 14 entries have fired
  in all four quadrants and wait for their readouts behind four spares.
  Every entry is then reused with a mask disjoint from its own, so a row
  that the reset did not clear names outputs with no accept behind them.
  The two rounds cover the 28 entries.
- ``entry_reuse`` ends with ten trials of flow pairs. A predecessor, its
  successor and a third descriptor of the flow go through every entry
  number, the successor into an entry just freed and the third into the
  predecessor's returned entry. Twenty-two last releases wait while the
  two partial releases come. The predecessor must pass them as soon as the
  successor's release comes and not before, the successor must wait
  behind them, and the third must not deadlock with the successor.
- ``edge_masks`` ends with the case of ``flow_out_of_range``.

On a copy of the RTL with a plusarg that takes one row out of the reset
(nothing committed), ``core_reset`` failed for each of the 28 entries. The
pin falls two cycles after the partial releases. With three spares, a fall
one cycle earlier caught three entries of 28 and one cycle later let the
first member read escape, so a fourth spare covers the cycle after. The
fall times around two were not tried again with four.
``make test-bench-bad`` plants each survivor in a copy of the RTL
(``tests/cases``).

Figures
-------

Mutant check of the top, ``-j 3``:

=====================  ================  ========
Figure                 Before (37b03e2)  After
=====================  ================  ========
All, caught            27 of 30          27 of 30
Control, caught        14 of 20          20 of 20
Control, equivalent    4 (replaced)      4 (replaced)
Mutant check           1,988 s           1,845 s
=====================  ================  ========

The after column is the run of the testbench of this record's commits;
its folders are ``build/so_mut_before`` and ``build/so_mut_after``. Each
of the six fails a run: 97 and 102 ``entry_reuse`` (a predecessor
dispatched too early, or not ahead of the lasts), 99 ``entry_reuse`` (the
successor and the third not dispatched within 155 cycles), 101
``edge_masks`` (order at output 44), 104 and 111 ``core_reset`` (outputs
60 and 58 dispatched for entries 12 and 24).

The twelve runs, in cycles and in seconds of the simulator's own count
during each check's bench (the machine was loaded differently in the two
runs, so the seconds of unchanged runs moved by up to half):

==============  =============  ============  ============  ===========
Run             Cycles before  Cycles after  CPU s before  CPU s after
==============  =============  ============  ============  ===========
workload        22,283         22,283        6.56          6.11
wide_masks      19,101         19,101        4.55          4.80
hold_min        5,890          5,890         1.38          1.46
credit_drop     8,281          8,281         1.53          1.90
edge_masks      8,775          9,637         2.07          2.45
table_traffic   9,427          9,427         1.83          2.32
core_reset      5,665          8,115         1.08          1.31
csr_reset       5,405          5,405         0.84          0.90
entry_reuse     12,377         17,549        2.66          3.99
registers       4,573          4,573         0.69          1.04
random, seed 1  7,027          7,027         1.59          1.62
random, seed 2  7,017          7,017         1.13          1.54
Total           115,821        124,305       25.92         29.44
==============  =============  ============  ============  ===========

The runs are 7.3% longer in cycles. Every FIGURE line of the bench is
kept, and the workload still gives 1.000 descriptors and 0.995 releases
a cycle.

The three survivors in all logic are unchanged: two bits of one
arbiter's VL compare and wrap-around in quadrant 1, and the enqueue
pointer.

The partitions, whose mutant checks run the same testbench, keep their
figures (``--only lock,design,bench,coverage,mutants``, one after the
other but overlapping, the quadrant at ``-j 1`` and the front end at
``-j 2``):

===========  ==============  =============  ===========================
Partition    All             Control        Folder
===========  ==============  =============  ===========================
Quadrant     28 of 30        19 of 20       ``build/so_mut_quadrant``
Front end    30 of 30        20 of 20       ``build/so_mut_frontend``
===========  ==============  =============  ===========================

The quadrant's survivors are those of R20: a table window address bit, a
mask macro's enable held at 1 and the window's write data register
loading without a command.

Not run: the gate-level runs of the new phases, which only a whole
sign-off run does, and the new phases at other values of ``ENTRIES``.

After the merge, ``make test-bench-bad`` ran whole (commit 5d30f5c,
``BENCH_QUICK=1``, 37 minutes): each of its nine cases, the three older
and the six new, fails on its planted fault as it must. CI on the same
commit caught 27 of 30 and 20 of 20 in the top's control class in 744 s.
