E02: the dispatch wait under forced releases
============================================

The interface specification bounds an accepted output's wait for its
dispatch at ``HOLD_TIME`` + 3 + 4 x (``ENTRIES`` + 8) cycles, 155 at the
reset hold time. A release that holds back a waiting entry of its flow
(forced, DR-25) goes ahead of every other kind, and nothing ages against
it. The directed run ``wait_bound`` tries to hold a last release behind a
stream of forced ones: 13 flow pairs fill 26 entries, each predecessor
gets one packet of credit at a time, so it makes a partial release at
every hold timeout while its successor waits, and two other links keep a
last release waiting. Five phases shift the predecessors' and
successors' timing against each other. The run makes no random choice.

Result on release 1.0's RTL and on release 1.1's, which does not change
the choice (commit 40f1907's patch, quick builds of the simulator):

===================  =====================  ===========================
Phase                Longest last release   Bound
                     wait, accept to
                     dispatch
===================  =====================  ===========================
P lead -1, S lead -1 194 cycles (entry 27)  155
P lead -1, S lead 0  170 cycles             155
other three          114, 85 and 17         155
===================  =====================  ===========================

A trace of the choice over 200 cycles of the first phase took a forced
release in about 187 cycles and an aged one in about 12; the waiting last
release was taken only at the end. The successors' partial releases also
waited up to 193 cycles. The run reports 75 errors, each a wait over the
bound.

Fixes tried
-----------

Two changes inside the top's dispatch were tried on the RTL with the
release 1.0 bench and model (quick builds):

- Last releases age like partial ones, and every aged release goes ahead
  of the forced ones. ``wait_bound`` passes, with the longest last wait 62
  cycles and the longest accept to dispatch 99 cycles; the twelve runs of
  the sign-off bench and the seven review runs pass.
- A second age per entry for last releases, and no release forced while
  one is aged. The lasts then wait at most 68 cycles, but the successors'
  partial releases waited up to 195 cycles, so ``wait_bound`` still fails.

As an ECO on revision A's routed top, the first changes the function of
every register behind the choice (the 56 age flops, the pending and
fired-entry registers and both pointers). Copying their input logic from
the resynthesized netlist added 3,208 cells and removed 3,374; the
incremental global route left an overflow of 16,281, the detailed route
71,543 violations, and setup at SS read -718.6 ps. The second, made by
gating the follower flags' outputs with one new register, added 528 cells
and left 1,836 of overflow, 5,613 route violations and -35.1 ps (-5.9 ps
in revision B). Neither is a layout that could be signed off, so release
1.1 does not carry the fix.

What follows
------------

- DR-30 lists the miss. The interface specification says where the bound
  does not hold, and the integration notes give it as an erratum of
  releases 1.0 and 1.1.
- ``wait_bound`` stays in the release 1.1 review set and fails there.
- The first change waits for the next layout of the top from RTL.

Not run: the first change with the release 1.1 bench and model, coverage
and mutants on it, and any run longer than the phases above.
