T05: both revisions on the partitions' routed views, to GDS
============================================================

Once the partitions' routed views were built (``build/LEVEL/views``, from
commit 8469f38), both revisions of the top of commit af9bbb8 were taken from
their placement through clock trees, global and detailed routing, a repair on
extracted parasitics (``flow/route_repair_top.tcl``, new here), extraction and
the GDS merge with the partitions' GDS (``TOP_BLOCKS=views``). Timing is the
flow's own, on the platform's extraction rules, at SS and FF.

Clock trees on the routed views (``make clocks-mcf_slice``)::

    u_frontend (pin + 124.55 inside)              1    443.7    443.7    443.7
    u_quad0 (pin + 283.6 inside)                  1    435.7    435.7    435.7
    core_clk insertion 461.6 ps mean, skew 32.8 ps over all sinks with the partitions' insertion
    csr_clk against core_clk at the CSR block +3.4 ps

=================================  ===========  ===========
Figure                             Revision A   Revision B
=================================  ===========  ===========
Outline (um)                       315.360 x    315.360 x
                                   241.920      229.824
core_clk insertion, mean (ps)      461.6        459.3
Skew with partitions' insertion    32.8         34.0
csr_clk at the CSR block (ps)      +3.4         +6.9
Global route WNS, SS (ps)          +70.2        +5.7
Global route hold, FF (ps)         -14.3        -7.7
Router violations                  0            0
Antenna violations                 0            0
Routed WNS, SS (ps)                -48.7        +42.0
Routed hold, FF (ps)               -11.3        -5.1
After repair WNS, SS (ps)          +29.9        +42.1
After repair TNS, SS (ps)          0            0
After repair hold, SS (ps)         +14.7        +15.0
After repair hold, FF (ps)         -11.3        +0.4
Own cells / area (um2)             10,633 /     10,663 /
                                   1,704.5      1,688.7
=================================  ===========  ===========

Before the repair, revision A missed setup on one crossing from ``csr_clk``
into the core domain, ``u_csr/u_axi.csr_wdata[1]`` to
``u_csr/u_regs.cfg_tbl_write``, by 48.7 ps. Hold repair on the global routes
had put ten delay cells on it (``hold2781`` to ``hold2819``, 114 ps each at
SS). The repair on extracted parasitics took that back. Revision B's one hold
miss before the repair was the port ``axil_wdata[5]`` into the AXI slave
(-5.1 ps at FF), which the repair mended.

What stays open in revision A is hold at FF on 414 wires from ports into
partitions, such as ``desc_mlid[14]`` into ``u_frontend``. The partitions are
reached 18 to 27 ps before the top's mean arrival at SS in A and 23 to 31 ps
in B, which is why B passes by 2.2 ps and A fails. Giving each partition
input 12 ps more hold inside the partition, or clocking the partitions one
buffer earlier in the top's tree, would close it. The row in
``signoff/pending`` gives the figure.

Both GDS files merge the top's DEF with the cells' and the partitions' GDS
(``build/mcf_slice/final/mcf_slice.gds`` and the same under
``build/mcf_slice_b``). The SRAM stand-ins stay empty cells, as in the
partitions.

Early sign-off on both placed DEFs gave SIGNOFF PARTIAL, with lock,
placement, sdc, constrained and exceptions passed and nothing failed. The
floorplan check and the pin comparison passed on both, and the comparison
failed on ``tests/cases/pin_faults.txt`` as it must.

``make ci-layout`` from an empty build folder on 3 threads, with both
revisions' checks in it, passed in 12 min 38 s and repeated the placed
figures of both revisions (+45.4 ps and +122.2 ps).

Not checked here: the sign-off command's own slack, DRC, LVS and drop on these
layouts, which a whole run makes, and timing flat across the levels.
