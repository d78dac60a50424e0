Cotinga-MCF integration notes
=============================

The slice ``mcf_slice`` is delivered to the chip as a hard block, one of
four. Its ports, registers and release rules are given in "Cotinga-MCF
interface", and its floorplan in "Cotinga-MCF plan", section
"Floorplan".

The RTL is frozen (see "Cotinga-MCF plan", section "RTL freeze"). Both
partitions are signed off, and their hand-off views below are built by
``make views-mcf_quadrant`` and ``make views-mcf_frontend``. The top's
views are built by ``make views-mcf_slice`` and ``make views-mcf_slice_b``.
The README states which of them are signed off.

The slice takes a descriptor and releases one every cycle when the
traffic is spread over many multicast groups. A traffic mix with few,
heavily shared groups runs below that rate, as given in "Cotinga-MCF
plan", section "Throughput".

Hand-off views
--------------

==============  ===========================  ======================  ======================
View            ``mcf_slice`` (A and B)      ``mcf_quadrant``        ``mcf_frontend``
==============  ===========================  ======================  ======================
GDS             merged, with the partitions  yes                     yes
LEF abstract    yes                          yes                     yes
Liberty         SS and FF                    SS and FF               SS and FF
Netlist         yes                          yes                     yes
SPEF            SS and FF                    SS and FF               SS and FF
SDC             ``func`` and ``shift``       ``func`` and ``shift``  ``func`` and ``shift``
==============  ===========================  ======================  ======================

- Setup is signed off at SS (0.63 V, 100 C) with 5% derate, and hold at
  SS and FF. The Liberty models are made from the routed design at those
  corners.
- The SRAM macros have only a typical Liberty view, so timing figures
  that rest on them are estimates until a corner view exists.
- The partition views are delivered for flat timing across the
  hierarchy. The chip needs only the slice's views.
- The views are built by the Makefile from the repository's own
  checkout, each Liberty corner in a session of its own, from the SDC
  without its driving cells.

Pins
----

=======  ===================================  ======  =========================
Edge     Interface                            Layers  Place
=======  ===================================  ======  =========================
West     descriptor links (16)                M4, M6  beside the front end
East     output links (64)                    M4, M6  level with each quadrant
South    dispatch                             M5, M7  west end of the edge
North    AXI4-Lite, clocks, resets, scan      M5, M7  west end of the edge
=======  ===================================  ======  =========================

Pin positions are placed by the floorplan script and read from the LEF.
No west or east pin lies in the north 16 um of revision A. The input and
output delays that the slice assumes at its ports are given in
"Cotinga-MCF plan", section "Timing budget".

What the chip provides
----------------------

- ``core_clk`` at 1.205 ns, and ``csr_clk`` divided by two from it, with
  a common origin, rising with every second ``core_clk`` edge. The slice
  times the paths between them as synchronous, so the two must arrive at
  its pins with matched latency.
- ``core_rst_n`` and ``csr_rst_n``, active low, each asserted for at
  least eight edges of its own clock with the clock running.
- A crossbar scheduler that takes a dispatch every cycle, since the
  dispatch link has no ready.
- Output links that lower a VL's credit flag on the edge that samples
  the accept taking its last credit, and that can take one more accept on
  a VL after they lower its flag for any other reason.
- Routing for its crossbar buses only in the reserved M7 stripes over the
  slice: 27 stripes of 64 tracks (4.096 um), one in the middle of each
  185-track pitch (11.84 um) from 3 tracks inside the west edge, 34.55%
  of the M7 tracks of the 320.112 um outline (run T14). The rest of M7
  belongs to the slice, which also places its M7 power straps there.
- Bumps over the slice that feed its M9 power grid, in four rows level
  with the quadrants' centres (y 30.1, 90.6, 151.1 and 211.6 um from the
  south edge, in both revisions). Along a row, VDD and VSS bumps of 16 um
  pads alternate on the M9 strap pairs, about 25 um apart, so each rail
  has a bump about every 49 um. The points that the drop analysis feeds
  are listed under ``[power]`` in the top's sign-off configuration,
  written by ``scripts/bump_sources.py``. The slice's grid uses M8 and M9
  for power, and its 3% drop limit is shared as 2.0% from the M9 bump
  sources down to the partitions and 1.0% in each partition. The drop in
  the bumps and the package is outside that budget.
- In ``shift`` mode, both clock ports at 10 ns, ``scan_en`` at 1, and
  twelve chains on ``scan_in`` and ``scan_out``.

Reset sequencing
----------------

1. Start both clocks and assert both resets for at least eight edges of
   each clock.
2. Release the resets in either order. The slice leaves each reset two
   to four edges of its clock after the pin rises, and every partition
   leaves the core reset on the same edge.
3. Program ``SLICE_ID``, ``HOLD_TIME``, ``GRADE`` and the tables through
   the AXI4-Lite slave. The tables keep their contents over a core reset
   but have no reset value after power-up.
4. Set ``ENABLE``. Only then does ``desc_ready`` rise.

Either reset can be asserted alone at any time. A core reset drops the
descriptors the slice holds, and their buffers get no dispatch with
``disp_last``, so the chip's buffer manager must reclaim them. A CSR
reset alone leaves traffic running.

Revisions
---------

Revision A and revision B are both delivered, signed off at every level,
because the neighbouring block's floorplan change is not yet approved.
Revision B moves the north edge in by 5% of the outline's height. It
uses the same netlists and partition views.

- West, east and south pins keep their positions and layers.
- North pins keep their order and move south with the edge.
- The reserved M7 stripes keep their positions.

A pin comparison of the two placed layouts (``make compare-pins``, in
CI) shows that the pins on the three kept edges are identical and that
the north pins keep their order.

Flat timing
-----------

We time the whole slice flat as a check on the partitions' Liberty
views. ``make flat-timing-mcf_slice`` (or ``flat-timing-mcf_slice_b``)
links the top's repaired netlist with each partition's routed netlist
and reads every level's SPEF, the quadrant's once for each of its four
instances. One session runs for each mode and corner (``func`` and
``shift``, SS and FF), with the slice's SDC and the partitions' SRAM
derates. Reports go to ``build/flat/a/`` and ``build/flat/b/``.

A session fails when an input is missing, when a partition view differs
from the one the top was routed on, when any net with a load lacks
parasitics, or when setup or hold is negative.

Port budgets count from the mean clock arrival at the registers. Flat,
that mean includes the partitions' registers, so port paths moved by up
to 23 ps against the top's own timing in the runs so far. Paths inside a
level do not move. On the partitions of run R16, hold inside each
partition read the same as or better than the partition alone.
