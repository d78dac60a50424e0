R09: make ci at the partition sizes in use
==========================================

``make ci`` (4 threads, the function part at 8) ran on commit 41eb5a1, with
the quadrant at 265.626 x 52.92 um and the front end at 33.804 x 59.4 um
(R08). It passed in 10 min 11 s: lock, design and the top's bench (16
items), placement of the three levels, equivalence of the quadrant's placed
netlist with its RTL, the floorplan and scan checks, the bad-floorplan and
landing-fault cases, and early sign-off of every level.

=============  ========  ========  =========  ======  ==========  ============
Level          WNS (ps)  TNS (ps)  Hold (ps)  Cells   Area (um2)  Utilization
=============  ========  ========  =========  ======  ==========  ============
mcf_quadrant   +47.5     0         +8.5       28,268  7,258.4     52.17%
mcf_frontend   +65.0     0         -7.3       4,228   1,025.6     53.84%
=============  ========  ========  =========  ======  ==========  ============

Timing is at SS with ideal clocks after placement, so the 32-entry arbiter
meets the -60 ps bound with 47.5 ps to spare and no RTL change was needed.
Utilization is at the floorplan (cells with scan, taps and macros).

The quadrant's table macros still sat one in each fifth of its width. After
its clock tree (+36.8 ps at SS, hold +8.8 ps at FF) it failed global routing::

    [WARNING GRT-9012] 28% of the die asks for more than detailed routing can fill, up to 179% near (106.0, 10.3) um.
    [WARNING GRT-1285] 1944 nets must cross the edge of the area from (69.0, 0.0) to (163.0, 52.9) um, but at these settings the router counts 1567 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

With a tenth of the tracks held back in place of a quarter, the cut at
x = 106.6 um still needed 1,139 tracks where 986 were free. The macros are
42 um of the 52.92 um height, so across each of them only M6 and a strip of
about 10 um run east to west. R11 moves them.
