T02: clock trees of the top
===========================

The top's ``core_clk`` tree reaches its own 2,514 flops and clock gates and the
clock pins of the five partitions. Each partition's timing view gives its own
insertion as a ``max_clock_tree_path`` arc, and the tree builder balances
against it, so the top's flops are clocked level with the partitions' flops.
``csr_clk`` has its own tree of a few buffers for the 57 flops of the AXI
slave. Figures come from ``scripts/clock_report.tcl`` (``make
clocks-mcf_slice``), which adds each partition's insertion to the arrival at
its pin, at the slow corner.

First try, on the partitions' placement views
---------------------------------------------

A placed partition has no tree, so its view puts every flop's clock pin on
its port: 749 to 1,010 fF at each quadrant's ``core_clk``. One leaf buffer
drove each quadrant, the slew at the pin reached 3.8 ns and the builder
padded the top's flops to match::

    [INFO CTS-0901]  Latency 1137.1 - 1382.2 ps, skew 245.2 ps, largest slew at a register 3845.6 ps
    682.02 2140.38 ^ u_quad0/core_clk (mcf_quadrant)

A tree on such views means nothing, so the top now reads views that it
writes itself from each partition's clock tree database
(``flow/block_views_top.tcl``, ``TOP_BLOCKS=cts``) until the partitions'
routed views are there. There a quadrant's clock pin is 5.4 fF and its
insertion 240 to 286 ps.

csr_clk against core_clk
------------------------

With the partitions' insertion the core tree is about 400 ps deep, and the
CSR tree about 80 ps. ``csr_clk`` rises with every second ``core_clk`` edge,
so the offset is skew on every crossing in the CSR block. The tree script
now adds buffers in series at the root of ``csr_clk`` until its mean arrival
at the CSR block is within 15 ps of ``core_clk``'s there::

    cts: csr_clk reaches the CSR block 328.8 ps before core_clk
    cts: 13 buffers at the root of csr_clk, which now reaches the CSR block 0.8 ps before core_clk

Figures
-------

All on the partitions' clock tree views, slow corner for the tree, slow and
fast for timing after repair. The first two columns are the second size of
T01, with the front end under the CSR region and an 8 um or 11.5 um channel
beside it; they read the front end's view from its previous outline
(17.6 x 118 um), the last two the views of the final sizes.

====================================  =======  =======  =======  =======
Figure                                8 um     11.5 um  11.5 um  SW
                                                        (views)  corner
====================================  =======  =======  =======  =======
core_clk insertion, mean (ps)         410.0    481.9    553.2    460.9
Skew with partitions' insertion (ps)  29.7     37.9     40.1     35.6
csr_clk against core_clk at CSR (ps)  +2.5     +13.7    -7.3     +4.6
WNS after repair, SS (ps)             +63.0    +81.3    +36.1    +50.3
Hold after repair, FF (ps)            -1.9     -6.2     -5.8     -9.6
====================================  =======  =======  =======  =======

The last column is the floorplan of T03, with the front end in the
south-west corner. Revision B at the second size gave 421.7 ps, 38.7 ps of
skew and +1.8 ps at the CSR block.

Hold at the fast corner
-----------------------

The remaining hold misses are on nets that run from a port straight to a
partition pin (``desc_*`` into ``u_frontend``, ``out_credit*`` into the
quadrants), 1,584 of them. Repair first put a hold buffer on each, which found
no room on the short straight wire and led it round the front end; global
routing then overflowed at the front end's west edge (T03). These nets now
stay single wires (``set_dont_touch``), and their hold is the partitions'
input hold against the top's tree. It is listed in ``signoff/pending``.

Not checked: the clock report on routed parasitics, and the trees on the
partitions' routed views.
