R18: partitions on the RTL with the order and credit fixes
==========================================================

The fixes of DR-19 (order within a flow) and DR-20 (credit after an early
free) change both partitions: the front end keeps each held entry's flow
and sends its predecessor on ``alloc_pred``, and the quadrant keeps a wait
bit per entry and masks the credit of the VL it has just accepted. Both
partitions were taken from synthesis to views on the RTL of commit 266e072,
at four threads, in a build of their own.

================================  ================  ================
Figure (flow)                     Quadrant          Front end
================================  ================  ================
Cells after synthesis             26,804 (25,717)   5,893 (3,913)
Registers                         4,174 (3,880)     1,927 (1,249)
Outline (um)                      271.674 x 52.92   46.602 x 59.4
                                  (265.626)         (33.804)
Utilization at the floorplan      52.19%            53.86%
Setup slack at SS (ps)            +35.8             +57.4
Hold slack at FF (ps)             +5.8              +6.2
Router violations                 0                 289
================================  ================  ================

Figures in brackets are those of R16. The front end grows by half, most of
it the 640 flops that hold the entries' flows, and the outline follows the
54% utilization target, so the front end is 12.8 um wider. The top's die
grows with it to 343.0 um (324.0 before), which moves the M7 stripes, the
M9 straps and the bumps along x.

The front end's detailed route stopped with 289 violations, all on M4 and
M5 (155 metal spacing, 71 shorts, 55 end-of-line), in a column at x = 37.6
um where the router reports pins hemmed in by obstructions or supply
wires. The wider outline moved the register file and the straps against
the pins of the cells there; the floorplan needs a look before the next
run. The quadrant routed clean.

Not run on this RTL: the partitions' whole sign-off, the top's layout and
sign-off. The sign-off results of the README stand for the RTL of the
freeze with the top's later flow changes (runs T12, R17).
