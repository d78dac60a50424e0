T04: detailed routing of the top
================================

The top of commit af9bbb8 (front end in the south-west corner, T03) was routed
in detail with the partitions' shared script, then extracted with the
platform's rules and timed at the slow and fast corners. The partitions came
in as the views that the top writes from their clock tree databases
(``TOP_BLOCKS=cts``), as the quadrant's routed views were not built yet, so
the figures below are estimates for the partitions' side of every path.

The router closed in 2.5 minutes on 3 threads::

    [INFO DRT-0199]   Number of violations = 5208.
    ...
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

================================  ==========  ==========  ==========
Figure (revision A)               placed      global      routed,
                                              route       extracted
================================  ==========  ==========  ==========
WNS, SS (ps)                      +45.4       +32.5       +22.2
TNS, SS (ps)                      0           0           0
Hold, SS (ps)                     n/a         +20.6       +20.6
Hold, FF (ps)                     n/a         -11.1       -9.4
Hold TNS, FF (ps)                 n/a         -2,992.6    -2,121.3
Router violations                 n/a         n/a         0
Antenna violations                n/a         0           0
================================  ==========  ==========  ==========

The worst setup path is a crossing from ``csr_clk`` into the core domain,
``u_csr/u_axi.csr_wdata[0]`` to ``u_csr/u_regs.cfg_hold_time[3]`` (+22.2 ps).
Every hold miss at the fast corner is on a single wire from a port into a
partition, such as ``desc_mlid[14]`` into ``u_frontend`` (-9.4 ps). The top
cannot pad these wires (T02). The partition's input needs about 10 ps more
hold at the fast corner, or its clock pin must be reached earlier by the
top's tree. This is listed in ``signoff/pending``.

Revision B, built the same way, placed at +122.2 ps, missed setup by 16.4 ps
on its global routes after repair (TNS -122.4 ps), and routed with 0
violations to +13.8 ps and -9.3 ps of hold at FF on extracted parasitics.
Its hold misses are the same wires from ports into partitions.

The routed database holds the fill and decap cells that the script places
after routing (41,404 of them in the DEF).

Not done here: the GDS merge, which waits for the quadrant's routed GDS and
views; the top on the partitions' routed views; the drop analysis, which only
the whole sign-off run makes, with the bumps of ``scripts/bump_sources.py``.
