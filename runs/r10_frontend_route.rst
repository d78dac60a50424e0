R10: the front end routed
=========================

The front end at 33.804 x 59.4 um went through the new stages of commit
c3a1683: clock tree with the register file on the register tree, repair at
SS and FF, shift-mode hold, global route, detailed route and fill, then
extraction, GDS and views.

=========  ========  ========  =========  ==========  =====  ======  ============
Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow    DRC    Cells   Utilization
=========  ========  ========  =========  ==========  =====  ======  ============
place      +65.0     0         -7.3       n/a         n/a    4,228   53.84%
cts        +66.9     0         +8.0       n/a         n/a    5,407   60.27%
groute     +69.4     0         +8.1       0           n/a    6,173   63.19%
route      +76.2     0         +7.4       0           0      6,173   63.19%
=========  ========  ========  =========  ==========  =====  ======  ============

WNS is at SS and hold the worse of SS and FF; after routing they come from
the router's own extraction.

At the first clock tree the register file's clock pins hung directly on a
leaf net of 26 flops. Their 50 fF gave a 217 ps slew at ``rclk``, and with two
hold cells on the read address the path missed by 13.4 ps::

    hold1146/Y (HB2xp67_ASAP7_75t_R)      97.5 1359.1 ^
    u_queue_ram.u_regfile/raddr_in[1]      0.7 1359.8 ^
    -13.4   slack (VIOLATED)

A BUFx12f of its own for the macro, and a second setup pass after hold
repair, took the tree stage to +54.8 ps.

Most of the 1,900 cells added after placement are hold cells. The 816
descriptor inputs have a minimum input delay of 0 and go straight to their
skid registers, so each needs about 16 ps (8 ps of uncertainty and the 8 ps
margin) and got one delay cell, and the shift paths took 61 more.

The router left two markers in a trial build, where the register file's
``rdata_out[16]`` and ``wdata_in[27]`` lie in line with the macro's own M4
supply rails, 24 nm from their ends. The routes of this run had none.
