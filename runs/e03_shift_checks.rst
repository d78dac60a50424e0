E03: the RTL's checks in scan shift mode, release 1.1
=====================================================

The RTL's properties had only ``disable iff`` on their unit's reset. In
shift mode ``scan_en`` opens every clock gate through its test enable, so
the registers behind gated clocks load on every shift clock, and in the
netlist the chains overwrite every flop. The properties then fired on a
legal input: shift mode entered while entries are held.

Cause and fix
-------------

On release 1.1's RTL the top-level testbench's new run ``shift_reset``
(16 MLIDs of one or two outputs, every link valid in every cycle for 200
cycles, then ``scan_en`` at 1 with both clocks at 10 ns) stopped on
``last_release_done`` in ``qd_entry_table`` at the 15th shift clock, and
``core_reset``, which ends with the same phase, at the fifth. With every
assertion let through, ``held_has_holder`` in ``mcf_quadrant`` fired in
quadrants 2 and 3 on the first two core edges after ``scan_en`` fell in
the cycle that both resets fell, before the reset acted. A copy of the
bench with ``scan_en`` held at 0 passed on the same RTL.

The fix is in release 1.1's RTL patch. Each of the 14 units with
properties keeps a simulation-only flag, and every property is disabled
on reset, ``scan_en`` or the flag. The flag and the properties sit under
```ifndef SYNTHESIS``, which the sign-off command's design check reads as
an assertion region. Six units gained a ``scan_en`` input for it.

In the first version (commit ff3c0dd) the unit's reset cleared the flag
on any edge. The first whole sign-off runs with the shift test then
failed gatesim in revision B: on the final netlist, ``core_reset``
stopped on ``last_with_fire`` in quadrant 2's entry table at the first
core edge after ``scan_en`` fell, from seeds 1 to 3 and from all ones.
Revision A and the synthesized netlist passed. In those runs the top is
the routed netlist, whose chains also load the two registered reset
stages ahead of each unit, and the quadrants run as RTL. The values were
not traced. By the logic, the chain can leave a unit's reset register at
0 and the stage ahead of it at 1, so the unit sees a reset on one edge,
which cleared the flag, while the top's release registers still held
shifted values. The second version (commit ef42b4a) sets the flag while
``scan_en`` is 1 and clears it only on the edge after the unit's reset
was low on three edges in a row with ``scan_en`` at 0. Two reset stages
can pulse a unit's reset for at most two edges after shift mode, and a
reset from the pins, held for at least eight edges, always gives three.

Test
----

``shift_reset`` runs at the end of ``core_reset``, so the sign-off
bench's twelve runs include it, and as a run of its own (commit
185f96b). Both resets fall in the cycle that ``scan_en`` falls. The
bench then forgets its table image, writes the registers and every word
that its traffic reads, and checks 2,000 cycles of traffic in full.
``make test-eco-shift`` runs it on the patched copy and on a copy whose
checks stand down only in reset (``tests/cases/checks_on_in_shift.sed``).
It gave the same lines on commit 185f96b and, with the second version of
the flag, on e4a91b5 (there the assertion sits on line 192):

::

    test=shift_reset             BENCH PASS    3.88 s  FIGURE longest_accept_to_dispatch_cycles 56 ...
    all runs: 1 in 3.90 s, 0 failed
    [2917000] %Error: qd_entry_table.sv:183: Assertion failed in
      mcf_slice_tb.dut.u_quad0.u_entry_table.g_entry[20].last_release_done: 'assert' failed.
    test-eco-shift: shift_reset passes on release 1.1 and fails with the checks on in shift mode, as it must

Seeds 2 to 8 of ``shift_reset`` pass with the fix, with 10 to 17 entries
held at the start of the shift. ``core_reset`` grew from 8,115 to
13,275 cycles.

Netlists and layouts
--------------------

Synthesis reads none of the change. From the patched copy, with the
flow's settings:

=====================  ====================  ====================
Netlist                Before (SHA-256)      After
=====================  ====================  ====================
``mcf_quadrant``       5fa691de4b06ce99      5fa691de4b06ce99
``mcf_frontend``       6a083552d73aaa61      6a083552d73aaa61
ECO's top              5de876c28bd723f6      5de876c28bd723f6
=====================  ====================  ====================

``make handoff-eco`` on commit ff3c0dd, and again on ef42b4a,
synthesized the top again and rebuilt the ECO of both revisions; each
time the routed DEF files equal E01's byte for byte (20afb08333c419b1 for
A, 6ce74543c17fc373 for B). The netlist table holds for both versions of
the patch. The
partitions' layouts are release 1.0's and were not touched.

Sign-off
--------

Both partitions passed their release runs again on this machine's
fresh build (``make signoff-mcf_quadrant signoff-mcf_frontend
SIGNOFF_FLAGS=--release``, inputs of commit fdc775f, unchanged since),
so that the ECO's levels check reads runs of its own build::

    SIGNOFF PASS mcf_quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcf_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO's release runs, ``signoff run signoff/mcf_slice_eco.toml
--release`` (``-D revision=b``), on the layouts above:

==========  =========  =========================================================
Revision    Commit     Verdict
==========  =========  =========================================================
A, B        fcc7187    runs stopped by hand after B failed gatesim (first
                       version of the flag, above)
B           ef42b4a    SIGNOFF PASS, 31 checks
A           ef42b4a    29 passed, frozen and goals failed: the run could not
                       read ``build/mcf_slice_a``, which only the top's own
                       sign-off had made (fixed in 5d05180)
A           5d05180    SIGNOFF PASS, 31 checks
==========  =========  =========================================================

Commit 5d05180 changes only the make rule of the run, so B's run on
ef42b4a and A's on 5d05180 read the same sources and layouts. Part of
revision B's log::

    PASS  frozen       7 of 7 items passed, 63 s
            note: clock_tree: frozen.except allows 58 changes
    PASS  bench        16 of 16 items passed, 706 s
    PASS  gatesim      24 of 24 items passed, 1193 s
    PASS  drc          3 of 3 items passed, 2503 s
    PASS  mutants      2 of 2 items passed, 2507 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       39 of 39 items passed, 0 s
    SIGNOFF PASS mcf_slice_eco-b: 31 passed; not applicable: antenna, rebuilt, faults

The figures equal those of H03 (revision B: setup +46.2 ps at SS, hold
+6.5 ps at FF and +16.2 ps at TT, static drop 0.985%, power 70.71 mW,
188 cells added, none removed, resized or moved, 2,158 nets rerouted,
mutants 27 of 30 and 20 of 20 in control; revision A: setup +44.7 ps,
hold +8.1 ps at FF and +20.8 ps at TT, 0.985%, 70.69 mW, 188 cells
added, 1,538 nets rerouted, mutants 27 of 30 and 20 of 20). DRC drew
160 of A's 800 windows and 154 of B's 768, with no violation, and both
record checks passed against E01's rows. The
project's own checks of the ECO ran on commit ff3c0dd's layouts, which
equal these: flat timing (setup +27.6 and +28.7 ps at SS, hold +8.9 and
+7.1 ps at FF), scan shift through every chain (14,288 bits of the top
compared, 0 wrong, in each revision), the floorplan and clock reports,
the pin comparisons and the timing view checks, all passing. The
four-state run of the patched RTL passed on ff3c0dd and again on
ef42b4a's RTL (1,306 core edges, 0 unknown control outputs).

What was not run
----------------

- The optimized build of the bench was not timed; quick builds were used
  throughout. One optimized build was stopped after more than an hour
  under load, and ``make test-eco-rtl`` on commit 60a96c1, alone on the
  machine, was stopped after 88 minutes, still compiling one source
  file.
- ``make signoff`` as a whole was not repeated; the top of release 1.0
  was not signed off again, since nothing of it changed.
- CI passed from a clean clone of commit 5d05180 with an empty HOME in
  697 s, beside revision A's sign-off run (function part 696 s, layout
  part 368 s); its ECO check ran the sign-off bench with ``shift_reset``.
