Cotinga-MCF plan
================

Cotinga-MCF is one of four multicast forwarding slices of a 64-port
400 Gb/s InfiniBand switch. It takes descriptors from 16 ingress ports,
looks up each descriptor's output mask, holds requests to the 64 outputs
until they accept, and sends one dispatch a cycle to the crossbar
scheduler. It is built in ASAP7 at 830 MHz as two hardened partition
types and a top. What is seen at the ports and registers is given in
"Cotinga-MCF interface", and this plan does not repeat it.

Levels
------

=============  ==================  ======  ==========  ===========  ============================  ===========
Level          Module              Copies  Estimate    Synthesized  Macros                        Utilization
=============  ==================  ======  ==========  ===========  ============================  ===========
Quadrant       ``mcf_quadrant``    4       20,000      24,144       5 x ``fakeram_256x64``        52%
Front end      ``mcf_frontend``    1       19,000      5,504        1 x ``fakeregfile_128x64``    54%
Top            ``mcf_slice``       1       13,000      11,378       none                          not set
=============  ==================  ======  ==========  ===========  ============================  ===========

The estimates are the specification's, 112,000 cells in all with 21
SRAMs. The synthesized counts are those of release 1.0 at 28 entries,
the figure ``synth_cells`` of the sign-off command's release runs (run
H02). They count every standard cell of a level's synthesized netlist,
tie cells and clock gates included, before scan and layout buffers. The
SRAM macros and, at the top, the partitions are not counted. The
synthesis reports of the same netlists give 24,149, 5,505 and 11,383,
because they count those blocks as cells too. The slice comes to
4 x 24,144 + 5,504 + 11,378 = 113,458 cells. The quadrant is 21% over its
estimate, and the front end is far under it because its queues live in
the register file. No level is padded to reach an estimate. Release 1.1
adds 58 flops to the top's RTL ("Cotinga-MCF integration notes", section
"Release 1.1").

The specification's limits give the levels 40,000, 38,000 and 26,000
cells, twice each estimate. They are set that high on purpose, because
synthesis settings alone can move a level's count by about half, and
they serve only as the bound of the sign-off size check. They are not
estimates, and the estimates above stay as the specification states them.

The instances are ``u_quad0`` to ``u_quad3`` and ``u_frontend``.
Quadrant q serves outputs 16q to 16q+15. The quadrants are identical, and
a quadrant learns its number only from ``cfg_quad_id``, never from a
parameter.

Every size comes from the package ``mcf_pkg``. The parameter that moves
area most is ``ENTRIES``, the number of hold-table entries, accepted
from 16 to 32. It is 28 since the second freeze (section "RTL freeze").
The first freeze took 32 (commit 44c7dfd) for the rate shown in "Sizes
and margins". Revision B is a variant of the top's sign-off
configuration, not a new level.

Clocks and modes
----------------

================  ===========  ===============  ================================
Clock             Period       Shift period     Logic
================  ===========  ===============  ================================
``core_clk``      1.205 ns     10 ns            everything but the AXI4-Lite slave
``csr_clk``       2.410 ns     10 ns            the AXI4-Lite slave (top only)
================  ===========  ===============  ================================

The core period follows from the port rate. A four-lane port runs at
425 Gb/s raw, and the datapath is 512 bits wide, so one word a cycle
needs 425 / 512 = 830 MHz.

``csr_clk`` is divided by two from ``core_clk`` outside the slice and
rises with every second ``core_clk`` edge. Both clocks are created at
their ports with a common origin, so every path between them is
synchronous and timed as a single core cycle. No multicycle path and no
clock-group exception is taken. The CSR region in the north-west gets its
own ``csr_clk`` tree, balanced to the ``core_clk`` latency there.

There are two modes:

- ``func``: both clocks at their periods, ``scan_en`` at 0.
- ``shift``: both clock ports at 10 ns, ``scan_en`` at 1.

The design is full scan. Every flop is a synchronous-reset scan flop
(``SDFHx*``, which has only QN) except the reset synchronizers, which stay
off the chains. Each partition has two chains and the top has one chain
per clock, so no chain mixes clocks. Clock gates are ``ICGx*`` cells
behind the wrapper ``mcf_clock_gate``, with ``SE`` tied to ``scan_en``.
Gates are placed on the per-entry state that is loaded only on
allocation (the entry table rows in the quadrants, the entry records in
the top) and on the skid stages.

The SRAM clocks are not gated. The mask macros are read on almost every
cycle at line rate, so a gate would save little, and an ungated macro
keeps its Liberty power above the 2.0 mW that the drop analysis needs.

Resets
------

``core_rst_n`` and ``csr_rst_n`` are active low. The top synchronizes
each once (two flops, off the chains). The core reset then passes
through one register stage in the top to every partition as ``rst_n``,
and each partition registers it again at its input. The top delays its
own core logic's reset by the same two stages, so every level leaves
reset on the same edge.

A reset of one domain alone behaves as follows:

- Core reset: queues, skid stages, the hold table, combine, dispatch and
  every register return to reset, with ``ENABLE`` at 0. The table macros
  keep their contents. An AXI access waiting on the core domain, to the
  table window or to a register, ends with SLVERR (read data 0). The
  slave takes no new transfer until the core domain is out of reset.
- CSR reset: the AXI slave returns to idle and drops the transfer in
  flight. No flop of the core domain is reset, so traffic, ``SLICE_ID``
  and ``ENABLE`` are untouched. A write whose request has already
  reached the core domain still takes effect, and its acknowledge is
  dropped.

Every ready output is its ready flop ANDed with the registered reset of
the logic behind it, so no handshake completes on the edge where a
reset first acts. ``desc_ready`` also stays low while ``ENABLE`` is 0.
The visible effect of each reset is tabled in "Cotinga-MCF interface",
section "Clocks and resets".

Units and pipeline
------------------

Edge E(n) ends cycle n. Every partition port is registered inside the
partition, and every bus between levels is driven from a register.

Front end
~~~~~~~~~

- ``fe_ingress``: one registered skid stage per descriptor link. The
  skid register is the port register.
- ``fe_enqueue``: picks one full skid stage a cycle, round robin over the
  links whose queue is not full, and writes it to the queue register file
  at ``{port, tail}``.
- ``fe_queue_ram``: wrapper of the 128x64 1R1W register file, eight slots
  per port.
- ``fe_grade``: grades each queue into a 2-bit class every cycle (see
  "Decisions").
- ``fe_dequeue``: when an entry is free and ``cfg_hold`` is low, takes
  the non-empty queue of the highest class, round robin within the class,
  reads its head and drives ``alloc_*``, one allocation a cycle.
- ``fe_entry_alloc``: the free list of ``ENTRIES`` and the phase bit of
  each entry, toggled at each allocation.
- ``fe_flow_tail``: the flow of each held entry (port, SL and MLID bits
  11:0) and a bit for the newest entry of each flow. In the cycle after
  ``alloc_*`` is registered the new descriptor's flow is compared with
  every newest entry, the match goes out on ``alloc_pred`` and the new
  entry becomes the newest. An entry returned on ``free_*`` leaves its
  flow.

A queue counts as non-empty for the dequeue only from the cycle after
its descriptor is written, so the dequeue never reads an address in the
cycle it is written and nothing rests on the register file's
read-during-write behaviour.

Quadrant
~~~~~~~~

- ``qd_lookup``: registers an allocation driven at E(a) at E(a+1). The registered
  MLID and SL address the four mask macros and the SL-to-VL macro, which
  are read at E(a+2). Their data is combined into the request row and
  written to the entry table at E(a+3). An out-of-range MLID gives an
  empty row, and the ingress port's output and every output with a VL of
  8 to 15 are cleared here. The predecessor, driven a cycle after the
  allocation, is registered at E(a+2) for the same write.
- ``qd_entry_table``: per entry and output, the pending bit, the accepted
  bit and the 3-bit VL, and per entry its predecessor and a wait bit. The
  lookup write sets the wait bit when the predecessor still has a pending
  bit in the quadrant, and it clears one edge after the predecessor has
  none. ``stat_done`` is taken from the pending bits alone.
- ``qd_arbiter`` (16 copies): requests are the pending bits of entries
  that do not wait, qualified by the registered credit flag of their VL,
  and the wait bit comes from a flop beside the pending bit, so it adds
  nothing to the release path. The flag of the VL accepted in the cycle
  before is masked at the credit register, because the link lowers it
  only on the edge that samples the accept. Each arbiter takes the highest
  class, then round robin from a pointer that moves only on an accept,
  and decides in one cycle. An accepted output is held until a release
  frees it. A per-output freed bit is registered at the release input,
  so the release adds one gate ahead of the arbiter.
- ``qd_status``: ``stat_done``, ``stat_held`` and ``stat_phase`` per
  entry, registered at the output.
- ``qd_fire``: per entry, the outputs fired since its last readout,
  returned on ``fire_mask`` and cleared by that readout.

Top
~~~

- ``top_combine``: per entry, the handle, length, ingress port, class,
  phase and hold timer (44 bits). It releases in the same cycle every
  entry whose four quadrants report done (last), and every entry whose
  timer has expired while some output holds it (partial).
- ``top_dispatch``: the dispatch bitmaps, the fired-mask readout, the
  ``disp_*`` register and ``free_*`` (see "Decisions").
- ``top_csr``: the AXI4-Lite slave on ``csr_clk``, and in the core domain
  the registers, the table window and the ``cfg_*`` bus.
- ``top_reset``: reset synchronizers and the reset register stages.

Entry lifetime
~~~~~~~~~~~~~~

With every output free and in credit, an entry allocated at E(a) is
accepted at E(a+4), released at E(a+7), read out at E(a+8) to E(a+10),
dispatched at E(a+12) and returned to the front end at E(a+13). With the
dequeue's selection and register file read ahead of ``alloc_*``, an
entry is off the free list for at least about 16 cycles. This figure
sets the entry count (see "Sizes and margins").

Release protocol
----------------

The release rules are those of "Cotinga-MCF interface", sections
"Release rules" and "Partition interfaces". The top decides every release
from registered status, and the quadrants act on it in the loop below.

======  =========  =========================================================
Edge    Level      Step
======  =========  =========================================================
E(0)    quadrant   arbiter accepts, ``out_accept`` and the accepted bit are
                   registered
E(1)    quadrant   ``stat_*`` registered at the quadrant's output
E(2)    top        status registered at the top's input
E(3)    top        releases decided, registered on ``rel_fire`` and
                   ``rel_last``
E(4)    quadrant   release registered at the quadrant's input, freed bits
                   set
E(5)    quadrant   holding outputs fire, output free to accept in cycle 5
======  =========  =========================================================

Every accept is freed within 5 of the 6 cycles that the requirement
allows, whatever else releases, because releases are ``ENTRIES``-bit
vectors and only the dispatch is queued. The spare cycle is kept for a
repeater stage on a top bus. The phase bits keep entry reuse safe with
that stage in place.

The top's rules in detail:

- A quadrant's status of entry e counts only while ``stat_phase[e]``
  equals the entry's phase in the top.
- ``stat_held[e]`` is ignored for the 5 cycles after a release of e,
  because the freed outputs show in the top's status only from E(7).
- The hold timer is loaded when the top first sees ``stat_held`` of the
  entry (E(2) for an accept at E(0)) and counts down every cycle. A
  partial release is registered on ``rel_fire`` at E(3 + HOLD_TIME)
  after that accept, and the timer reloads at each partial release, so
  the next one comes ``HOLD_TIME`` cycles after the previous one. If it
  expires with nothing held, it stops until the top next sees an accept.
- A last and a partial release of one entry in the same cycle are taken
  as one last release.

The release protocol is model-checked in Murphi (``make model``). One
model has the messages between the front end, two quadrants with two
outputs each, the top and two entries. The other follows the loop above
cycle by cycle with the phase bits and the dispatch bitmaps. They check
that an output is held by one entry at most, that status is never taken
for an entry's next allocation, that every accepted output fires exactly
once, that an entry is freed only after its last dispatch, and that every
allocation can end. Both pass, each with about 3.3 million states in
about two minutes. Their findings are in "Cotinga-MCF interface": two
accepts of one output can come two cycles apart, the first partial
release is registered at E(a + ``HOLD_TIME`` + 3), ``rel_*`` and
``fire_*`` must have equal latency, and every partial release fires an
output when ``HOLD_TIME`` is 5 or more.

A third Murphi model, ``flow_order``, has the front end's flow compare,
the lookup pipeline and one quadrant's wait bits and arbiters with three
entries, two flows and two outputs. It checks that no output takes a flow
out of order and that every entry can be returned, so no entry waits on a
younger one (see "Order within a flow" below). It passes with about
380,000 states in under a minute.

Memories
--------

=====================  =========================  =====  ============================  ============================
Use                    Macro                      Count  Address                       Word
=====================  =========================  =====  ============================  ============================
Descriptor queues      ``fakeregfile_128x64``     1      ``{port[3:0], slot[2:0]}``    one 49-bit descriptor
Port masks             ``fakeram_256x64``         16     ``mlid[11:4]``                4 outputs of 16 MLIDs
SL-to-VL map           ``fakeram_256x64``         4      ``{ingress[3:0], sl[3:0]}``   VL of each of 16 outputs
=====================  =========================  =====  ============================  ============================

Sizes follow from the function:

- 16 ports of 8 slots give the 128 queue words. A descriptor is 49 bits,
  so the 64-bit word has 15 bits spare.
- A quadrant stores 4,096 MLIDs times 16 outputs, 65,536 bits, which is
  exactly four 256x64 macros. Macro k holds outputs 4k to 4k+3 in 4-bit
  nibbles, 16 MLIDs to a word, so it feeds only the arbiters of those
  four outputs.
- The SL-to-VL map is 16 ports times 16 SLs, 256 words, each with a
  4-bit VL for 16 outputs.

The bit layout of each word is given in "Cotinga-MCF interface", section
"Tables". The macros have no write mask, so the table window works on
whole words. The mask macros are single-port, so a window access and a
lookup never share a cycle (see "Decisions").

The kit's macro models are missing or wrong for our use, so every macro
has a project-written simulation model behind its wrapper. The macros
have only a typical Liberty view. Timing that rests on it is an estimate
until a corner view exists.

In the drop analysis each SRAM must count with at least 2.0 mW. At full
clock activity the Liberty already gives about 2.3 mW for
``fakeram_256x64`` and 4.6 mW for ``fakeregfile_128x64`` (two clocks),
and the macro clocks are not gated, so no ``power.macro_mw`` is added.

Floorplan
---------

The partitions' sizes follow from their cells and the utilization
targets, and the outline follows from the partitions (see "Areas"). The
outline's width lies between 1.25 and 1.35 times its height in both
revisions. Revision B is 5% less tall, so revision A sits near the bottom
of that band. The figures below are in um, with the origin at the
south-west corner, as placed in run T08.

======================  =============================  =============================
Region                  Revision A                     Revision B
======================  =============================  =============================
Outline                 324.0 x 241.92                 324.0 x 229.824
``u_quad0``             x 52.3-317.9, y 172.8-225.7    unchanged
``u_quad1``             x 52.3-317.9, y 116.0-168.9    unchanged
``u_quad2``             x 52.3-317.9, y 58.9-111.9     unchanged
``u_quad3``             x 52.3-317.9, y 1.9-54.8       unchanged
``u_frontend``          x 6.9-40.7, y 1.9-61.3         unchanged
Combine and dispatch    west column, y 0-201           west column, y 0-189
CSR region              x 0.5-50.4, y 201.4-241.4      x 0.5-50.4, y 189.2-229.2
North strip             y 225.7-241.9                  y 225.7-229.8
======================  =============================  =============================

- The quadrants are stacked along the east edge, ``u_quad0`` to the
  north, with channels of 3.9 to 4.1 um. Output links enter from the east
  edge, so no credit flag crosses another partition. Each quadrant keeps
  its ``out_*`` pins level with the die's pins for outputs 16q to 16q+15.
  The 6.1 um between a quadrant and the east edge holds the port buffers
  of those pins, in rows beyond the quadrant's 2 um halo, under an M7
  strap pair.
- Inside a quadrant the SL-to-VL macro and the four mask macros stand side
  by side along the south edge, the SL-to-VL macro to the west, each mask
  macro beside the four output slices that it feeds, with an 8.64 um
  channel east of each for its pins, read registers and hold cells. A
  ``fakeram_256x64`` is 16.72 x 42 um with its pins on one 42 um side, so
  the macros stand in MY with the pin side toward the logic.
- The front end stands in the south-west corner beside the descriptor
  pins, 6.9 um from the west edge, which leaves rows for the 816 port
  buffers of those pins and room for their wires. At 118 um
  tall it was 17.6 um wide, and the 16:1 enqueue multiplexer into the
  register file could not be routed across it (run R10); at 59.4 um it is
  twice as wide. The register file (8.36 x 33.6 um) sits between the
  enqueue and dequeue logic.
- The top's own logic fills the west column above and beside the front
  end, placed at a density of 0.50, with an 11.56 um channel between the
  front end and the quadrants that carries every north-south wire of that
  logic. A soft placement blockage keeps cells out of that channel above
  the dispatch pins' buffers at its south end (run T08). Synthesis keeps
  ``top_csr``, ``top_combine`` and ``top_dispatch`` apart. Combine and
  dispatch are placed by their pins, over the dispatch pins and beside
  the quadrants' pins. The CSR block is held by an inclusive region, 40 um
  tall, in the north-west corner of the west column. Fences of every unit
  made timing worse when they were tried (run R05), and the one region
  costs nothing that matters (run T07).
- Every switching port of the top has a buffer beside its pin, also where
  it only feeds a partition.
- The height is 2 + 4 x 52.92 + 3 x 4 + 16 = 241.92 um on the row grid.
  Revision B removes 5% of it (12.1 um) from the north strip and the CSR
  region, so every partition and every west, east and south pin stays
  where it is. Revision A's CSR region keeps 27.9 um below revision B's
  north edge, and revision B's own region is 40 um tall.

Pins
~~~~

=====================  =====  ===============  ===============================
Interface              Edge   Layers           Place
=====================  =====  ===============  ===============================
Descriptor links       west   M4, M6           level with the front end's pins
Output links           east   M4, M6           level with each quadrant's pins
Dispatch               south  M5, M7           x 2 to the quadrants' west side
AXI4-Lite, clocks,     north  M5, M7           x 2-90, in a fixed order
resets, scan
=====================  =====  ===============  ===============================

The descriptor links need 816 pins on the front end's 59.4 um and the
output links 192 pins per quadrant on 52.92 um, within the M4 and M6
track counts. No
west or east pin lies in the north strip, so revision B can keep them all.
Partition pins follow the same rule: horizontal layers (M4, M6) on the
east and west sides, M5 on the north and south sides.

Layers and power
~~~~~~~~~~~~~~~~

- Partitions route to M6, with their supply pins on M6. The top routes to
  M7 and carries power on M8 and M9. Over a partition the top can route
  only on M7, which runs north to south.
- A third of the top's M7 tracks are reserved for the chip's crossbar
  buses, as vertical stripes of 64 tracks (4.096 um), over the whole die
  in both revisions. The count follows the die's width: 5,062.5 tracks
  need 27 stripes, one in the middle of every 187 tracks (11.968 um),
  1,728 tracks or 34.13%. Half a free band stays at each edge for the
  straps over the port buffers.
- M6 and M8 both run east to west, so the top places vertical M7 power
  straps in the gaps between the reserved stripes to reach the
  partitions' M6 supply pins. They count against the top's two thirds of
  M7. M7 allows no wire wider than 0.64 um, so every free band holds two
  VDD and VSS pairs of 0.6 um straps, 3.6 um of its 7.9 um, and each half
  band at the west and east edges holds one pair (run T12).
- M8 and M9 carry no signals at the top. M8 has a 2 um strap of each rail
  every 6 um, and M9 a 2 um strap of each rail every 24.576 um.
- The 3% static drop limit is shared as 1.0% for each partition's own
  grid (M1 to M6) and 2.0% for the top's (M7 to M9), fed from bumps on
  M9. The sign-off drop analysis draws each partition's current at its
  centre, so the bumps stand in rows level with the quadrants' centres
  (y 28.4, 85.3, 142.3 and 199.3 um), with VDD and VSS bumps alternating
  along each row about 25 um apart (see the integration notes). Rows
  50 um apart, not aligned with the quadrants, read 2.45% (run T11).

Routing across the top
~~~~~~~~~~~~~~~~~~~~~~

The widest cut is along the front end's height, which about 600 top nets
pass at 32 entries: status and fired masks of ``u_quad0`` and
``u_quad1`` going south, table read data of ``u_quad2`` and ``u_quad3``
going north, and the broadcast allocation, release, readout, table write
and configuration buses. Against them stand about 500 vertical tracks on
M3, M5 and M7 in the 8 um channel between the front end and the
quadrants, and about 180 on the open two thirds of M7 over the front end.
This is an estimate, and the routed design's congestion report replaces
it.

Timing budget
-------------

The period is 1,205 ps. Setup is checked at SS (0.63 V, 100 C) with 5%
derate and 36 ps uncertainty, and hold at SS and FF with 8 ps.

===============================================  ==========  ==========
Item                                             LVT flops   RVT flops
===============================================  ==========  ==========
Period                                           1,205       1,205
Scan flop clock-to-QN plus setup, SS             110         145
Setup uncertainty                                36          36
Derate on the data path (5%)                     about 50    about 50
Derate on clock paths parting in the top's tree  about 25    about 25
Logic and wire                                   about 980   about 950
===============================================  ==========  ==========

Port budgets are input and output delays from the mean clock arrival at
the port registers, with a minimum of 0. What is left inside the slice is
the period less the budget, the 36 ps uncertainty and about 70 ps for the
flop's share and derate.

=================  ==========  ==========  ====================================
Interface          Clock       Budget      Left inside the slice
=================  ==========  ==========  ====================================
Descriptor links   core        540 ps      about 560 ps
Output links       core        600 ps      about 500 ps
Dispatch           core        480 ps      about 620 ps
AXI4-Lite          csr         960 ps      about 1,340 ps of the 2,410 ps period
=================  ==========  ==========  ====================================

Every port flop is placed within a few gates of its pin, and the port
registers of a level are balanced so that their latency spread stays
small against the mean.

Partition ports take their budgets from the same mean clock arrival:

======================================  ============  ========================================
Partition ports                         Budget        Reason
======================================  ============  ========================================
Between levels                          780 ps        0.65 of the period
Descriptor links (front end)            660 ps        the top's 540 ps plus 120 ps
Output links (quadrants)                720 ps        the top's 600 ps plus 120 ps
Scan, ``func`` mode                     840 ps        ``scan_en`` held at 0 by case analysis
Every port, ``shift`` mode              4,500 ps      of the 10 ns shift period
======================================  ============  ========================================

Between levels each partition keeps 1,205 - 780 - 36 = 389 ps for its
port flop and a few gates. A stage from one partition's register to
another's then leaves the top a guaranteed 1,205 - 36 - 2 x 389 = 391 ps
of wire and buffers, about 230 um of buffered wire at SS. A port facing
the die leaves the top 120 ps for its short connection from the die's
pin.

Those die-facing inputs (``desc_*`` of the front end, ``out_credit*`` of
the quadrants) also take a minimum input delay of -35 ps. The top leaves
their wires without cells, and its tree, balanced at SS, clocks the top's
registers about 55 ps ahead of the partitions' flops at FF, because the
top's registers sit behind chains of small buffers whose delay falls
faster with the corner. The partitions' own hold repair takes that margin
(runs R15, R16).

The ``func`` constraints hold ``scan_en`` at 0 by case analysis, at
every level. Timed at 1,205 ps it needed about 1,170 ps from the top's
pin to a flop's ``SE`` pin, which no split between the levels closes
(run R03). Scan paths are timed in ``shift`` mode only.

The critical stages are these:

- Lookup: the macros have a typical read of 218 ps, taken as 240 ps with
  a 10% derate. That leaves about 740 ps of the 980 for the nibble
  select, the ingress and VL clearing and the wire to 16 output slices.
  This rests on the typical view and is an estimate.
- Arbiter: freed bit, output free, 32-way class and round-robin choice,
  and the accept register, all in one cycle.
- Top buses: the allocation crosses from the front end's register to
  every quadrant's within the top's 391 ps. Status, release and readout
  cross up to about 200 um between a quadrant's register and the top's
  own. The spare loop cycle allows a repeater stage if one is needed.

At 32 entries the routed levels meet 1,205 ps at SS with +29.8 ps
(quadrant), +37.6 ps (front end), +103.7 ps (top, revision A) and +65.3 ps
(revision B), on the layout tool's extraction and the SRAMs' typical view
(runs R16, T10), so these are estimates. The sign-off command's figures
stand in the README.

SLVT cells are kept under 32% of each level's cells.

RTL freeze
----------

The RTL is frozen a second time at commit 0e35819, the last change to
``rtl/`` (28 hold-table entries, ``HOLD_TIME`` reset 8). The first freeze,
at commit 44c7dfd with 32 entries, was signed off at every level (runs
R17 and T13). After it a review of the plan found that packets of one
flow could leave an output out of order (DR-19), that an output freed
early could spend one credit twice (DR-20), and that dispatches could pass
each other at an output whose link pairs them by position (DR-22). The
RTL changed for all three, and a third review of those changes found the
cases DR-23 to DR-28 ("Cotinga-MCF design review"). From the freeze on,
an RTL change needs a reason from a report, a review or a failing test,
given in its commit message and run record.

Cells at synthesis (before scan and layout buffers) at the second freeze:

===========  ==========  ==========  =======================================
Level        28 entries  32 entries  Note
===========  ==========  ==========  =======================================
Quadrant     24,149      27,614      entry table, arbiters, fired rows
Front end    5,505       5,893       stored flows
Top          11,383      14,793      at 32 before the dispatch's follower
                                     table, which took it down by 2,100
Slice        113,484     131,142     specification about 112,000
===========  ==========  ==========  =======================================

The column of 28 entries gives the synthesis reports' counts, which
include the SRAM macros and, at the top, the five partitions (section
"Levels" gives the release's counts without them). The top's count at 28 entries was 11,753
before the last RTL change of the freeze (commit 0e35819), which took 370
cells out of the dispatch.

We took 28 entries: the slice comes nearer the specification's 112,000
cells, and with every check of the dispatch on, the workload gives 1.000
descriptors and 0.995 last releases a cycle, over the bound of 0.98. The
cycle model shows what 28 entries cost with few, shared groups: with 32
groups it gives 0.925 to 0.937 last releases a cycle against 0.945 to 0.960
at 32 entries ("Performance model results", tables "Multicast groups" and
"Dispatch designs"). That weakness (DR-14) stands at either size.

The outlines below are the goals on ``die_area_um2`` at the second freeze.
Core outlines are 0.54 um inside the die on every side. Utilization counts
cells, taps and macros (partitions at the top) over the core after routing
(runs R20, T15).

==============  ==================  ==========  =========  ===========
Level           Die (um)            Die (um2)   Goal       Utilization
==============  ==================  ==========  =========  ===========
Quadrant        251.64 x 54.54      13,724.5    15,100     54.29%
Front end       38.988 x 68.04      2,652.7     2,900      64.25%
Top, A          315.36 x 248.4      78,335.4    84,000     77.30%
Top, B          315.36 x 235.98     74,418.7    84,000     81.38%
==============  ==================  ==========  =========  ===========

Shapes
~~~~~~

The outline's ratio is 1.27 in revision A and 1.34 in revision B, inside
the 1.25 to 1.35 that the floorplan check holds.

- The top is 7 + 38.988 + 11.5 + 251.64 + 6 = 315.1 um wide, 315.36 um on
  the 0.432 um grid. The quadrants repeat every 58.59 um, so the height is
  2 + 3 x 58.59 + 54.54 + 16 = 248.3 um, 248.4 um on the row grid.
- The quadrant is 202 rows tall. At 28 entries its cells take 6% less
  area than at 32, and the 209 rows first chosen for 32 entries (run R19)
  would have put revision A at 1.20. Each 1% of quadrant cell area moves
  the ratio by about 0.005, so the band holds from about 4% fewer to 2.5%
  more quadrant cells.
- About 1,200 nets cross the front end from north to south at mid height
  (the enqueue multiplexer, the stored flows and the allocation), at every
  height tried, so the front end's width sets what global routing can
  carry. At 81 um of height (34.4 um wide) and more it overflowed, and at
  68.04 um (252 rows) the detailed route closes (run R19).
- The register file stands where its pin column falls midway between two
  M5 tracks. With a track over the column the router landed vias on the
  pins whose M4 reached the macro's own supply rails (289 violations in
  R18).
- The M7 reservation follows the width: 26 stripes take 1,664 of 4,927.5
  tracks, 33.77%. The bump rows follow the quadrants' centres to
  y = 29.2, 87.8, 146.3 and 205.1 um.

Decisions
---------

Descriptor fields
~~~~~~~~~~~~~~~~~

===========  =====  ============================================================
Field        Bits   Reason
===========  =====  ============================================================
MLID         16     an InfiniBand LID, of which the slice serves 0xC000 to 0xCFFF
SL           4      the InfiniBand service level
Length       13     up to 8,191 bytes, above a 4 KB MTU packet with its headers
Handle       16     65,536 buffers, and the 49-bit descriptor fits one queue word
===========  =====  ============================================================

The queue word could take a handle of up to 31 bits without a new macro.

Class rule
~~~~~~~~~~

The class rule follows two articles. "Lp-QPS algorithm based on time
triggered fiber channel" (Optical Communication Technology, 2025, no. 3),
sections 1.2 and 1.3, serves first every queue whose length has reached a
threshold, and then ranks the rest by their share of their input's
backlog, breaking ties by length and then by a round-robin pointer. "Design of Scheduler in High
Speed Packet Switching Networks" (Computer Technology and Development,
vol. 22), section 2, arranges queues in four levels from 3 down to 0,
with strict priority between levels and round robin within one.

We keep both ideas in two bits:

- Class 3 is the threshold rule, with ``DEPTH_THRESHOLD`` in place of
  the article's maximum length.
- Classes 2 to 0 quantize the share ``d / B`` against two programmed
  fractions, because comparing exact shares of 16 queues each cycle would
  need dividers. The products ``SHARE_HIGH * B`` and ``SHARE_LOW * B``
  are the same for every queue, so two 8 x 8 multipliers serve all 16
  comparisons.
- The share is taken over the slice's backlog, not over one input's
  queues as in the article, because here every queue belongs to one port
  and the ports compete for one allocation a cycle.
- The article's longest-queue tie break is dropped. Within a class the
  round-robin pointer decides.

The reset values (``GRADE`` = 0x0020_1006) give a threshold of 6 of the 8
slots, so a queue close to stopping its link is served first, class 1 at
a share of 1/16 (an even share among 16 ports) and class 2 at 1/8. The
rule itself is given in "Cotinga-MCF interface", section "Grading".

Hold time
~~~~~~~~~

``HOLD_TIME`` resets to 8 cycles and has a minimum of 8.

- The minimum comes from the loop. After a release at E(3) the freed
  outputs reach the top's status at E(7), and the top ignores held status
  for the five cycles until then. The window matters only below a hold
  of 5, or 6 with a repeater stage on a top bus. The pipeline model, run
  at a hold of 8, found no partial release without a fired output and no
  empty partial readout, so 8 leaves two cycles spare.
- The reset value is the minimum because the rate falls as the hold
  grows. A long hold keeps an output idle while its entry waits for the
  rest of its mask. At 32 entries the workload run gives 1.000
  descriptors and 1.000 releases a cycle with a hold of 8. With a hold of
  12 a second seed fell to 0.984 descriptors and 0.971 releases, under the
  bound (run B01). The cycle model shows the same fall at every size.

Dispatch order
~~~~~~~~~~~~~~

Released entries wait in two ``ENTRIES``-bit bitmaps, one for last
releases and one for partial releases. Any number of entries can be
set in one cycle, which a FIFO could not take. Each cycle the dispatch
takes, in this order, a release that holds back a later entry of its
flow, an aged partial release, a last release or a partial one. Last
releases have their own round-robin pointer and the other kinds share
one. Each pointer moves past the entry taken, and both reset to entry 0.

- A second release of an entry whose bit is already set merges into the
  waiting dispatch, since the fired bits accumulate in the quadrants.
- A last release clears the entry's partial bit, and the one last
  dispatch carries every fired output.
- An entry has at most one bit set, so the bitmaps never overflow.
- A partial release is aged at the third tick of a free-running 16-cycle
  counter after it joined, 33 to 48 cycles later. A 2-bit count per entry
  and the 4-bit counter bound the wait that last releases alone would
  leave unbounded.
- An entry is skipped while the entry it follows in its flow has a bit
  set, and that entry is then taken first, so the skip lasts a few cycles
  however the predecessor's other outputs take credit. The front end's
  ``alloc_pred`` is kept per entry and dropped once the predecessor's last
  release has been taken for dispatch. The front end can still name an
  entry whose last release was taken in the cycles before its return, so
  a predecessor already taken is not kept. Kept, it would be the entry's
  next descriptor, which can follow the waiting entry in the same flow,
  and the two would wait for each other.
- A partial readout that returns an empty mask is dropped, so that cycle
  has no dispatch. ``free_*`` goes out with the last dispatch.

Pairing accepts with dispatches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An output link must send each packet on the VL that its accept took. The
accept carries no handle, so either the dispatches that name an output
come in its accept order, or accept and dispatch carry a tag. We measured
the ordered designs in the cycle model before building them (32 entries,
masks of two to four outputs, every link valid, three seeds, 16,384
cycles; the model's table "Dispatch designs" has every figure).

- Ordered dispatch must give a partial release its own dispatch whenever
  another entry's release names one of its outputs before its own last
  release comes. The best ordered design (records in release order, a
  waiting partial merged into its entry's last release unless another
  entry has taken one of its outputs) kept every output's order, but
  2.9 to 3.4% of the dispatch cycles went to partial dispatches, and the
  slice took 0.973 to 0.977 descriptors and 0.965 to 0.970 last releases
  a cycle. Waiting for the other entry's release rather than its accept
  needed four more cycles before any release could be dispatched and gave
  0.948 to 0.953. The design with per-output fire queues, built on the
  RTL, gave 0.956 ("Cotinga-MCF design review", DR-22).
- With 32 groups the ordered dispatch fell to 0.85 to 0.88, against 0.96
  with last releases first.
- The share of partial dispatches is over the 2% that the bound leaves,
  so we took the tag: each accept carries its entry (``out_accept_entry``,
  5 bits an output) and each dispatch the same entry (``disp_entry``). The
  dispatch keeps last releases first, so partial releases merge, and the
  cycle model gives 1.000 descriptors and 0.999 last releases a cycle
  with 0.02% partial dispatches and a longest accept to dispatch of 47
  cycles.
- The cost is 320 pins on the east edge (17 a output instead of 12) and
  5 on the south edge, and a table of 32 VLs in each output link, which
  the chip's link design takes over. The quadrant registers the entry with
  the accept, 80 flops.
- The order of a flow at an output still needs the dispatches in accept
  order. Entries of one flow have the same mask and the quadrant accepts
  them in order, so the dispatch need only hold an entry back while its
  predecessor has a release waiting. A predecessor's waiting partial is
  then dispatched at the latest once it has aged.

Order within a flow
~~~~~~~~~~~~~~~~~~~

An InfiniBand switch must keep the packets of one flow in order at each
output, and class and round robin alone can pass an older descriptor of a
flow with a newer one. The rule is given in "Cotinga-MCF interface",
section "Output links". We keep it with a chain of entries:

- The front end names, with each allocation, the newest held entry of
  the same flow. The flow is compared exactly, because a false match
  would chain an entry behind one whose mask can differ, and the chain
  then no longer orders the flow.
- The flow comes from the register file's read data, which arrives late
  in the cycle, so the compare takes the cycle after ``alloc_*`` is
  registered and ``alloc_pred`` follows the allocation by one cycle. The
  quadrant needs it only for the lookup write at E(a+3).
- A quadrant holds one wait bit per entry, not one per output. Entries of
  one flow have the same mask and VLs, so an entry that waits until its
  predecessor has no pending bit in the quadrant is accepted after it at
  every output. By induction the whole flow is in order. A wait bit per
  output would need a 32-way select of a pending row for each of 512
  bits.
- The predecessor is older and is never freed while it has a pending
  bit, so its row is not rewritten under a waiting entry, and the wait
  bit clears long before the predecessor could be reused. If it is freed
  before the new entry's lookup, its row has no pending bit, and its next
  allocation comes after the new entry's, so no entry ever waits on a
  younger one.
- The cost is a wait of the whole quadrant. A newer descriptor of a flow
  can take no output of a quadrant until the older one has been accepted
  by all of its outputs there. Only several held descriptors of one flow
  meet this, so the workload's rate does not change.
- The wait bit is kept in one copy per four arbiters. A single copy,
  loaded by all sixteen, started the quadrant's latest path at synthesis.

At synthesis the front end grows from 3,913 to 5,893 cells (cell area
917 to 1,268, 38% more), almost all of it the 32 stored flows of 20
bits, and the quadrant from 25,717 to 26,703 cells (2% more area). The
quadrant's latest path is again the release path, with 1 ps to spare
against 2 ps before. The front end's outline was sized for 54% with the
old cells, so it needs about a quarter more core area before it is
placed again. The second freeze's outline gives it that area (section
"RTL freeze").

Registers and table window
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register map is the one in "Cotinga-MCF interface", section
"Registers". Every register lives in the core domain. The ``csr_clk``
domain holds only the AXI slave, which reaches the registers through a
request and acknowledge pair, so a CSR reset cannot disturb a register.

A table window access holds the front end with ``cfg_hold`` and starts
only after ``cfg_hold_ack``. The quadrant then has its macro port to
itself, and the lookup path carries no mux select from the window. An
access takes about 13 core cycles (hold, drain, access, acknowledge).
While it lasts the descriptors wait in the skid stages and queues, which
hold 9 descriptors a port, about 147 cycles of one port's line rate, so
no link stops for a single access.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

A 1 KB payload with 26 bytes of InfiniBand headers is 8,400 bits, 16.4
cycles of the 512-bit datapath. Sixteen ports at line rate therefore need
16 / 16.4 = 0.975 descriptors and last releases a cycle. The bound is
0.98 for both (``bench_descriptors_per_cycle`` and
``bench_releases_per_cycle``). The dispatch link carries one dispatch a
cycle, so in that workload partial dispatches can take at most 2% of
cycles.

The workload run measures both figures at the slice's capacity:

- every descriptor link valid in every cycle, with 1 KB descriptors,
- 256 MLIDs (16 table rows) whose masks name two to four outputs
  anywhere in the 64, never the ingress port, and credit on every VL,
- a 1,024-cycle warm-up, then 8,192 cycles counted,
- descriptors counted as accepted on the links and releases as
  dispatches with ``disp_last``.

It also reports the share of partial releases and the longest
accept-to-free time, which must stay within 6 cycles. Wider masks are a
second run (``wide_masks``) whose rate is reported but not bound, since
partial releases then take dispatch cycles.

The rate depends on how many multicast groups the traffic uses. With
only 32 groups, descriptors of different links often carry the same mask
and contend for the same outputs. The workload run then gave 0.786 to
0.952 descriptors a cycle over the sizes and hold times tried, and the
cycle model about 0.90 at 32 entries and a hold of 8, against 1.000 with
256 groups (run B01). This is a known weakness: a traffic mix with few,
heavily shared groups will run below the bound.

Entries
~~~~~~~

By Little's law the entries in use equal the rate times the mean entry
lifetime. At 0.98 a cycle:

========  ======================  =============================
Entries   Mean lifetime allowed   Wait beyond the 16-cycle minimum
========  ======================  =============================
16        16.3 cycles             none
24        24.5 cycles             about 8 cycles
32        32.7 cycles             about 17 cycles
========  ======================  =============================

Sixteen entries cannot reach the bound. The mean wait covers output
contention and the dispatch bitmaps, and both grow with the hold time.
With one release a cycle the plan's queueing estimate gave only about 0.6
to 0.85, which is why the release is a vector.

The first whole run of the workload, at 24 entries and a hold of 12, gave
0.786 descriptors a cycle (run B01). The cycle model and runs on the RTL
show that the rate is set by entry lifetime and by the hold time. We set
``ENTRIES`` to 32, the top of its accepted range, with ``HOLD_TIME`` at 8:

===================================  =========  =============  ===========
Figure, workload run at 32 entries   Hold of 8  Bound          Run
===================================  =========  =============  ===========
Descriptors per cycle                1.000      at least 0.98  fcf355a
Releases per cycle                   1.000      at least 0.98  fcf355a
Partial dispatches                   0          reported       fcf355a
Longest accept to free               5 cycles   6 cycles       fcf355a
===================================  =========  =============  ===========

These come from the sign-off command's bench check at commit fcf355a.
At 32 entries the slice also comes nearest the specification's 112,000
cells (about 115,200, against 90,000 at 24).

Output load
~~~~~~~~~~~

With masks of two to four outputs (three on average) each output is
asked for 0.975 x 3 / 64 = 0.046 times a cycle. An accept holds the
output for at least the 5-cycle loop and at most ``HOLD_TIME`` + 5 = 13
cycles, so an output is busy about a quarter to three fifths of the
time.

Areas
~~~~~

Each partition's width follows from its cells and macros at its
utilization target, with the height that the top needs (runs R10, R11):

=============  ================  ============  ======================  ===========
Level          Size (um)         Macros (um2)  Cells with scan (um2)   Utilization
=============  ================  ============  ======================  ===========
Quadrant       265.626 x 52.92   3,511         3,643                   52.17%
Front end      33.804 x 59.4     281           747                     53.84%
=============  ================  ============  ======================  ===========

- A quadrant grows by about 860 cells per entry (run R06). Its height of
  196 rows (52.92 um) keeps the outline near 1.3:1 and its rows and M6
  straps on the top's row grid.
- The front end is half as tall as the descriptor links' first plan, for
  its routing (run R10), and 54% gives its width.
- The outline is 7 + 33.8 + 11.5 + 265.6 + 6 = 324.0 um wide on the
  M4 and M5 grid, a ratio of 1.34. The margins at the west and east edges
  hold the port buffers (run T08); without them it was 315.36 um.

Revision B
----------

The north edge moves in by 5% of the outline's height, 12.1 um. The netlists and the signed-off partitions are reused.

- West, east and south pins keep their positions and layers.
- North pins keep their order and move south with the edge.
- Partitions may be re-placed in the top. With the floorplan above none
  needs to move, because the north strip is 16 um tall.
- The top's own logic is placed and routed again, with its CSR region
  40 um tall under the new north edge.
- The M7 stripes keep their x positions.
- Every target holds, and the top is signed off again with its
  revision B configuration.

A pin comparison checks that revision B's pins on the three kept edges
are identical to revision A's in name, layer and position.
