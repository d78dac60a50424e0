T10: the top rebuilt with the grid's via stacks at a wider cut pitch
=====================================================================

Run T09 found 14,861 V6 spacing markers in the top's power grid: the via
stacks from the M2 rails to the M7 straps used the default cut pitch, 34
nm between V6 cuts against the rule's 45 nm. The stacks now take a cut
pitch of 0.078 um, as the partitions' M6 to M7 vias already did (commit
d9c3a1a). Both revisions were rebuilt from the floorplan in a scratch
folder, copied into the build, where ``make`` found every stage up to
date, and timed flat.

=============================  ============  ============  ============  ============
Figure (flow)                  A, T08        A, T10        B, T08        B, T10
=============================  ============  ============  ============  ============
Own cells                      13,193        13,698        13,369        13,029
Routed setup, SS (ps)          +16.7         +103.7        +26.3         +65.3
Routed hold, FF (ps)           +7.1          +8.5          +10.2         +8.7
Router violations              0             0             0             0
Flat setup, SS (ps)            +16.7         +37.4         +26.3         +37.5
Flat hold, FF (ps)             +7.1          +8.3          +9.4          +8.7
=============================  ============  ============  ============  ============

Flat timing passes every mode and corner in both revisions; its worst
setup now lies inside the partitions. The setup paths of T08 through hold
cells on the CSR block's crossing did not come back: placement changed
with the grid and the hold repair put its cells elsewhere, which shows
how loosely those paths are held.

Global route left no overflow; 42 (A) and 173 (B) gcell edges passed the
adjusted capacity, all with free tracks. The top's views were written
again from these layouts.
