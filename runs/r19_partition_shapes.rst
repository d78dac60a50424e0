R19: the front end's route, and partition shapes for a 1.3:1 outline
====================================================================

R18 left two faults on the RTL with the order and credit fixes: the front
end's detailed route stopped with 289 violations, and its wider outline made
the top 343.0 um wide, a ratio of 1.42. Both partitions were built again from
synthesis at four threads (commit 7dcf37e).

Register file pins
------------------

Every violation of R18 lay in one column at the register file's west edge::

    Violations left: 155 Metal Spacing on M4, 71 Short on M4, 45 Lef58EolKeepOut on M4, ...
      24 at ( 37.58 33.12 ) - ( 37.68 34.34 ): pins or wires hemmed in by obstructions or supply wires
    violation type: Short
        srcs: net:_01931_ net:VDD
        bbox = (37.6320, 15.0710) - (37.6570, 15.0730) on Layer M4

The macro's 210 signal pins sit in one M4 column 24 nm wide at its edge, and
its own M4 supply rails start 48 nm inside. R18 placed the macro at
x = 37.584 um, an even multiple of 0.216 um, which puts an M5 track exactly
over the pin column. The router then dropped its M4 to M5 vias onto the
pins, and each via's M4 end reached 61 nm east of the track, over the rails
(``_01931_``: ``NEW M4 ( 37596 15084 ) RECT ( 11 -12 61 12 )``). At R16's
x = 24.84 um, an odd multiple, the pins lay midway between two M5 tracks,
and the router stepped off the pin on M4 before it went up. The straps and
the cells beside the macro were not involved: the nearest M5 strap pair
stood 1 um inside the macro, and the rows end 2 um short of it.

The floorplan now moves the macro west by 0.216 um steps until the pin
column lies midway between two M5 tracks, read from the track grid. On
R18's outline and netlist, this step alone gave:

==========================  ==============  ==============
Figure (flow)               R18             x = 37.368 um
==========================  ==============  ==============
Global route WNS, SS (ps)   +44.3           +38.6
Router violations           289             0
==========================  ==============  ==============

The macro's write port is also set level with the middle of the west edge,
so that the enqueue multiplexer gathers as many links from each side. At
59.4 um of height the old rule, a quarter of the height, had come within
1 um of that.

Front end height
----------------

A taller, narrower front end narrows the top's west column. About 1,200
nets cross a line across the front end at mid height, almost the same at
every height tried, and the vertical tracks across it grow with the width.
With the register file placed as above, global routing gave:

=====  ==========  =========  ============================================================
Rows   Height      Width      Global route
=====  ==========  =========  ============================================================
220    59.40       46.602     179 gcell edges over the adjusted capacity, all with free tracks
250    67.50       41.094     1,317 edges over, all with free tracks
252    68.04       40.770     1,510 edges over, all with free tracks; 35% of the die asks for
                              more than detailed routing can fill, up to 138%
270    72.90       38.124     3,004 edges over; 39% of the die, up to 134%
300    81.00       34.398     failed: 1,182 nets across y = 51.9 um against 996 tracks
340    91.80       30.510     failed: 1,195 nets across y = 57.0 um against 865 tracks
=====  ==========  =========  ============================================================

At 91.8 um the whole band around the register file, y = 30 to 70 um, was
over capacity in both directions. We took 252 rows, which keep the top's
ratio in its band with quadrants of 209 rows (T14). Heights of 265 to 270
rows would also do so, with twice the crowding. At 252 rows the detailed
route closed with 0 violations. The crowding sits in a band at y = 38 to 48 um,
level with the macro's address and mask pins, and in the columns of the M5
straps.

Outlines
--------

The quadrant is 209 rows tall, which sets the top's ratio (T14).

==================================  ===============  ===============  ===============  ===============
Figure (flow)                       Front end, R18   Front end, R19   Quadrant, R18    Quadrant, R19
==================================  ===============  ===============  ===============  ===============
Outline (um)                        46.602 x 59.4    40.770 x 68.04   271.674 x 52.92  254.556 x 56.43
Die area (um2)                      2,768.2          2,774.0          14,377.0         14,364.6
Utilization at the floorplan        53.86%           53.89%           52.19%           52.18%
Placed WNS, SS (ps)                 +53.7            +78.9            +42.7            +46.3
Global route WNS, SS (ps)           +44.3            +26.0            -12.3            +13.5
Setup slack at SS (ps)              +57.4            +40.1            +35.8            +22.7
Hold slack at SS / FF (ps)          +29.2 / +6.2     +37.7 / +8.9     +23.8 / +5.8     +32.7 / +4.2
Shift mode hold at FF (ps)          +6.2             +12.0            +5.8             +4.2
Router violations                   289              0                0                0
Cells after routing                 9,001            9,025            30,732           30,969
==================================  ===============  ===============  ===============  ===============

Setup and hold come from the flow's extraction after routing. The die area
goals are 2,900 um2 for the front end and 15,100 um2 for the quadrant.
Every floorplan and scan check passed on both partitions, early sign-off
passed on both placements, and both placed netlists were proved equal to
their RTL (``make equiv-mcf_quadrant``, ``make equiv-mcf_frontend``).

Not run: the partitions' whole sign-off. The quadrant's hold at FF is +4.2 ps in the flow, under the
8 ps that the repair aims for, and sign-off read R17's partitions 4 to 6 ps
worse than the flow. Its die-facing credit inputs carry up to four hold
cells, about 150 ps at SS, which sets the top's worst path (T14).
