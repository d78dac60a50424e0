Cotinga-MCF interface
=====================

The slice takes multicast descriptors from 16 ingress ports, looks up each
descriptor's output mask, holds requests to the 64 outputs until they
accept, and sends one dispatch a cycle to the crossbar scheduler. This note
gives what is seen at the ports and registers of ``mcf_slice``, and the
contract between the levels. A testbench written from it must be able to
predict every dispatch. All sizes come from the package ``mcf_pkg``
(``ENTRIES`` hold-table entries, 28 at present). The note describes release
1.1, which differs from release 1.0 at the ports only in the slice number
that ``disp_ingress`` carries (section "Registers").

Clocks and resets
-----------------

Every port but the AXI4-Lite slave's is sampled and driven on the rising
edge of ``core_clk`` (1.205 ns). The AXI4-Lite ports are on ``csr_clk``
(2.410 ns), which is divided from ``core_clk`` outside the slice and rises
with every second ``core_clk`` edge.

``core_rst_n`` and ``csr_rst_n`` are active low and can be asserted at any
time. Each is synchronized inside the slice, so its effect starts two to
four edges of its own clock after the pin falls, and ends two to four edges
after the pin rises. The testbench must hold each reset low for at least
eight edges of its clock. No port completes a transfer on or after the
edge on which the logic behind it is first reset.

========================  ==============================================================
Reset                     Effect
========================  ==============================================================
``core_rst_n`` alone      Empties the skid stages, queues, hold table, release and
                          dispatch state, returns every register to its reset value
                          (``ENABLE`` to 0), and ends a table window access in flight
                          with SLVERR. The table macros keep their contents. A
                          table write that a core reset ends with SLVERR may or may
                          not have written its word. Descriptors taken before the
                          reset are lost.
``csr_rst_n`` alone       Ends the AXI4-Lite transfer in flight without a response and
                          returns the slave to idle. Registers, tables and traffic are
                          not touched, so ``SLICE_ID`` and ``ENABLE`` keep their values.
========================  ==============================================================

While either reset is in force the slave raises no ready, and while the
core reset is in force every ``desc_ready`` is 0, ``disp_valid`` is 0 and
every ``out_accept`` is 0.

Descriptor links
----------------

Link ``p`` (0 to 15) carries one descriptor per transfer. Its fields sit at
``[p*W +: W]`` of each bus. A transfer takes place on an edge where
``desc_valid[p]`` and ``desc_ready[p]`` are both 1. ``desc_valid`` must stay
1 and the fields stable until the transfer.

=================  =====  ==========================================================
Port               Width  Meaning
=================  =====  ==========================================================
``desc_valid``     16     descriptor present on link p
``desc_ready``     16     slice takes it on this edge
``desc_mlid``      256    16-bit destination LID, 0xC000 to 0xCFFF for this slice
``desc_sl``        64     4-bit service level
``desc_length``    208    13-bit packet length in bytes
``desc_handle``    256    16-bit buffer handle, returned on ``disp_handle``
=================  =====  ==========================================================

``desc_ready[p]`` is 0 while ``ENABLE`` is 0, while the core reset is in
force, and while link p's skid stage is full. Each link holds one
descriptor in its skid stage and eight in its queue. The slice writes one
descriptor a cycle from the skid stages into the queues, so a link can
transfer at most every second cycle, and a link whose queue is full stops.

Dispatches of one link's descriptors can come in any order, since the
outputs take entries of different flows by class and round robin and last
releases are dispatched first, so a testbench matches them by handle.
Only the descriptors of one flow keep their order (below).

Output links
------------

Output ``o`` (0 to 63) has eight credit flags, one per virtual lane (VL),
at ``out_credit[o*8 + vl]``. A flag is 1 while the link can take another
packet on that VL. The link samples ``out_accept`` on every edge, and when
an accept takes the last credit of its VL, the flag must be 0 from the
next cycle on, so it falls on the edge that samples the accept. A link
that lowers the flag later must be able to take one more packet on that
VL for each cycle of delay.

The slice raises a request for output o in a cycle only for a VL whose
flag was 1 on the previous edge. It raises none for the VL of an accept
that output o showed in the previous cycle, because the flag registered
on that edge predates the accept. A link that follows the rule above is
never sent more accepts than it has credit for. A flag that falls for
any other reason can still be followed by one accept on its VL, shown in
one of the two cycles after it falls.

``out_accept[o]`` is a one-cycle pulse when output o accepts an entry.
``out_accept_vl[o*3 +: 3]`` gives that entry's VL and
``out_accept_entry[o*5 +: 5]`` its hold-table entry in the same cycle. After
an accept, output o is held by that entry and raises no other accept until
the entry is released. Two accepts of one output are at least two
cycles apart, and at least five when the entry's release was decided on
the first of them (the accept-to-release loop). An output that accepts
while a partial release of its entry is on its way fires with it and can
accept again two to four cycles later on another VL, or three to four
cycles later on the same VL.

Each output arbiter takes, among the entries that request it, the entry of
the highest class, and among those the first at or after its pointer in
entry order. The pointer moves to the entry after the accepted one on an
accept and at no other time.

A flow is the descriptors that one link sends with one MLID and SL. Every
output takes the descriptors of a flow in the order in which the link took
them, whatever their classes and entries. An entry follows the newest
entry of its flow that is still held when it is allocated, if there is
one. It requests no output of quadrant q while the entry that it follows
still waits to be accepted by an output of quadrant q, and it can be
accepted there from the second cycle after the last of those accepts.
Descriptors of one flow have the same mask, so at every output they are
accepted in the link's order. A descriptor whose MLID is outside 0xC000 to
0xCFFF has an empty mask and belongs to no flow.

The order within a flow can be lost only while descriptors of the flow are
held across a rewrite of a mask word of its MLID or of its SL-to-VL word,
or across a change of ``SLICE_ID``, since each descriptor's mask follows
the slice number of its own lookup. The descriptors can then have
different masks, and one whose mask names no output of quadrant q does
not hold the next descriptor of its flow back there. The order between
two descriptors of a flow at output o still holds when every descriptor of
the flow taken between them names some output of o's quadrant.
An accept carries a VL and an entry but no handle, and a dispatch carries
a handle and the same entry (``disp_entry``) but no VL. Output link o pairs
them by entry: the dispatch whose ``disp_mask`` has bit o and whose
``disp_entry`` is t carries the descriptor that o's accept of entry t took,
and that accept's VL is the descriptor's VL for o. The link therefore keeps
one VL for each entry number. An entry number comes back on an accept of
output o only after the dispatch that named o for the entry's previous
descriptor, because an entry is reused only after its last dispatch. The
next accept of an entry, at any output, comes at least six cycles after
its last dispatch, so the chip must pair a dispatch at the link within
five cycles of its edge at the slice's pins. Dispatches of different flows
that name o can come in any order.

The link's pairing state belongs to the slice's core domain. Accepts and
dispatches pair as usual until the core reset acts (section "Clocks and
resets"). When ``core_rst_n`` rises at the end of the reset, every output
link must drop the accepts that it holds and that no dispatch has named,
and give back the credit that they took. Their descriptors are lost with
the reset, and an accept after the reset never pairs with a dispatch from
before it.

Dispatch
--------

``disp_valid`` is 1 for one cycle per dispatch, at most one a cycle. There
is no ready, so the crossbar scheduler must take every dispatch.

==================  =====  ======================================================
Port                Width  Meaning
==================  =====  ======================================================
``disp_valid``      1      a dispatch this cycle
``disp_last``       1      last dispatch of the descriptor, frees its buffer
``disp_handle``     16     the descriptor's handle
``disp_length``     13     the descriptor's length
``disp_ingress``    6      global ingress port, ``16 * S + p``, with S the
                           descriptor's slice number (section "Registers")
``disp_entry``      5      hold-table entry, as on the outputs' accepts
``disp_mask``       64     outputs that fire with this dispatch
==================  =====  ======================================================

The masks of all dispatches of one descriptor add up, without overlap, to
its lookup mask minus its ingress port and minus the outputs whose VL is 8
or more. Only a dispatch with ``disp_last`` frees a buffer. A descriptor
gets exactly one dispatch with ``disp_last``, which comes after all its
other dispatches, and whose mask may be empty. A partial dispatch never
has an empty mask.

When several released entries wait, the dispatch takes one a cycle in this
order:

1. a release of an entry that another waiting entry follows in its flow,
2. an aged partial release,
3. a last release,
4. a partial release.

The first, second and fourth kinds share one round-robin pointer and the
third has its own. Each pointer moves to the entry after the one taken.
A release on ``rel_fire`` at E(r) can be taken in cycle r+1, and
otherwise joins the waiting entries at E(r+1). A release taken in cycle
c is dispatched in cycle c+5. A partial release that waits merges with
the entry's later releases, so one dispatch carries the outputs of all of
them. A counter ticks once every 16 cycles from the core reset, and a
waiting partial release is aged at the third tick after it joined the
waiting entries, 33 to 48 cycles later. A merged release keeps the age of
the first.

An entry is not dispatched while the entry that it follows in its flow
(section "Output links") has a release waiting, and that release is then
dispatched first. The top keeps the entry followed only if that entry's
last release has not been taken for dispatch since the entry's allocation,
and drops it when it is, since a returned entry can be allocated again to
the flow's next descriptor. At every output the
dispatches of one flow therefore come in the order of the output's
accepts.

Every accepted output is named by a dispatch at most ``HOLD_TIME`` + 3 +
4 x (``ENTRIES`` + 8) cycles after its accept, 155 cycles at the reset
hold time, whatever the credit of the descriptor's other outputs. The
first term is the latest partial release that fires it, and the second the
wait for the dispatch.

The bound does not hold while releases of the first kind take nearly
every dispatch cycle. That needs many flows whose predecessors keep making
partial releases as their credit trickles in, each with its successor
waiting. With 13 such flow pairs the first kind took 187 of 200 dispatch
cycles, and a last release waited 194 cycles from its accept ("Cotinga-MCF
design review", DR-30). While such a pattern lasts, a last release or an
unforced partial release has no bound. Releases 1.0 and 1.1 behave alike
here.

Release rules
-------------

Each descriptor holds one entry of the hold table from its allocation to
its last dispatch. An entry is released in one of two ways:

- A last release, once every output in its mask has accepted it (or the
  mask is empty). Every accepted output fires and the entry ends.
- A partial release, when its hold timer expires while some output holds
  it. The holding outputs fire and are freed, and the outputs still
  waiting keep their requests.

The hold timer starts at the first accept of the entry and restarts at
each partial release. If it expires when no output holds the entry it
stops, and starts again at the next accept. It runs ``HOLD_TIME`` cycles:
for a first accept registered at E(a), the partial release is registered
on ``rel_fire`` at E(a + ``HOLD_TIME`` + 3), so an output is held for at
most ``HOLD_TIME`` + 5 cycles. With ``HOLD_TIME`` at 5 or more, every
partial release fires at least one output. A running hold timer keeps the
value it started with. A ``HOLD_TIME`` write applies to every start or
restart after its response.

A quadrant fires exactly the outputs that hold the entry when the release
takes effect there. An output that accepts after that waits for the
entry's next release. The split of a descriptor's outputs between its
partial and last dispatches depends on arbitration inside the slice, so
a testbench checks the dispatches of a descriptor together: disjoint,
none of the partial ones empty, and adding up to the predicted mask.

Registers
---------

The registers are reached through the AXI4-Lite slave: 12-bit byte
addresses, 32-bit data, one transfer at a time. ``axil_awaddr`` and
``axil_araddr`` bits 1:0 are ignored. The slave takes a write when both
``axil_awvalid`` and ``axil_wvalid`` are 1, raising ``axil_awready`` and
``axil_wready`` together for one cycle. The slave chooses on the
``csr_clk`` edge before the handshake. When a write with both valids at 1
and a read wait on that edge, the write is taken first. Byte strobes are
honoured for read-write registers. Every round-robin pointer of the
design resets to 0. An access to an unmapped address, a write to a
read-only register or a read of ``TABLE_CMD`` completes with SLVERR (read
data 0) and has no effect. Each transfer crosses into the core domain and
completes only when the core domain acknowledges it. An access waiting
on the core domain when a core reset acts ends with SLVERR (read data 0).
A write whose handshake has completed when a CSR reset acts takes
effect, and its response is dropped.

===========  =================  ====  =============  ==========================================
Address      Name               Type  Reset          Fields
===========  =================  ====  =============  ==========================================
0x000        ``SLICE_INFO``     RO    see fields     7:0 ``ENTRIES``, 15:8 outputs (64), 23:16 ports (16)
0x004        ``CONTROL``        RW    0              0 ``ENABLE``
0x008        ``SLICE_ID``       RW    0              1:0 slice number, taken by each
                                                     descriptor at its lookup
0x00C        ``HOLD_TIME``      RW    8              7:0 cycles; a value below 8 is stored as 8
0x010        ``GRADE``          RW    0x0020_1006    3:0 ``DEPTH_THRESHOLD``, 15:8 ``SHARE_LOW``,
                                                     23:16 ``SHARE_HIGH``
0x020        ``DESC_COUNT``     RO    0              31:0 descriptors allocated, wraps
0x024        ``LAST_COUNT``     RO    0              31:0 dispatches with ``disp_last``, wraps
0x028        ``PARTIAL_COUNT``  RO    0              31:0 partial releases, wraps
0x040        ``TABLE_ADDR``     RW    0              7:0 word, 10:8 macro, 13:12 quadrant
0x044        ``TABLE_DATA_LO``  RW    0              word bits 31:0
0x048        ``TABLE_DATA_HI``  RW    0              word bits 63:32
0x04C        ``TABLE_CMD``      WO    none           1:0 command: 1 read, 2 write.
                                                     Commands 0 and 3 complete with
                                                     OKAY and do nothing. The strobes
                                                     are ignored.
===========  =================  ====  =============  ==========================================

Bits that the table does not list read 0, and writes to them are ignored.

``SLICE_ID`` selects which of the switch's 64 ports are this slice's
ingress ports (``16 * SLICE_ID`` to ``16 * SLICE_ID + 15``). A descriptor
from link p takes its slice number S from ``SLICE_ID`` at its lookup, on
the edge at which the quadrants register its allocation, and keeps it
until its last dispatch. S removes output ``16 * S + p`` from the
descriptor's mask, and every dispatch of the descriptor carries
``disp_ingress`` = ``16 * S + p``. All dispatches of one descriptor
therefore carry the same ``disp_ingress``, and no dispatch has the bit of
its own ``disp_ingress`` set in ``disp_mask``.

``SLICE_ID`` can be written while descriptors are held. A descriptor taken
on its link after the write's response has the new slice number, and one
with a dispatch before the write was issued has the old one. A descriptor
between the two can have either, and its mask and all its dispatches then
follow that one value. This is the behaviour of release 1.1. Release 1.0
builds ``disp_ingress`` from ``SLICE_ID`` at each dispatch, which is an
erratum ("Cotinga-MCF integration notes", section "Release 1.1").

Grading
-------

Each cycle every queue is graded into a 2-bit class from its registered depth ``d``
(0 to 8) and the slice's backlog ``B`` (the sum of all 16 depths):

- class 3 when ``d >= DEPTH_THRESHOLD``,
- else class 2 when ``256 * d >= SHARE_HIGH * B``,
- else class 1 when ``256 * d >= SHARE_LOW * B``,
- else class 0.

An empty queue is not served, whatever its class. The allocation takes the
queue of the highest class, and among those the first at or after a
round-robin pointer, which moves past the served queue. The classes lag
the queues by a cycle or two, so the order of allocation between queues
is not predicted at the ports while depths change, and a testbench must not
depend on it then. Once no queue's depth has changed for five cycles, the
classes are current and the allocation follows the rule above exactly. The
descriptor's entry carries that class to the output arbiters.

Tables
------

Each quadrant q (outputs 16q to 16q+15) holds five 256-word, 64-bit macros.

=======  ==========================  ==============================================
Macro    Address                     Word
=======  ==========================  ==============================================
0 to 3   ``mlid[11:4]``              bits ``4*mlid[3:0] +: 4`` are outputs
                                     ``16q + 4k`` to ``16q + 4k + 3`` of macro k
4        ``{port[3:0], sl[3:0]}``    bits ``4*i +: 4`` are the VL of output
                                     ``16q + i`` for that ingress port and SL
=======  ==========================  ==============================================

A descriptor's mask is empty when its MLID is outside 0xC000 to 0xCFFF.
Output ``o`` is removed from the mask when ``o == 16 * S + p``, with S
the descriptor's slice number (section "Registers"). An output whose VL is
8 to 15 is removed as well.

The table window reads or writes one whole macro word. Software sets
``TABLE_ADDR`` (and ``TABLE_DATA_LO`` and ``_HI`` for a write), then writes
``TABLE_CMD``. The write response of ``TABLE_CMD`` comes only after the
quadrant has done the access. A read leaves the word in ``TABLE_DATA_LO``
and ``_HI``. A command with macro 5 to 7 completes with SLVERR and does
nothing. To change one MLID's mask, software reads and writes the four
words that hold its outputs, since a word holds four outputs of 16 MLIDs.

While a window access is carried out, allocations wait, so the access
never meets a lookup in the same cycle. A lookup that starts before the
access sees the old word and one that starts after it sees the new word.
During a read-modify-write of several words a lookup can see some words
old and some new. The tables have no reset value and are not cleared by
either reset.

Where requests meet
-------------------

=====================================================  =============================================
Case                                                   Outcome
=====================================================  =============================================
Several links valid for one enqueue slot               round robin over the full skid stages
Several queues for one allocation                      highest class, then round robin
Several entries request one output                     highest class, then round robin from the
                                                       output's pointer
Entries of one flow wait for one output                the order in which the link took them
Rewrite of a flow's table words while it is held       order kept unless a descriptor between two
                                                       names no output of the quadrant
Release and accept of one entry in one cycle           the accept waits for the entry's next release
Partial and last release of one entry in one cycle     the last release is taken
Partial release waiting and the last one comes         one last dispatch carries every fired output
Second partial release while a partial dispatch waits  one dispatch carries both
Partial readout that comes back empty                  a cycle with no dispatch
Several entries ready to release in one cycle          all release in that cycle
Several released entries waiting for dispatch          a followed entry of a flow, then aged partial,
                                                       then last, then partial (section "Dispatch")
Entry waiting while its flow's predecessor waits       the predecessor's release is dispatched first
Window access and lookup of the same MLID              ordered by allocation, as above
``SLICE_ID`` write while descriptors are held          each keeps the slice number of its lookup
                                                       for its mask and every dispatch
AXI write and read waiting on one edge                 the write is taken first if both its
                                                       valids are 1
Core reset during a window access                      the access completes with SLVERR
Core reset during traffic                              no transfer completes from the edge on which
                                                       the reset acts; descriptors held are lost and
                                                       the links drop their unpaired accepts
CSR reset during an AXI transfer                       the transfer ends without a response
=====================================================  =============================================

Partition interfaces
--------------------

Every partition port is registered inside the partition, and every top
port of the combine and dispatch logic is registered in the top. Edge
``E(n)`` ends cycle n. Each bus below is driven from a register.

Allocation (front end to quadrants and top)
  ``alloc_valid`` is a one-cycle pulse with ``alloc_entry``,
  ``alloc_phase``, ``alloc_mlid``, ``alloc_sl``, ``alloc_port``,
  ``alloc_class``, ``alloc_handle`` and ``alloc_length``. At most one a
  cycle. An entry's phase toggles at each allocation, starting from 0
  after reset, so its first allocation carries phase 1. The front end
  allocates only an entry that ``free_*`` has returned (all are free after
  reset) and takes the lowest-numbered free entry.

  ``alloc_pred_valid`` and ``alloc_pred`` follow each ``alloc_valid``
  pulse by one cycle. They name the entry that the new one follows, the
  newest held entry of the same flow, with the same ``alloc_port``,
  ``alloc_sl`` and ``alloc_mlid`` and both MLIDs in range. An entry stays
  in its flow from its allocation until ``free_*`` returns it. A quadrant
  keeps the new entry's requests down while the entry named still has an
  output there waiting to accept it (see "Output links").

Status (quadrant to top)
  ``stat_done[e]``, ``stat_held[e]`` and ``stat_phase[e]`` are registered
  outputs. ``stat_phase`` is the phase of the allocation that the quadrant
  last looked up for entry e. ``stat_done`` is 1 when that lookup is
  finished and no output of the quadrant still waits to accept e.
  ``stat_held`` is 1 when some output of the quadrant holds e. The top
  uses a quadrant's status of e only while ``stat_phase[e]`` equals the
  entry's phase, and ignores ``stat_held[e]`` in the five cycles after a
  release of e. A repeater stage added on a top bus lengthens that window
  by one cycle.

Release (top to quadrants)
  ``rel_fire[e]`` is a one-cycle pulse that releases e. ``rel_last[e]`` is
  1 with it for a last release. In the accept-to-release loop an accept
  registered at E(0) shows in ``stat_*`` at E(1), at the top's input at
  E(2), in ``rel_*`` at E(3), at the quadrant's input at E(4), where the
  freed bit of each output that holds e is set. The output can accept
  again in cycle 5. The quadrant fires, at E(5), every output that holds e
  after E(4), including one that accepted in cycle 4.

Fired mask readout (top to quadrants and back)
  ``fire_valid`` with ``fire_entry`` asks each quadrant for the outputs
  fired for that entry since its last readout. The request is registered
  at the quadrant's input at E(n), the quadrant returns ``fire_mask`` from
  its output register at E(n+1), and clears what it returned at E(n+1).
  Outputs fired at E(n+1) are not lost: they stay for the next readout.
  The top sends a readout for e no earlier than the cycle after the
  release of e, so the readout sees every output that the release fired.
  This leaves no spare cycle, so ``rel_*`` and ``fire_*`` must have the
  same latency to each quadrant, and a repeater stage added on one goes
  on the other.

Entry return (top to front end)
  ``free_valid`` with ``free_entry`` returns an entry after its last
  dispatch.

Configuration (top to partitions)
  ``cfg_enable``, ``cfg_depth_threshold``, ``cfg_share_high`` and
  ``cfg_share_low`` go to the front end, ``cfg_slice_id`` to every
  quadrant, and ``cfg_quad_id`` (the constant q) to quadrant q.
  ``cfg_hold`` asks the front end to stop allocating, and
  ``cfg_hold_ack`` is 1 while it is stopped with no allocation left in its
  pipeline. The top starts a table access only after ``cfg_hold_ack``.
  ``cfg_tbl_valid`` is a one-cycle pulse to one quadrant with
  ``cfg_tbl_write``, ``cfg_tbl_macro``, ``cfg_tbl_addr`` and
  ``cfg_tbl_wdata``, and the quadrant answers with a one-cycle
  ``cfg_tbl_ack`` and, for a read, ``cfg_tbl_rdata``.

Resets between levels
  The top synchronizes ``core_rst_n`` and sends it to each partition as
  ``rst_n`` through one register stage. Each partition registers ``rst_n``
  at its input and uses that register as a synchronous reset, and the top
  delays its own reset by the same two stages, so every level leaves reset
  on the same edge.

Scan
  ``scan_en`` and two chains (``scan_in[1:0]``, ``scan_out[1:0]``) per
  partition, and twelve at the top: 1:0 the front end's, 9:2 the
  quadrants' (two each, quadrant 0 first), 10 the top's core domain and 11
  its CSR domain. In the RTL the scan outputs are 0; the chains are
  stitched after placement.
