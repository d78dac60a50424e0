#!/usr/bin/env python3
"""Print a row of runs/runs.csv from a level's placement summary.

    run_row.py RUN LEVEL BUILD COMMIT
"""
import os
import sys

run, level, build, commit = sys.argv[1:5]
figures = {}
with open(os.path.join(build, level, "place", "summary.txt")) as handle:
    for line in handle:
        key, value = line.split(None, 1)
        figures[key] = value.strip()
# Placement has no global route yet, so overflow and DRC count are not measured.
print(",".join([run, level, "place", figures["wns_ps"], figures["tns_ps"], figures["hold_ps"],
                "n/a", "n/a", figures["area_um2"], figures["cells"], commit]))
