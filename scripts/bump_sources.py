#!/usr/bin/env python3
"""Print the [power] sources of the top's bumps on its M9 straps, for signoff/mcf_slice.toml.

    bump_sources.py PLACED.def QUADRANT.lef

The bumps stand in rows across the die, one row level with the centre of each quadrant, where
the sign-off drop analysis draws the quadrant's current. In a row, VDD bumps stand on every
other VDD strap pair and VSS bumps on the pairs between, so the two rails alternate about
25 um apart and each rail's bumps are about 49 um apart. Each bump is five points on its strap
under a 16 um pad. Rows must stop 12 um short of revision B's north edge, so that both
revisions take the same list.
"""
import re
import sys

PAD_POINTS = (-8.0, -4.0, 0.0, 4.0, 8.0)
REVISION_B_CUT = 0.05
NORTH_CLEARANCE = 12.0


def straps(text, units):
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS") + 1]
    found = {}
    for net in ("VDD", "VSS"):
        body = re.search(r"\n\s*- %s .*?;\n" % net, section, re.S)
        if not body:
            sys.exit(f"bump_sources: no special net {net}")
        xs = sorted({int(x) / units for x in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( \d+ \d+ \)", body.group(0))})
        if not xs:
            sys.exit(f"bump_sources: no M9 strap on {net}")
        found[net] = xs
    return found


def quadrant_rows(text, units, lef_path):
    with open(lef_path) as handle:
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read())
    if not size:
        sys.exit(f"bump_sources: no SIZE in {lef_path}")
    height = float(size.group(2))
    origins = re.findall(r"- u_quad\d+ mcf_quadrant \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) N", text)
    if len(origins) != 4:
        sys.exit(f"bump_sources: found {len(origins)} quadrants placed unrotated, not 4")
    return sorted(int(y) / units + height / 2.0 for _, y in origins)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_height = int(re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text).group(1)) / units
    top = die_height * (1.0 - REVISION_B_CUT) - NORTH_CLEARANCE
    rows = quadrant_rows(text, units, sys.argv[2])
    if rows[-1] + max(PAD_POINTS) > top:
        sys.exit(f"bump_sources: the row at {rows[-1]:.2f} um does not fit under revision B's edge")
    found = straps(text, units)
    first = {"VDD": 0, "VSS": 1}
    print("[power]")
    for net, xs in found.items():
        points = [f'["M9", {x:.3f}, {y + d:.2f}]' for y in rows for x in xs[first[net]::2] for d in PAD_POINTS]
        print(f"sources.{net} = [" + ", ".join(points) + "]")


if __name__ == "__main__":
    main()
