.. Written by scripts/integration_tables.py from the layouts of run T13 (make integration-tables).

Outline of each revision, with the origin at the south-west corner (run T13):

========  =================  ==========  =================
Revision  Die (um)           Area (um2)  North edge y (um)
========  =================  ==========  =================
A         324.000 x 241.920  78,382.1    241.920
B         324.000 x 229.824  74,463.0    229.824
========  =================  ==========  =================

Signal pins of revision A by edge (run T13). Positions are the lower left corners of the shapes, and
the pin file of each revision lists every pin.

=====  ================  ====  ==============  ===================  ==============================
Edge   Interface         Pins  Layers          Along the edge (um)  Shapes (um)
=====  ================  ====  ==============  ===================  ==============================
west   descriptor links  816   M4 408, M6 408  y 2.880 to 60.288    M4 0.3 x 0.024, M6 0.3 x 0.032
east   output links      768   M4 384, M6 384  y 2.880 to 224.688   M4 0.3 x 0.024, M6 0.3 x 0.032
south  dispatch          101   M5 101          x 41.280 to 51.840   M5 0.024 x 0.3
north  AXI4-Lite         106   M5 53, M7 53    x 21.056 to 90.000   M5 0.024 x 0.3, M7 0.032 x 0.3
north  clocks            2     M5 1, M7 1      x 20.400 to 20.544   M5 0.024 x 0.3, M7 0.032 x 0.3
north  resets            2     M5 1, M7 1      x 19.056 to 20.480   M5 0.024 x 0.3, M7 0.032 x 0.3
north  scan              25    M5 13, M7 12    x 1.968 to 17.760    M5 0.024 x 0.3, M7 0.032 x 0.3
=====  ================  ====  ==============  ===================  ==============================

In revision B the north pins stand at y 229.524 um, 12.096 um lower than in revision A, and the
other pins are where they are in revision A.

.. part: grid

Reserved M7 stripes, the same in both revisions (run T13). There are 27 stripes of 4.096 um (64
tracks), 11.968 um apart over the whole height, which take 1,728 of the die's 5,062.5 M7 tracks
(34.13%).

======  =======  =======  ======  =======  =======  ======  =======  =======
Stripe  From x   To x     Stripe  From x   To x     Stripe  From x   To x
======  =======  =======  ======  =======  =======  ======  =======  =======
0       4.288    8.384    9       112.000  116.096  18      219.712  223.808
1       16.256   20.352   10      123.968  128.064  19      231.680  235.776
2       28.224   32.320   11      135.936  140.032  20      243.648  247.744
3       40.192   44.288   12      147.904  152.000  21      255.616  259.712
4       52.160   56.256   13      159.872  163.968  22      267.584  271.680
5       64.128   68.224   14      171.840  175.936  23      279.552  283.648
6       76.096   80.192   15      183.808  187.904  24      291.520  295.616
7       88.064   92.160   16      195.776  199.872  25      303.488  307.584
8       100.032  104.128  17      207.744  211.840  26      315.456  319.552
======  =======  =======  ======  =======  =======  ======  =======  =======

Power straps of the top on M7 to M9 in revision A (run T13). Revision B has the same straps, cut at
its north edge.

=====  ===  ==========  ==========  ======  =============  ===============
Layer  Net  Direction   Width (um)  Straps  First at (um)  Spacing (um)
=====  ===  ==========  ==========  ======  =============  ===============
M7     VDD  vertical    0.6         54      x 2.344        2, 9.208, 9.968
M7     VSS  vertical    0.6         54      x 1.344        2, 9.208, 9.968
M8     VDD  horizontal  2           40      y 4.540        6
M8     VSS  horizontal  2           40      y 1.540        6
M9     VDD  vertical    2           13      x 9.740        24.576
M9     VSS  vertical    2           13      x 6.540        24.576
=====  ===  ==========  ==========  ======  =============  ===============

Bump sites on the M9 straps, in both revisions. Each is the centre of the points that the drop
analysis feeds.

==========  ==========================================================  ==================================================
Row y (um)  VDD bumps at x (um)                                         VSS bumps at x (um)
==========  ==========================================================  ==================================================
28.38       9.740, 58.892, 108.044, 157.196, 206.348, 255.500, 304.652  31.116, 80.268, 129.420, 178.572, 227.724, 276.876
85.40       9.740, 58.892, 108.044, 157.196, 206.348, 255.500, 304.652  31.116, 80.268, 129.420, 178.572, 227.724, 276.876
142.43      9.740, 58.892, 108.044, 157.196, 206.348, 255.500, 304.652  31.116, 80.268, 129.420, 178.572, 227.724, 276.876
199.26      9.740, 58.892, 108.044, 157.196, 206.348, 255.500, 304.652  31.116, 80.268, 129.420, 178.572, 227.724, 276.876
==========  ==========================================================  ==================================================

.. part: clocks

Insertion delay from each clock pin to the registers in ps, as the clock tree paths of the Liberty
views give it at the sharpest slew at the pin (run T13):

========  ========  ==============  ==============  ==============
Revision  Clock     SS              TT              FF
========  ========  ==============  ==============  ==============
A         core_clk  351.9 to 440.3  270.9 to 329.4  225.5 to 276.1
A         csr_clk   385.3 to 396.7  286.1 to 294.2  227.0 to 233.2
B         core_clk  408.4 to 508.7  322.6 to 393.0  274.3 to 327.7
B         csr_clk   392.7 to 405.6  291.3 to 300.1  231.1 to 237.2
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
after the clock edge at the pin, early to late, in ps (run T13):

========  ======  ==============  ==============
Revision  Corner  core_clk        csr_clk
========  ======  ==============  ==============
A         SS      387.7 to 449.2  397.8 to 449.1
A         FF      242.1 to 280.1  228.5 to 257.2
B         SS      454.1 to 526.3  404.8 to 456.8
B         FF      291.7 to 339.4  232.3 to 261.0
========  ======  ==============  ==============

At every budgeted port the Liberty view's slack differs from flat timing's by -4.8 to +4.4 ps in
revision A and -4.2 to +4.0 ps in revision B (run T13).
