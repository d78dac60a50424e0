Cotinga-MCF design review
=========================

The plan was reviewed against the requirements before design work
started. The review worked concrete cases through the plan, recomputed
its budgets with small cycle models, and reported only faults that it
could show with a failing case. Each finding below led to the change in
the plan given in its fix column. DR-14 came later, from the first whole
run of the testbench on the RTL. DR-19 came from a later review of the
plan against the requirements, after the first RTL freeze, and DR-20 to
DR-22 from the same review, each worked through the RTL with a directed
run. DR-23 to DR-28 came from a third review, of the fixes of DR-19 and
DR-22, by one reviewer with no part in them, given only the requirements,
the plan and the interface specification.
DR-29 came after release 1.0, from a review of the released RTL against
the interface specification that showed it in simulation, and DR-30 from a
directed run written for a suspicion of the same review. DR-31 and DR-32
came from a review of the release 1.1 change by one reviewer with no part
in it, given the requirements, the interface specification and the patch,
who wrote a directed bench of the three ``SLICE_ID`` cases; it fails on
release 1.0 and passes on 1.1.

Testbench runs are started with ``+test=NAME``, and the protocol models
are the Murphi models run by ``make model``, which pass. The runs of the
review cases (``flow_order``, ``credit_partial``, ``window_full_rate``,
``dispatch_order``, ``flow_reuse``, ``flow_wait``, ``flow_out_of_range``)
are in the review set (``make test-review``), apart from the sign-off
bench's twelve runs, and ``make test-review-bad`` sees each serious one
fail on a copy of the RTL without its fix. The cases of DR-24, DR-25 and
DR-27 are also phases of the sign-off bench's runs, and ``make
test-bench-bad`` sees those fail. Assertions named ``dr*`` are in
the testbench or its reference model, and the dispatch checks of DR-22 are
on in every run.

.. list-table::
   :header-rows: 1
   :widths: 8 37 9 29 17

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Three entries complete in cycle 0. With one release a cycle the
       third frees its outputs in cycle 7, past the 6-cycle loop. At line
       rate the release slot was busy 98 to 100% of cycles, and 73 to 91%
       of accepts took over 6 cycles.
     - serious
     - ``rel_fire`` and ``rel_last`` are ``ENTRIES``-bit vectors, so
       every ready entry releases in the cycle it is seen. Only the
       dispatch is queued.
     - ``dr1_freed_within_6`` at the end of every run, and ``workload``
       (longest accept to free 5 cycles)
   * - DR-2
     - Partial releases took the release slot that last releases needed,
       giving 0.82 to 0.95 descriptors a cycle with 24 entries. Counting
       only descriptors at the links over 8,192 cycles hid up to 144
       queued descriptors, so a true rate of 0.97 read 0.984.
     - serious
     - Vector releases, the hold timer started at the first accept, and
       last releases dispatched first. The workload keeps every link
       valid and counts last dispatches as well as descriptors.
     - ``workload``: ``dr2_descriptor_rate`` and ``dr2_release_rate``
       (1.000 and 1.000 at 32 entries), ``wide_masks`` (reported)
   * - DR-3
     - ``core_rst_n`` falls after edge e0. ``desc_ready`` is a
       synchronously reset flop, still 1 at e2, so up to 16 descriptors
       complete while the skid stages reset, and their buffers leak. The
       AXI slave does the same at a CSR reset.
     - serious
     - Every ready pin is its flop ANDed with the registered reset of the
       logic behind it.
     - ``core_reset``: ``dr3_ready_gated_before_reset_edge`` over three
       resets in traffic. ``csr_reset``: no AXI ready or response while
       the reset is in force
   * - DR-4
     - Entry e's last release is seen and e is reallocated at once. With
       a repeater stage on ``stat_*`` the top takes the old
       ``stat_done`` for the new allocation, releases e before its
       lookup with an empty mask and frees it twice.
     - moderate
     - A phase bit per entry rides on ``alloc_*`` and returns on
       ``stat_phase``. Status counts only when the phases match, and the
       entry is freed only after its last dispatch.
     - both protocol models (status never taken for the next
       allocation), ``entry_reuse`` (``dr4_one_last_per_descriptor``)
   * - DR-5
     - A CSR reset alone returned ``SLICE_ID`` to 0 during traffic, so
       slice 2 stopped removing its ingress port 35 from masks and
       removed output 3 instead.
     - moderate
     - Every register is in the core domain. The CSR domain holds only
       the AXI slave, and ``ENABLE`` resets to 0 with the core.
     - ``csr_reset`` (``dr5_slice_id_kept``), and
       ``dr5_ingress_never_in_mask`` on every dispatch of every run
   * - DR-6
     - A table write issued just before a core reset never reaches the
       macro, and the slave answers OKAY for a lost write or waits
       forever on ``bvalid``.
     - moderate
     - A window access completes on the quadrant's acknowledge and ends
       with SLVERR if a core reset comes first. The slave takes nothing
       while either domain is in reset.
     - ``core_reset`` with a window write in flight
       (``dr6_window_access_ends_slverr``), and an access in the first
       cycle after each reset in ``core_reset`` and ``csr_reset``
   * - DR-7
     - A 64-bit window holding one MLID's mask does not fit the macros,
       which hold 4-bit nibbles of 16 MLIDs a word with no write mask. A
       write of MLID 0xC005 would overwrite outputs of 0xC000 to 0xC00F.
     - moderate
     - The window reads and writes raw macro words, software does the
       read-modify-write, and allocations wait during each access.
     - ``table_traffic``, which writes one MLID during traffic and checks
       its 15 neighbours (``dr7_neighbours_unchanged``)
   * - DR-8
     - After a partial release the top's ``stat_held`` is stale until
       cycle 7, so a hold time of 4 or less started a second, empty
       partial release, which took a slot and could free a buffer early.
     - minor
     - Held status is ignored for 5 cycles after a release, an empty
       partial readout is not dispatched, only ``disp_last`` frees a
       buffer, and ``HOLD_TIME`` has a minimum of 8.
     - ``hold_min`` (register floor, ``dr8_partial_holds_fired_outputs``
       at holds of 8, 11 and 19), ``dr8_partial_not_empty`` in every run,
       and the pipeline model
   * - DR-9
     - The plan said an accept in flight at a partial release stays
       held, but accepts registered up to cycle 4 fire with it. A model
       written from that sentence predicts the wrong ``disp_mask``.
     - minor
     - A quadrant fires exactly the outputs that hold the entry when the
       release takes effect there.
     - reference model against the RTL in ``hold_min``
       (``dr9_release_fires_accepted_outputs``, accepts swept around a
       partial release) and ``credit_drop``
   * - DR-10
     - The budget took 70 ps for clock-to-Q and setup, where an SS scan
       flop takes 98 to 158 ps, and left out the derate on clock paths
       parting in the top's tree. The cycle-5 path (release, output
       free, 24-way arbiter) had less room than stated.
     - moderate
     - The budget is restated at about 980 ps of logic with LVT flops,
       and a per-output freed bit is registered at the release input.
     - placed timing at SS at 24 entries, +50.7, +85.3 and +58.8 ps
       (run R07, an estimate). Planned: placement at 32 entries and
       sign-off setup at SS
   * - DR-11
     - M6 and M8 both run east to west, so the top's M8 straps could
       reach the partitions' M6 supply pins only through M7, which the
       plan gave to signals alone.
     - moderate
     - Sparse vertical M7 power straps between the reserved stripes,
       counted in the top's two thirds of M7.
     - the supply and grid check of the placed levels in CI (run R07).
       Planned: the grid and static IR drop at the top's sign-off
   * - DR-12
     - Four 50 um quadrants, three 6 um channels and a 13.8 um north
       strip came to 231.8 um in a 230 um outline, and revision B left
       the CSR block 2 to 6 um of height.
     - minor
     - Channels of 4 um, a north strip of at least 16 um, and the CSR
       block at least 25 um tall.
     - the floorplan check at 24 entries (run R07): channels 3.88 to
       4.07 um, strip 16.22 um, CSR region 29.35 um after revision B.
       Planned: at 32 entries, and on a built revision B
   * - DR-13
     - The plan read the SRAMs' Liberty as 2.0 mW, where it gives about
       2.3 mW (``fakeram_256x64``) and 4.6 mW (``fakeregfile_128x64``).
       Adding 2.0 mW more would have charged each SRAM about twice the
       requirement.
     - minor
     - No ``macro_mw`` in the limits. Each SRAM counts with at least
       2.0 mW, and ``power.macro_mw`` is added only where a clock gate
       would bring one below that.
     - planned: the drop run at each level, listing each SRAM's counted
       power
   * - DR-14
     - The workload drew from 32 multicast groups. Descriptors of
       different links often carried the same mask and contended for the
       same outputs, so the rate stayed at 0.786 to 0.952 over the sizes
       and hold times tried on the RTL, under the 0.98 bound (run B01).
     - moderate
     - The workload draws from 256 groups (commit fcf355a), as the
       specification draws masks anywhere in the 64 outputs. The loss is
       listed as a known weakness: traffic with few, heavily shared
       groups will run below the bound.
     - ``workload`` (1.000 at 256 groups), and the cycle model (about
       0.90 at 32 groups and 1.000 at 256, run B01)

   * - DR-15
     - Floorplan change, second review. Revision A's top keeps the 1,584
       ``desc_*`` and ``out_credit*`` wires from the pins into the
       partitions as single wires with no room for a hold cell, and its
       tree reaches the partitions 18 to 31 ps early, so 414 partition
       inputs miss hold at FF by up to 11.3 ps. Revision B passes by
       0.4 ps only.
     - serious
     - Fixed. The partitions' die-facing inputs take a minimum input
       delay of -35 ps, so their own hold repair adds the delay. The
       margin is larger than the miss because at FF the top's registers
       are clocked about 55 ps ahead of the partitions' flops (-20 ps
       still left -2.8 ps in revision A, run R15).
     - routed timing of both revisions (run T07: +4.0 ps in A and +9.7 ps
       in B at FF); planned: sign-off hold of both revisions
   * - DR-16
     - Floorplan change, second review. The outline widened to
       315.36 um (4,927.5 M7 tracks) while the reservation stayed at 25
       stripes of 64 tracks, 1,600 tracks or 32.47%, short of a third,
       and the floorplan check accepted anything within 3 points.
     - moderate
     - Fixed. The stripes follow the die's width (26 stripes of 64
       tracks every 189, 33.77%), and the floorplan check fails below a
       third. Run T06 lost hold with it on the older partition views;
       on the views of DR-15's fix both revisions meet timing with it.
       What share of T06's loss the stripes caused was not measured.
     - the floorplan check of both revisions, which fails on
       ``tests/cases/short_reservation.tcl`` (run T07)
   * - DR-17
     - Floorplan change, second review. Nothing confines the CSR block
       to the north-west: its cells span y = 55 to 241 um in the placed
       top, and the check's "CSR region" measures the whole west column,
       so it cannot fail.
     - minor
     - Fixed. The CSR block's cells form an inclusive region 40 um tall
       in the north-west corner of the west column, and the floorplan
       check measures the netlist cells of ``u_csr`` that repair keeps
       against it, and the region against revision B's north edge.
     - the floorplan check of both revisions, which fails on
       ``tests/cases/csr_outside.tcl`` (run T07)
   * - DR-18
     - Floorplan change, second review. The quadrants were placed off
       the requested row positions, so the channels are 4.104, 4.104
       and 3.912 um, not the equal 4.05 um that a record and a script
       comment stated.
     - minor
     - The record and the comment state what is built. Every channel is
       under 12 um.
     - the floorplan check (channels)
   * - DR-19
     - Link 3 sends P1 and then P2 with one MLID and SL. P1 is graded
       class 0 and takes entry 5, link 3's queue then grows, and P2 is
       graded class 3 and takes entry 6. Output 20 has no credit, so both
       wait there, and when the credit returns the class rule takes P2
       first. With equal classes a pointer standing at entry 6 does the
       same. The packets of one flow must stay in order at each output,
       and neither the reference model nor the protocol models checked
       order.
     - serious
     - The front end sends with each allocation the newest held entry of
       the same flow (``alloc_pred``), and a quadrant keeps an entry's
       requests down while that entry still has a pending bit there. The
       order can still be lost across a rewrite of the flow's table
       words, as the interface specification states.
     - ``flow_order`` (both cases), which failed on the RTL before the
       fix, ``dr19_flow_order_at_output`` on every run,
       ``make test-review-bad``, and the flow order model (order and
       every entry returned)

   * - DR-20
     - Output X has room for one packet on VL 2 and accepts entry E on
       the edge on which E's partial release reaches the quadrant, or
       the edge before. X fires with the release and is free two cycles
       after its accept. The link lowers the flag on the edge that
       samples the accept, but the arbiter registered the old flag on
       that same edge, so X accepts entry F on VL 2 next and the link
       gets two packets for one credit. After a last release the output
       stays held for five cycles, which hid the fault, and the workload
       has credit on every VL.
     - serious
     - Fixed (commit 1a6b746). The arbiter's credit register drops the VL of
       the accept shown in the cycle before, with a mask from flops one
       gate ahead of the flop. The output is held in that cycle unless a
       partial release freed it, so nothing is lost otherwise. The
       specification states when a link must lower a flag.
     - ``credit_partial``: the link model counts credit per VL and fails
       on an overrun, ``dr20_freed_after_partial`` and
       ``dr20_credit_returned_first`` with the accept swept across the
       release, then contention with one packet of credit. Before the
       fix 2 of 7 sweep points and 41 of 3,911 accepts overran. The
       reference model rejects a second accept on one VL two cycles
       after the first in every run
   * - DR-21
     - The front end allocates every cycle, and a table window read
       reaches quadrant 2 together with allocation A. If the access took
       the macros, A would be lost, its entry would never report done or
       be freed, and repeated accesses would use up the hold table.
     - none
     - No fault. The top starts an access only after ``cfg_hold_ack``,
       which the front end gives once it has stopped with no allocation
       left in its pipeline, and the quadrant also defers an access
       behind a lookup. The quadrant now asserts that no allocation
       arrives from a window command to its acknowledge.
     - ``window_full_rate``: 120 table commands while every link is valid
       in every cycle, then one last dispatch per descriptor,
       ``DESC_COUNT`` equal to ``LAST_COUNT`` and all entries allocated
       again (``dr21_every_allocation_ends``,
       ``dr21_entries_returned``, ``window_without_allocation``). ``make
       test-review-bad`` sees it fail without the wait on
       ``cfg_hold_ack``, and on wrong masks when the quadrant's deferral
       is removed as well

   * - DR-22
     - Review of the dispatch order. Entry E needs outputs X and Y, X takes
       E on VL 0 and Y has no credit. E's partial release frees X, which
       takes F on VL 1. F needs X alone, so its last release passes E's
       waiting partial. Link X pairs accepts and dispatches by position and
       sends both packets on the wrong VL. Under a last release a cycle,
       E's partial waits until Y's credit returns.
     - serious
     - Fixed by pairing on the entry. Three ordered designs kept every
       output's order and missed the rate: per-output fire queues (built,
       0.956 descriptors and 0.950 releases a cycle), records in release
       order with a waiting partial merged unless another entry takes one
       of its outputs (cycle model, 0.970 and 0.964 at 28 entries, 3.4% of
       the dispatch cycles on partial dispatches), and the same with the
       partial sent ahead only at the other entry's release (0.958 and
       0.954). Each accept now carries its entry (``out_accept_entry``)
       and each dispatch the entry (``disp_entry``), so the link pairs them
       by entry and last releases can go first. A partial release ages
       after three 16-cycle ticks and is then dispatched ahead of last
       releases, which bounds its wait. The links drop unpaired accepts at
       the end of a core reset.
     - ``dispatch_order`` and the entry pairing of the output link model,
       on in every run (``dr22_dispatch_pairs_by_entry``,
       ``dr22_dispatch_wait_bounded``); the cycle model's table "Dispatch
       designs"

   * - DR-23
     - Third review, of DR-19 and DR-22. An entry's next accept can come
       about six cycles after its last dispatch, and nothing said by when
       the link must take the VL of a dispatch, so a link that reads its
       table later finds the entry's next accept there.
     - serious
     - The specification states that an entry's next accept comes at
       least six cycles after its last dispatch and that the chip must
       pair a dispatch within five cycles; the integration notes carry it.
     - ``dr23_reuse_gap`` in every run, with the shortest gap as a figure

   * - DR-24
     - The front end names a predecessor up to its return, so it can name
       an entry whose last release the top has already taken. Kept, the
       entry reused for the flow's next descriptor would follow the entry
       that follows it, and the two would wait for each other.
     - serious
     - The top keeps a predecessor only while its last release has not
       been taken, as the RTL already did; the specification now says so.
     - ``flow_reuse``, which ``make test-review-bad`` sees fail when the
       top keeps every predecessor. In the bench, the flow pairs of
       ``entry_reuse`` (``dr24_successor_of_a_returned_entry``): a
       successor's successor takes the predecessor's returned entry, for
       every entry number

   * - DR-25
     - An entry waits while its predecessor has a release waiting. A
       predecessor whose other outputs take credit just before each of its
       dispatches keeps a release waiting almost without a break, so the
       entry's wait has no bound.
     - serious
     - A predecessor that holds back a waiting entry of its flow is
       dispatched first, ahead of aged and last releases.
     - ``flow_wait``, with ``dr22_dispatch_wait_bounded``; ``make
       test-review-bad`` sees it fail without the forced dispatch. In the
       bench, the flow pairs of ``entry_reuse``
       (``dr25_predecessor_ahead_of_lasts``): a predecessor in each entry
       number must pass waiting last releases as soon as its successor's
       release comes, and not before

   * - DR-26
     - Accepts and dispatches still pair in the edges between the fall of
       ``core_rst_n`` and the reset acting, so links that drop unpaired
       accepts at the fall lose pairs, and the credit of dropped accepts was
       never given back.
     - serious
     - The links drop unpaired accepts when ``core_rst_n`` rises and give
       back their credit (interface, "Output links").
     - ``core_reset``, which pairs every accept after the reset

   * - DR-27
     - A descriptor whose MLID is outside the slice's range could become
       the newest of a flow, so the next in-range descriptor of the flow
       would follow it rather than the one before.
     - serious
     - None needed: the front end takes out-of-range descriptors out of
       every flow (interface, "Output links"). The review read only the
       plan, which did not say so.
     - ``flow_out_of_range``, which ``make test-review-bad`` sees fail when
       out-of-range descriptors join a flow, and which ``edge_masks`` runs
       as its last phase

   * - DR-28
     - Minor findings of the third review: the aging rule was not exact
       enough to predict dispatches; the table of outcomes missed the
       dispatch order; "taken" was ambiguous; neither change had been
       model-checked; the plan's pin count, ratio and front end size were
       out of date.
     - minor
     - Aging, merging and pointers are stated in "Dispatch"; the table of
       outcomes is updated; a Murphi model of the pairing and the flow rule
       runs with ``make model``; the plan's floorplan figures are those of
       the second freeze.
     - ``make model``; the plan

   * - DR-29
     - Release 1.0: ``SLICE_ID`` is 0, MLID 0xC001 names outputs 3, 19
       and 40, and 19 and 40 have no credit. Link 3 sends 0xC001, and
       about 60 cycles later ``SLICE_ID`` is written to 1. Once credit
       returns, the last dispatch carries ``disp_ingress`` 19 with outputs
       19 and 40, so the crossbar would send the packet back out of its
       own ingress port. A write between a partial and the last dispatch
       gives one descriptor two ingress ports. The quadrants remove the
       ingress output with the slice number of the lookup, while the top
       built ``disp_ingress`` from ``SLICE_ID`` at each dispatch.
     - serious
     - Release 1.1, by a functional ECO on both revisions' routed tops:
       each entry keeps the slice number taken on the edge of the
       quadrants' lookup register, and ``disp_ingress`` is built from it
       (interface, "Registers").
     - The ``SLICE_ID`` phases of the release 1.1 bench (a write long
       after allocation, one between a partial and the last dispatch,
       and a sweep across one allocation), with the checks that no
       dispatch names its own ingress port and that all dispatches of a
       descriptor carry one ``disp_ingress``; ``make test-eco-bad`` sees
       them fail on release 1.0's RTL

   * - DR-30
     - Thirteen flow pairs fill 26 entries; each predecessor gets one
       packet of credit at a time, so it makes a partial release at
       every hold timeout with its successor waiting, and two other links
       keep a last release waiting. The forced releases of DR-25 go ahead
       of every other kind and took 187 of 200 dispatch cycles; a last
       release waited 194 cycles from its accept, past the stated 155.
     - serious
     - Not in release 1.1. Letting last releases age like partial ones,
       with every aged release ahead of the forced ones, held the longest
       wait to 99 cycles in the same run and passed the bench and the
       review runs on the RTL, but as an ECO it rewrote the dispatch's
       whole choice logic (3,208 cells added, 3,374 removed) and did not
       route; it waits for the next layout from RTL. The interface
       specification states where the bound does not hold (run E02).
     - ``wait_bound``, in the release 1.1 review set, which fails on
       releases 1.0 and 1.1 (a listed miss)

   * - DR-31
     - Findings of the review of the release 1.1 change: the ECO's bench
       could not tell 1.1 from 1.0, since no run wrote ``SLICE_ID`` with
       descriptors held; the reference model still removed the ingress
       output and checked ``disp_ingress`` with the slice number at the
       dispatch.
     - serious
     - The bench and model patches of release 1.1 (DR-29's phases; the
       model takes each descriptor's slice number at its lookup and
       checks that its dispatches agree).
     - As DR-29

   * - DR-32
     - Minor findings of the same review: the interface specification did
       not say which slice number a held descriptor uses; the top's unit
       bench of the dispatch did not build on the patched ports.
     - minor
     - The interface states it ("Registers", and a row of "Where requests
       meet"); the unit benches follow the patched ports
       (``make test-eco-unit``), and the register bench now reads the
       hold time's reset value of 8.
     - ``make test-eco-unit``

The second review covered the changes made at layout against the plan:
the front end in the south-west corner, the dispatch pins in the channel
beside it on the south edge, the table macros side by side in the
quadrant's south-west corner, and revision B's cut of 12.096 um. It
found the pin sides and counts, revision B's kept pins, the channels'
upper bound, utilization, the port budgets, the partition-to-partition
wire lengths and the 5-cycle loop sound. It ran no timing, drop, DRC or
LVS of its own.

The review found these sound: memory capacity and addressing, port
widths and pin counts on every edge, partition areas against
utilization, the descriptor input budget, the uncontended 5-cycle loop,
the credit round trip within an output's hold, empty masks and
out-of-range MLIDs or VLs, and the 1R1W register file at one enqueue and
one dequeue a cycle. The runs ``edge_masks``, ``registers`` and
``random`` (two seeds) exercise these in simulation and pass.

Any later change to the architecture gets the same review before design
work on it starts, and its findings are added to this table. ``ENTRIES``
moved from 24 to 32 within its accepted range (16 to 32), so it needed no
architecture review.

The fixes of DR-19 and DR-22 had that review (the third): one reviewer
with no part in the design, given only the requirements, the plan and
the interface specification, worked cases through them and reported
DR-23 to DR-28. The cases that it found sound are listed in its report:
back-to-back allocations of one flow, the wait bits' timing, a
predecessor freed before its successor's lookup, order at one output
across partial releases and quadrants, merging of partial and last
releases, table rewrites, throughput against the bound and the round-robin
pointers. It did not work the credit masking of DR-20, the CSR reset, the
table window during held flows, timing of the new paths or the placement
of the new east pins.
