T03: global routing of the top, and the front end moved to the south-west corner
================================================================================

The top routes on M2 to M7. Over a partition only M7 is open, and a third of
M7 is reserved as 25 stripes for the crossbar. Global routing ran on the
database behind the clock tree (T02), with the partitions' clock tree views.
Three runs failed before the floorplan was changed.

Runs
----

1. Front end at 0.86 um from the west edge, under the CSR region. Hold repair
   at the fast corner had put a buffer on most of the 816 descriptor nets,
   which the legalizer placed north and south of the front end::

       [WARNING GRT-1285] 1366 nets must cross the edge of the area from (0.0, 142.5) to (1.1, 200.6) um,
         but at these settings the router counts 84 tracks across it

   The nets from ports straight to partitions are kept as single wires since
   then (T02), and the front end stands 2.6 um from the edge.

2. The same with an 8 um channel between front end and quadrants. The channel
   now overflowed::

       [WARNING GRT-1285] 1227 nets must cross the edge of the area from (35.3, 156.8) to (45.0, 200.6) um,
         but at these settings the router counts 798 tracks across it

   Every north-south wire of the top's logic beside the front end runs there,
   since the front end fills the west column. The dispatch logic was spread
   from y = 5 to 197 um (10% to 90% of its cells), between its readout of the
   four quadrants and the dispatch pins.

3. Channel widened to 11.5 um (the limit is 12) and the layer margin of the
   global router cut from 0.25 to 0.05, since the reservation is already an
   obstruction. The first route passed, but its timing was far off and repair
   overfilled the channel again::

       worst slack max -622.55
       [WARNING GRT-1285] 1652 nets must cross the edge of the area from (35.3, 142.5) to (48.5, 200.6) um,
         but at these settings the router counts 1360 tracks across it
       [ERROR GRT-0232] Routing congestion too high.

The fix
-------

The front end now stands in the south-west corner, level with ``u_quad3``,
and the top's own logic fills the west column above it in one piece, with the
CSR block to the north-west. The dispatch pins sit on M5 in the channel
between the front end and ``u_quad3``, since the front end covers the west
column's south edge. The descriptor pins stay level with the front end's
pins.

========================================  =============  =============
Figure                                    Run 3          Corner
========================================  =============  =============
Outline (um)                              315.4 x 241.9  315.4 x 241.9
Placed WNS, SS (ps)                       +106.7         +45.4
WNS on global routes before repair (ps)   -622.6         -88.5
Hold before repair, FF (ps)               -273.6         -41.7
Gcell edges over the router's margin      982            18
WNS after repair, SS (ps)                 not reached    +32.5
TNS after repair (ps)                     not reached    0
Hold after repair, FF (ps)                not reached    -11.1
Gcell edges without a free track          3,949          0
========================================  =============  =============

Hold repair on global routes is held to 3% of the cells. What remains at the
fast corner is on the single wires from ports into partitions (T02).

Not checked here: detailed routing (T04).
