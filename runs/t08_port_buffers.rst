T08: a buffer at every port of the top
======================================

The whole sign-off run of revision A on the layout of T07 passed lock,
placement, size, structure, design, equivalence, grid, parasitics,
routing, corners, LVS, RTL, macros, bench, coverage, exceptions, clocks,
constrained and sdc, and failed three checks::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1639 ports meet logic with no buffer or pad between: axil_araddr[10], ...
    FAIL  slack        45 of 46 items passed
            fail pending/hold/func/FF: nothing fails under the pending row mcf_slice:slack:hold/func/FF: remove the row
    FAIL  crossings    3 of 4 items passed
            fail unlisted/func: 2146 crossings with no [[crossing]] entry: u_csr.u_axi.csr_address[9] (csr_clk) to ...

Revision B's first run also failed structure on the AXI responses' bit 0,
which is always 0, and on the address bits 1:0, which the slave ignores.
The run was stopped once the layout had to change; its later checks
(drop, DRC, mutants, levels) had not finished.

Fixes, each in its own commit:

- ``related_clocks`` names core_clk and csr_clk, which the specification
  derives from one source with a common origin (crossings then pass), and
  the two structure findings are allowed with the specification's reason.
  The hold and gate-level rows left the pending list.
- Every switching port gets a buffer beside its pin. The partitions move
  in from the west and east edges (7 and 6 um), since rows narrower than
  about 2 um beside a partition's halo are cut. The east rows were also cut
  as slivers by the power grid, because the last reserved M7 stripe covered
  them; the stripes now stand in the middle of their pitch (27 stripes of
  64 tracks every 187, 34.13%), which leaves half a free band at each edge
  for an M7 strap pair. The die is 324.0 x 241.92 um (B: 229.824).
- With the buffers, revision B's detailed route stopped with 6,675
  violations in the west column. The top's cells fill about a fifth of it
  but were packed at the partitions' density of 0.70; at 0.50 the count
  fell to 796, all on M3 and M5 in the channel beside the front end. A soft
  blockage over that channel, above the dispatch pins' buffers, brought
  both revisions to 0 violations.
- Flat timing showed the reset's removal check into the core synchronizer
  2.2 ps short in shift mode, which the top's flow did not time. The clock
  tree step now repairs shift-mode hold as the partitions' does.

=============================  ============  ============  ============  ============
Figure (flow)                  A, T07        A, T08        B, T07        B, T08
=============================  ============  ============  ============  ============
Outline (um)                   315.36 x      324.0 x       315.36 x      324.0 x
                               241.92        241.92        229.824       229.824
Own cells                      11,232        13,193        11,180        13,369
Routed setup, SS (ps)          +80.2         +16.7         +62.4         +26.3
Routed hold, FF (ps)           +4.0          +7.1          +9.7          +1.1
Router violations              0             0             0             0
core_clk insertion (ps)        448.1         481.9         428.8         460.9
Skew with partitions (ps)      32.6          39.0          31.3          38.1
csr_clk at CSR block (ps)      +9.4          -4.4          -0.7          -10.5
=============================  ============  ============  ============  ============

Setup fell because the worst paths cross from csr_clk into core_clk
through hold cells that the repair put on a shared net for a shorter
branch: ``u_csr/u_axi.csr_address[1]`` to ``u_csr/u_regs.csr_ack`` carries
six of them and has +332 ps of hold at FF of its own.

Flat timing (``make flat-timing-mcf_slice``) passed every mode and corner
in revision A. In revision B it failed by 19.0 ps at SS and 1.4 ps at FF
on ``scan_in[11]`` into ``u_csr/u_axi.bvalid`` (SI), in both modes. The
port's input delay counts from the mean clock arrival at the registers,
and flat, where the partitions' 16,800 registers count in that mean, the
reference lies about 70 ps earlier than for the top alone.

The whole sign-off run of revision B then failed hold at TT on the same
path, by 0.7 ps, where the flow, which loads only SS and FF, had met FF by
1.1 ps::

    FAIL  slack        43 of 45 items passed
            fail hold/func/TT: -0.000715 ns (at least 0), scan_in[11] to u_csr/u_axi.bvalid$_SDFFE_PP0P_/SI

The repair on extracted parasitics now keeps 5 ps of hold (commit
780b742). Revision B then holds +10.2 ps at FF with setup unchanged at
+26.3 ps, and flat timing passes every mode and corner in both revisions
(B: setup +26.3 ps, hold +18.7 ps at SS and +9.4 ps at FF). Revision A's
repair found nothing to change, and its database is byte for byte the
same.

The layouts were built in a scratch folder and copied into the build, and
``make`` found every stage up to date.
