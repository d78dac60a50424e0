R11: the quadrant's table macros side by side
=============================================

The five table macros (16.72 x 42 um) now stand side by side in the
quadrant's south-west corner, pins east (MY), each with an 8.64 um channel
east of it for its pins, its read registers and the hold cells of its
inputs. The row is 126.8 um long and leaves the entry table and the 16
arbiters full rows over the other 139 um. Global routing holds back a tenth
of the tracks, not a quarter, since over the macro row only M6 and the strip
above the macros run east to west.

==========================  ========  ========  =========  ========  =====  ======
Quadrant, commit db87223    WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Cells
==========================  ========  ========  =========  ========  =====  ======
place                       +36.7     0         +1.6       n/a       n/a    27,615
cts                         +17.5     0         +8.5       n/a       n/a    28,185
groute                      +5.3      0         +12.1      0         n/a    28,654
route                       +29.0     0         +8.8       0         0      28,654
==========================  ========  ========  =========  ========  =====  ======

Before, with a macro in each fifth of the width (R09), the cut through the
second mask macro needed 1,944 tracks and global routing stopped at GRT-0116.
Now two to six gcell edges pass the adjusted capacity, all with free tracks::

    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

Placed slack fell from +47.5 to +36.7 ps, since the read data of the
western macros travels up to 200 um to its arbiters. Detailed routing took
65 s on 4 threads and left no marker. Utilization was 54.17% after
routing (cells, taps and macros over the core, fill left out).
