T14: the top on the reshaped partitions
=======================================

Both revisions of the top were laid out on R19's partitions, from the
floorplan through the detailed route and the repair on extracted
parasitics, at four threads (commit 7dcf37e, with the bump sources of
commit b9dc468). The top's own scripts are unchanged: its outline follows
from the partitions' sizes.

Outline
-------

=====================  ====================  ====================  ====================  ====================
Figure                 T13 (frozen RTL)      R18 partitions        T14, A                T14, B
=====================  ====================  ====================  ====================  ====================
Die (um)               324.0 x 241.92        343.008 x 241.92      320.112 x 255.96      320.112 x 243.162
Ratio                  1.339 (B 1.410)       1.418 (B 1.492)       1.2506                1.3165
Die area (um2)         78,382.1              82,980.5              81,935.9              77,839.1
=====================  ====================  ====================  ====================  ====================

The column of R18's partitions is the outline that the top's scripts give
for them, not a layout. The floorplan check now holds each revision within
1.25 to 1.35 (``make check-ratio-bad`` sees it fail at 1.42). Revision B is
5% less tall, so revision A has to sit at the bottom of the band, and the
quadrant's height of 209 rows was chosen for the growth below.

The floorplan keeps its rules in both revisions (floorplan check):

- channels of 4.05 um between the quadrants and 11.50 um east of the front
  end,
- 16.17 um above ``u_quad0`` in A and 3.37 um in B (at least 16 and 3.20),
- the CSR region 57.0 um wide and 40 um tall, 27.2 um of it below revision
  B's edge, with every placed cell of the block in it,
- 27 reserved M7 stripes of 64 tracks, 1,728 of 5,001.8 tracks (34.55%),
- output link pins level with the quadrants' pins, and revision B's west,
  east and south pins identical to A's with the north pins in order (``make
  compare-pins``).

Early sign-off passed on both placements, and on both partitions'.

Growth of the quadrant
----------------------

A fix of DR-22 is expected to add 4 to 5% to the quadrant's cells. The
quadrant keeps its height and grows in width, so the ratio rises. From the
outline scripts' arithmetic on R19's cell areas:

==================  ===============  ==========  ==========  ==========  ==============
Quadrant cell area  Quadrant (um)    Die width   Ratio, A    Ratio, B    Top area (um2)
==================  ===============  ==========  ==========  ==========  ==============
as built            254.556 x 56.43  320.112     1.2506      1.3165      81,936
+2%                 257.148 x 56.43  322.704     1.2608      1.3271      82,599
+4%                 259.794 x 56.43  325.296     1.2709      1.3378      83,263
+5%                 261.090 x 56.43  326.592     1.2759      1.3431      83,594
+6%                 262.386 x 56.43  327.888     1.2810      1.3484      83,926
+7%                 263.682 x 56.43  329.184     1.2861      1.3538      84,258
==================  ===============  ==========  ==========  ==========  ==============

Each 1% of quadrant cells widens the die by about 1.3 um and raises the
ratio by 0.005 in A and B. Both revisions stay in the band, and the top
under its 84,000 um2 goal, up to about 6.2%. The band leaves revision A
0.0325 of room, and 6% of cells takes 0.030 of it, so a taller quadrant
would drop A below 1.25 now and a shorter one would push B past 1.35 at
the expected growth. A growth of 6% in the quadrant's whole area, not its
cells, would not fit at any height.

Layout
------

======================================  ==============  ==============
Figure (flow)                           A               B
======================================  ==============  ==============
Placed WNS, SS (ps)                     +76.1           +62.5
Clock tree WNS, SS (ps)                 +46.7           +35.6
Global route WNS, SS (ps)               +6.6            -33.8
Global route hold, FF (ps)              +3.7            +5.4
Gcell edges over adjusted capacity      198             364
Router violations                       0               0
Setup slack at SS, extracted (ps)       +10.6           +14.6
Hold slack at SS / FF, extracted (ps)   +32.6 / +7.5    +35.7 / +6.1
Utilization with partitions             76.55%          80.66%
Own cells                               13,540          13,615
core_clk skew with partitions (ps)      38.4            42.8
======================================  ==============  ==============

Global routing left no overflow, every crowded gcell edge with free
tracks. At global route the worst paths were die-facing inputs and scan::

    A  out_credit[198] -> u_quad1 (credit input)     +6.6 ps
    B  scan_in[8] -> u_quad3 (func mode)            -33.8 ps
    B  out_credit[198] -> u_quad1                   -13.2 ps

The quadrant's Liberty view now asks 150 ps of setup at its credit inputs
against 36 ps in R18, because its hold repair left hold cells on them
(four on ``out_credit[70]``, R19), and ``scan_in[8]`` crosses the taller die from the
north edge to ``u_quad3`` through 231 ps of buffers and wire. The repair on
extracted parasitics after routing closed both, and the worst paths of the
routed tops lie in the CSR block (``csr_wdata`` to the table window
registers) in both revisions. T13 ended at +89.8 ps (A) and +13.9 ps (B).

Not run: the sign-off command's whole run of either revision, flat timing
across the levels, and the top's views and GDS. The drop on the new bump
rows was tried (``signoff run --only ir``) and stopped at once, since it
reads each partition's drop from its whole sign-off run::

    ERROR ir           0 of 1 items passed, 322 s
            error run: macro.report: there is no file build/mcf_quadrant/signoff/report.json
