# The first scan flop's scan enable is tied low, so it loads its functional input in shift.
0,/\.SE([^)]*)/s//.SE(1'b0)/
