R01: flow bring-up on a stand-in quadrant
=========================================

Before the quadrant's RTL landed, the flow was brought up on a throw-away
netlist of the quadrant's ports (five table macros, a hold table of 24
entries, 16 arbiters; 19,937 cells after synthesis). It was built under
``build/`` and never committed.

The run found two faults of the flow itself, both fixed before any real run:

- The scan stitcher divided the flops by the number of port names in the
  chain list (four), not by the number of chains (two), so only half of the
  2,905 flops were chained. The landing check reported 1,451 unconstrained
  ``SI`` pins::

      Warning: There are 1451 unconstrained endpoints.
        a_c2[0]$_DFF_P_/SI

- The scan flops were created after the power grid's ``global_connect``, so
  their supply pins had no net. The landing check reported 5,810 supply pins
  without a net (``t_w$_DFF_P_/VDD has no supply net``). The floorplan now
  connects supplies again after the swap, and placement after repair.

=====================  ==========  ==========
Figure                 first run   after fix
=====================  ==========  ==========
flops on a chain       1,454       2,905
supply pins unjoined   5,810       0
placed WNS (ps)        not timed   +34.7
=====================  ==========  ==========

Not checked in this run: equivalence, early sign-off.
