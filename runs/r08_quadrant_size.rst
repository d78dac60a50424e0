R08: partition sizes at 32 entries
==================================

With ``ENTRIES`` at 32 and the hold time's reset value at 8 (commit
236fa80), synthesis gives 25,717 quadrant cells (3,880 registers) and 3,913
front-end cells (1,249 registers). The quadrant was resized at its 52%
target. Kept at 47 um of height it would have grown to about 300 um of width,
and the top's outline to 1.5:1, so the quadrant grows in height instead.

=============  ==================  ===============  =============  ============
Partition      Cell area with      Macros (um2)     Size (um)      Utilization
               scan (um2)                                          (floorplan)
=============  ==================  ===============  =============  ============
mcf_quadrant   3,578.0             3,511.2          277.074 x 50.76  52.17%
mcf_frontend   732.9               280.9            17.604 x 118.0   53.78%
=============  ==================  ===============  =============  ============

The quadrant's height is 188 rows (50.76 um), so its rows, its M6 supply
straps and the top's row grid stay aligned. Its width then follows from the
utilization target. The front end keeps its 118 um of height beside the 816
descriptor pins.

With the top's margins and channels as they stand (1 um edges, an 8 um
channel west of the quadrants, 4 um channels between them, a 2 um south
margin and the 16 um north strip), the top's outline comes to about
305.1 x 233.3 um, a ratio of 1.31.
