T07: a full third of M7, the CSR region, and the partitions' new views
======================================================================

The top was rebuilt from its floorplan in both revisions with three changes:

- The M7 reservation follows the die's width: 26 stripes of 64 tracks every
  189 tracks, 1,664 of 4,927.5 tracks (33.77%), where 25 stripes gave 32.47%.
  The floorplan check now fails below a third (``make check-reservation-bad``).
- The CSR block's cells form an inclusive region 40 um tall in the north-west
  corner of the west column. Scan swap keeps a flop's region. Without it the
  block spread from y = 55 to 241 um; placed with it, every netlist cell of
  ``u_csr`` lies in the region (lowest at 201.4 um in A and 189.3 um in B).
  The check measures those cells, and fails on ``tests/cases/csr_outside.tcl``
  (``make check-csr-bad``). Buffers that repair adds on the block's long nets
  to the partitions are left out of the count.
- The partitions' views of R16.

T06 had tried the reservation alone and lost 13.8 ps of hold in revision B.
That loss came with partition views that missed the die-facing hold (R15
explains it); on the new views both revisions meet timing with the full
reservation.

==================================  ===========  ===========
Figure                              Revision A   Revision B
==================================  ===========  ===========
Placed WNS, SS (ps)                 +92.8        +103.9
Global route WNS, SS (ps)           +55.8        +18.7
Global route hold (ps)              +4.9         +8.8
Routed WNS, SS (ps)                 +80.2        +62.4
Routed hold, FF (ps)                +4.0         +9.7
Router violations                   0            0
Own cells                           11,232       11,180
core_clk insertion, mean (ps)       448.1        428.8
Skew with partitions' insertion     32.6         31.3
csr_clk at the CSR block (ps)       +9.4         -0.7
==================================  ===========  ===========

Routed figures are after the repair on extracted parasitics, the layout
tool's timing at SS and FF. Clock figures are from ``make clocks-mcf_slice``
on the clock tree stage. Global route left no overflow; 147 (A) and 389 (B)
gcell edges passed the adjusted capacity, all with free tracks.

Not checked here: the sign-off command's whole run of either revision, and
flat timing across the levels.
