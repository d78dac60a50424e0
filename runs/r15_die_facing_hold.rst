R15 and R16: the partitions take the top's hold on die-facing inputs
====================================================================

Routed revision A of the top (T05) missed hold at FF by 11.3 ps on 414 wires
that run from the die's pins straight into the partitions (``desc_*`` into
``u_frontend``, ``out_credit*`` into the quadrants). The top keeps these
wires without cells, because a hold buffer on them finds no room beside the
front end's dense west edge or in the 1 um east of the quadrants. The fix
belongs in the partitions: a negative minimum input delay on those inputs, so
that each partition's own hold repair adds the delay.

Both partitions were rebuilt from synthesis with the same change in their
clock tree step. The quadrant's mask SRAMs had been clocked 40 to 48 ps after
the flops' mean at SS (the project's clock check, bound 30 ps), because each
hung one buffer behind the leaf net of its nearest flop. The tree step now
times each macro's clock on the placement's wires and moves its buffer one
level up the tree where that lands nearer the mean::

    cts: clkbuf_macro_u_lookup_g_mask\[1\]_u_mask_ram_u_macro at +54.7 ps from the flops'
         mean on the leaf net; kept on the one level up (clknet_4_2__f_core_clk), about +3.5 ps

R15 used -20 ps, taken from T05's miss. The top rebuilt on those views (T07a)
still missed hold at FF by 2.8 ps in revision A on ``out_credit[327]`` into
``u_quad2``. Its path shows why the margin must be larger than T05's miss:
the top's tree is balanced at SS, and its own registers sit behind chains of
small buffers whose delay falls faster at FF than the partitions' wire-heavy
clock paths, so at FF the top's registers are clocked about 55 ps ahead of
the partitions' flops::

    233.5   u_combine/rel_fire[27]$_SDFF_PP0_/CLK   (reference of the port budget)
    234.5 v u_quad2/out_credit[71]                 data arrival
    128.3 ^ u_quad2/core_clk                       partition clock pin
    101.1   library hold time                      from the quadrant's fast view
     -2.8   slack (VIOLATED)

R16 uses -35 ps, which leaves room for the 4 to 6 ps by which flat timing
reads a partition's hold worse than the partition alone.

============================  ===========  ===========  ===========
Figure                        R14          R15 (-20)    R16 (-35)
============================  ===========  ===========  ===========
Quadrant setup, SS (ps)       +43.7        +40.5        +29.8
Quadrant hold, FF (ps)        +7.6         +8.5         +8.2
Quadrant cells                29,368       29,022       29,226
Quadrant SRAM clock (ps)      up to +48.4  up to +11.7  up to +14.4
Front end setup, SS (ps)      +52.0        +72.7        +37.6
Front end hold, FF (ps)       +6.4         +9.9         +7.3
Front end cells               6,156        6,861        6,908
Top A hold, FF (ps)           -11.3 (T05)  -2.8         +4.0 (T07)
Top B hold, FF (ps)           +0.4 (T05)   +8.5         +9.7 (T07)
============================  ===========  ===========  ===========

Figures are the layout tool's, on its own extraction, after routing (0 router
violations, 0 overflow at every level). The SRAM clock figure is the
project's check on the routed partition at SS; the front end's register file
sits 13 ps before the mean. The R14 quadrant figures came from an older
netlist (before the changes of the second review), so the setup columns do
not compare cleanly.

Not checked here: the sign-off command's own timing of these layouts (whole
runs follow) and flat timing across the levels.
