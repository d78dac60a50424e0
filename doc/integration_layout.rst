.. Written by scripts/integration_tables.py from the layouts of run T15 (make integration-tables).

Outline of each revision, with the origin at the south-west corner (run T15):

========  =================  ==========  =================
Revision  Die (um)           Area (um2)  North edge y (um)
========  =================  ==========  =================
A         315.360 x 248.400  78,335.4    248.400
B         315.360 x 235.980  74,418.7    235.980
========  =================  ==========  =================

Signal pins of revision A by edge (run T15). Positions are the lower left corners of the shapes, and
the pin file of each revision lists every pin.

=====  ================  ====  ==============  ===================  ==============================
Edge   Interface         Pins  Layers          Along the edge (um)  Shapes (um)
=====  ================  ====  ==============  ===================  ==============================
west   descriptor links  816   M4 408, M6 408  y 2.880 to 68.928    M4 0.3 x 0.024, M6 0.3 x 0.032
east   output links      1088  M4 544, M6 544  y 2.880 to 231.312   M4 0.3 x 0.024, M6 0.3 x 0.032
south  dispatch          106   M5 106          x 46.464 to 57.216   M5 0.024 x 0.3
north  AXI4-Lite         106   M5 53, M7 53    x 21.056 to 90.000   M5 0.024 x 0.3, M7 0.032 x 0.3
north  clocks            2     M5 1, M7 1      x 20.400 to 20.672   M5 0.024 x 0.3, M7 0.032 x 0.3
north  resets            2     M5 1, M7 1      x 16.256 to 19.056   M5 0.024 x 0.3, M7 0.032 x 0.3
north  scan              25    M5 13, M7 12    x 1.968 to 17.760    M5 0.024 x 0.3, M7 0.032 x 0.3
=====  ================  ====  ==============  ===================  ==============================

In revision B the north pins stand at y 235.680 um, 12.420 um lower than in revision A, and the
other pins are where they are in revision A.

.. part: grid

Reserved M7 stripes, the same in both revisions (run T15). There are 26 stripes of 4.096 um (64
tracks), 12.096 um apart over the whole height, which take 1,664 of the die's 4,927.5 M7 tracks
(33.77%).

======  =======  =======  ======  =======  =======  ======  =======  =======
Stripe  From x   To x     Stripe  From x   To x     Stripe  From x   To x
======  =======  =======  ======  =======  =======  ======  =======  =======
0       4.352    8.448    9       113.216  117.312  18      222.080  226.176
1       16.448   20.544   10      125.312  129.408  19      234.176  238.272
2       28.544   32.640   11      137.408  141.504  20      246.272  250.368
3       40.640   44.736   12      149.504  153.600  21      258.368  262.464
4       52.736   56.832   13      161.600  165.696  22      270.464  274.560
5       64.832   68.928   14      173.696  177.792  23      282.560  286.656
6       76.928   81.024   15      185.792  189.888  24      294.656  298.752
7       89.024   93.120   16      197.888  201.984  25      306.752  310.848
8       101.120  105.216  17      209.984  214.080
======  =======  =======  ======  =======  =======  ======  =======  =======

Power straps of the top on M7 to M9 in revision A (run T15). Revision B has the same straps, cut at
its north edge.

=====  ===  ==========  ==========  ======  =============  ========================
Layer  Net  Direction   Width (um)  Straps  First at (um)  Spacing (um)
=====  ===  ==========  ==========  ======  =============  ========================
M7     VDD  vertical    0.6         52      x 2.376        2, 9.304, 10.096
M7     VSS  vertical    0.6         53      x 1.376        0.776, 2, 9.304 and more
M8     VDD  horizontal  2           41      y 4.540        6
M8     VSS  horizontal  2           41      y 1.540        6
M9     VDD  vertical    2           13      x 9.740        24.576
M9     VSS  vertical    2           13      x 6.540        24.576
=====  ===  ==========  ==========  ======  =============  ========================

Bump sites on the M9 straps, in both revisions. Each is the centre of the points that the drop
analysis feeds.

==========  ==========================================================  ==================================================
Row y (um)  VDD bumps at x (um)                                         VSS bumps at x (um)
==========  ==========================================================  ==================================================
29.19       9.740, 58.892, 108.044, 157.196, 206.348, 255.500, 304.652  31.116, 80.268, 129.420, 178.572, 227.724, 276.876
87.75       9.740, 58.892, 108.044, 157.196, 206.348, 255.500, 304.652  31.116, 80.268, 129.420, 178.572, 227.724, 276.876
146.31      9.740, 58.892, 108.044, 157.196, 206.348, 255.500, 304.652  31.116, 80.268, 129.420, 178.572, 227.724, 276.876
205.06      9.740, 58.892, 108.044, 157.196, 206.348, 255.500, 304.652  31.116, 80.268, 129.420, 178.572, 227.724, 276.876
==========  ==========================================================  ==================================================

.. part: clocks

Insertion delay from each clock pin to the registers in ps, as the clock tree paths of the Liberty
views give it at the sharpest slew at the pin (run T15):

========  ========  ==============  ==============  ==============
Revision  Clock     SS              TT              FF
========  ========  ==============  ==============  ==============
A         core_clk  325.8 to 413.4  251.4 to 312.1  207.3 to 255.1
A         csr_clk   367.0 to 377.9  272.6 to 280.7  216.3 to 222.8
B         core_clk  346.8 to 441.8  273.2 to 341.3  226.1 to 284.7
B         csr_clk   357.2 to 424.9  264.6 to 321.9  208.8 to 260.3
========  ========  ==============  ==============  ==============

.. part: budgets

Port budgets in ps. Each is the latest input or output delay, counted from the mean clock arrival at
the registers.

================  ==========  ========  =====  ======
Interface         Ports       Clock     Input  Output
================  ==========  ========  =====  ======
descriptor links  ``desc_*``  core_clk  540    540
output links      ``out_*``   core_clk  600    600
dispatch          ``disp_*``  core_clk  480    480
AXI4-Lite         ``axil_*``  csr_clk   960    960
================  ==========  ========  =====  ======

Where flat timing places the budgets, as the mean clock arrival over every register of the slice
after the clock edge at the pin, early to late, in ps (run T15):

========  ======  ==============  ==============
Revision  Corner  core_clk        csr_clk
========  ======  ==============  ==============
A         SS      365.6 to 426.1  381.2 to 430.2
A         FF      226.6 to 264.8  218.8 to 246.1
B         SS      386.2 to 448.6  378.2 to 427.1
B         FF      244.7 to 281.5  215.8 to 242.6
========  ======  ==============  ==============

At every budgeted port the Liberty view's slack differs from flat timing's by -3.6 to +3.7 ps in
revision A and -2.6 to +2.8 ps in revision B (run T15).
