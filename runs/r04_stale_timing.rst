R04: timing in the placement session did not match the saved database
=====================================================================

At commit 0c2a27c the top reported WNS -136.9 ps at the end of the placement
session, on the table window's read data into ``u_csr.u_regs.table_data_hi``.
The same DEF, read by OpenROAD in a new session with the same libraries and
constraints, gave +53.9 ps, and the endpoint itself +220.6 ps.

The scan chains are stitched by editing the database, and the repair that
followed in the same session worked from timing that did not match the
database it wrote. Placement is now three sessions: global placement and
stitching (``global.odb``), repair and detailed placement (``place.odb``),
then reports, the partitions' views and the landing checks from the saved
database. The figures in ``runs.csv`` come from that last session.

After the split, the top read -120.1 ps in the report session as well; the
difference from OpenROAD's +53.9 ps is the layout tool's wire estimate, which
leads wires round the partitions, where only two thirds of M7 are open. The
path is followed in R05.
