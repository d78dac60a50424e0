R02: first synthesis of the three levels and the derived sizes
==============================================================

The quadrant's RTL at commit e74ba84, with the front end and the top of the
same commit, was synthesized at 1,205 ps (slow corner, LVT and RVT, scan
flops counted after the swap) and each level placed.

==============  ============  =================  =========  ===================
Level           Own cells     Estimate (plan)    Registers  Cell area with scan
==============  ============  =================  =========  ===================
mcf_quadrant    16,774        20,000             3,064      2,476 um2
mcf_frontend    3,870         19,000             1,249      718 um2
mcf_slice       5,873         13,000             2,053      1,129 um2
==============  ============  =================  =========  ===================

The front end is a fifth of its estimate, because its queues live in the
register file. The partitions' sizes then follow from the utilization
targets, with the heights that the top needs:

- Quadrant: 5 macros (3,511 um2) and 2,476 um2 of cells at 52% give
  253.3 x 47.0 um (52.25% measured). The height is 47 um, not 50, so that
  four quadrants, three 4 um channels and the 16 um strip give an outline of
  about 1.3:1.
- Front end: at 54% it is 17.4 x 118 um (53.71%). The height stays at 118 um
  beside the 816 descriptor pins.
- Top: 281.2 x 218.2 um (ratio 1.29), with an 8.5 um channel between the
  front end and the quadrants.

Placed WNS at the slow corner: quadrant +45.2 ps, front end +53.4 ps, top
+7.2 ps. The top's worst path then was ``scan_en`` into ``u_quad1`` (R03).
