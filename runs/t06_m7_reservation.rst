T06: a full third of M7 for the reservation, tried and not landed
=================================================================

The second review of the floorplan found the top's M7 reservation short of
a third. The outline is 315.36 um wide, 4,927.5 M7 tracks at 0.064 um, so a
third is 1,642.5 tracks. The 25 stripes of 64 tracks on a 12.288 um pitch
reserve 1,600 tracks (32.47%). The stripe count was set when the outline
was 309.744 um wide and did not follow it. The floorplan check accepted
anything within 3 points of a third, so it passed.

We derived the stripes from the die width (count = ceil(tracks / 3 / 64),
pitch = floor(tracks / count)), which gives 26 stripes on a 189-track pitch
(12.096 um), 1,664 tracks or 33.77%, with the M7 power straps in every other
free band. The check was made to fail below a third, and a kept bad case
that removes the easternmost stripe was seen to fail it. Both revisions
were rebuilt from the floorplan to GDS on the partitions' current views and
routed with 0 violations.

=============================  ==========  ==========  ==========  ==========
Figure                         A, before   A, 26       B, before   B, 26
                                           stripes                 stripes
=============================  ==========  ==========  ==========  ==========
Setup at SS after repair (ps)  +29.9       +28.1       +42.1       +3.7
Hold at FF after repair (ps)   -11.3       -9.6        +0.4        -13.4
=============================  ==========  ==========  ==========  ==========

The worst setup paths of the rebuilt layouts cross from ``csr_clk`` into
``core_clk`` through delay cells that hold repair added at global route
(``csr_wdata[0]`` to ``table_data_lo[31]`` through five in revision B).
These paths move with any change of routing. The "before" figures were made
on older partition views, which were rewritten since, so the comparison is
not clean, and the share of the change due to the stripes was not measured.

Because revision B's hold got worse by 13.8 ps, the change was not
committed. The reservation stays at 32.47%, open in the design review
record (DR-16). The next step is to rebuild the 25-stripe layout on the
current partition views, to separate the two causes, and to keep the
crossing paths out of hold repair's delay cells.
