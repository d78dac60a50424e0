R08: partition sizes at 32 entries
==================================

With ``ENTRIES`` at 32 and the hold time's reset value at 8 (commit
236fa80), synthesis gives 25,717 quadrant cells (3,880 registers) and 3,913
front-end cells (1,249 registers). Kept at 47 um of height, the quadrant
would have grown to about 300 um of width at its 52% target, and the top's
outline to 1.5:1, so the quadrant grows in height instead.

First sizes
-----------

The first choice kept the front end at 118 um beside the descriptor pins and
made the quadrant 188 rows tall:

=============  ================  ===========  ===================  ============
Partition      Cell area with    Macros       Size (um)            Utilization
               scan (um2)        (um2)                             (floorplan)
=============  ================  ===========  ===================  ============
mcf_quadrant   3,578.0           3,511.2      277.074 x 50.76      52.17%
mcf_frontend   732.9             280.9        17.604 x 118.0       53.78%
=============  ================  ===========  ===================  ============

``make ci`` passed on these sizes (9 min 25 s, 4 threads): placed WNS at SS
+50.5 ps in the quadrant (28,637 cells) and +76.9 ps in the front end, the
quadrant's placed netlist equal to its RTL, every floorplan and scan check and
early sign-off passed. The front end then failed global routing after its
clock tree::

    [WARNING GRT-9012] 62% of the die asks for more than detailed routing can fill, up to 347% near (10.3, 59.3) um.
    [WARNING GRT-1285] 867 nets must cross the edge of the area from (0.0, 0.0) to (17.6, 54.7) um, but at these settings the router counts 429 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

At 17.6 um the front end has room for about 430 vertical tracks beside the
register file, and the 16:1 enqueue multiplexer gathers 16 links of 49 bits
from the whole height into its write port.

Sizes in use
------------

The front end was halved in height, which doubles its width. The quadrant
was made taller again, so that the wider west column leaves the top near
1.3:1:

=============  ================  ===========  ===================  ============
Partition      Cell area with    Macros       Size (um)            Utilization
               scan (um2)        (um2)                             (floorplan)
=============  ================  ===========  ===================  ============
mcf_quadrant   3,578.0           3,511.2      265.626 x 52.92      52.17%
mcf_frontend   732.9             280.9        33.804 x 59.4        53.84%
=============  ================  ===========  ===================  ============

Both heights are whole rows (196 and 220 rows of 0.27 um). The 816
descriptor pins fit on the front end's west edge at 0.145 um a pin on each of
M4 and M6. With the top's margins and channels as they stand, its floorplan
gives 309.7 x 241.9 um, a ratio of 1.28.

At these sizes the front end routed globally with no overflow beyond the
router's adjusted capacity (264 gcell edges over it, all with free tracks).
