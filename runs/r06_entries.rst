R06: cell counts against ENTRIES
================================

The RTL of commit 581e15d was synthesized with ``ENTRIES`` at 16, 24 and 32
(a copy of the package under ``build/``, nothing committed). Synthesis only,
slow corner at 1,205 ps; every build met the clock by synthesis's estimate.
Cells are the synthesized netlist's, before scan and placement buffers; the
area holds the macros.

============  ==============  ==============  ==============
ENTRIES       mcf_quadrant    mcf_frontend    mcf_slice own
============  ==============  ==============  ==============
16            11,947 cells    3,737 cells     5,114 cells
              2,181 flops     1,214 flops     1,548 flops
              5,061 um2       893 um2         766 um2
24            19,835 cells    3,810 cells     6,878 cells
              3,040 flops     1,233 flops     2,060 flops
              5,974 um2       903 um2         1,025 um2
32            25,717 cells    3,913 cells     8,406 cells
              3,880 flops     1,249 flops     2,566 flops
              6,735 um2       917 um2         1,272 um2
============  ==============  ==============  ==============

The slice as a whole (four quadrants, the front end and the top) holds about
64,700 cells at 16 entries, 90,000 at 24 and 115,200 at 32. A quadrant grows
by about 860 cells and 85 flops per entry (the hold table and the 16
arbiters' request vectors); its macros stay at 3,511 um2. With scan flops
(about 10% more cell area) and 52% utilization at 47 um of height, its width
moves from about 220 um at 16 entries through 263 um at 24 to 300 um at 32,
which would take the outline from about 1.16:1 through 1.34:1 to 1.5:1 unless
the quadrant's height follows. Only ``ENTRIES`` = 24 was placed.
