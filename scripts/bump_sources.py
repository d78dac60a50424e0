#!/usr/bin/env python3
"""Print the [power] sources of the top's bumps on its M9 straps, for signoff/mcf_slice.toml.

    bump_sources.py PLACED.def

Bumps of each rail stand on every other M9 strap of that rail (about 49 um apart) and 50 um
apart along it, VSS rows half a pitch from VDD rows. Each bump is five points on its strap
under a 16 um pad. Rows stop 12 um short of revision B's north edge, so both revisions take
the same list.
"""
import re
import sys

PITCH_Y = 50.0
FIRST_Y = {"VDD": 20.0, "VSS": 45.0}
PAD_POINTS = (-8.0, -4.0, 0.0, 4.0, 8.0)
REVISION_B_CUT = 0.05


def straps(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    height = int(re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text).group(1)) / units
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
    return height, found


def main():
    height, found = straps(sys.argv[1])
    top = height * (1.0 - REVISION_B_CUT) - 12.0
    print("[power]")
    for net, xs in found.items():
        points = []
        for x in xs[::2]:
            y = FIRST_Y[net]
            while y <= top:
                points.extend(f'["M9", {x:.3f}, {y + d:.1f}]' for d in PAD_POINTS)
                y += PITCH_Y
        print(f"sources.{net} = [" + ", ".join(points) + "]")


if __name__ == "__main__":
    main()
