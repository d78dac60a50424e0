#!/usr/bin/env python3
"""Open the reserved M7 stripes in the top's abstract.

    handoff_abstract.py ABSTRACT.lef ROUTED.def > OUT.lef

The abstract blocks every layer over the whole die. The chip routes its crossbar buses over the
slice in the M7 stripes that the top keeps free, so M7 is blocked only between them. The stripes
are the routed database's M7 blockages.
"""
import re
import sys


def stripes_of(def_path):
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if not section:
        sys.exit(f"handoff_abstract: no blockages in {def_path}")
    stripes = []
    for x0, y0, x1, y1 in re.findall(r"LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
        if int(y0) > die[1] or int(y1) < die[3]:
            sys.exit(f"handoff_abstract: an M7 blockage at x {int(x0) / units} um does not span the die")
        stripes.append((int(x0) / units, int(x1) / units))
    if not stripes:
        sys.exit(f"handoff_abstract: no M7 blockage in {def_path}")
    return sorted(stripes), [value / units for value in die]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    stripes, die = stripes_of(sys.argv[2])
    with open(sys.argv[1]) as handle:
        lef = handle.read()
    whole = re.compile(r"(\n(\s*)LAYER M7 ;\n)(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;\n")
    found = [match for match in whole.finditer(lef) if lef.rfind("\n  OBS", 0, match.start()) > lef.rfind("\n  PIN", 0, match.start())]
    if len(found) != 1:
        sys.exit(f"handoff_abstract: {len(found)} M7 obstructions in {sys.argv[1]}, not one")
    match = found[0]
    box = [float(value) for value in match.groups()[3:]]
    if any(abs(a - b) > 0.001 for a, b in zip(box, die)):
        sys.exit(f"handoff_abstract: the M7 obstruction {box} is not the die {die}")

    # Blocked bands between the stripes and beside the outer ones
    edges = [die[0]] + [edge for stripe in stripes for edge in stripe] + [die[2]]
    rects = "".join(f"{match.group(3)}RECT  {left:g} {die[1]:g} {right:g} {die[3]:g} ;\n"
                    for left, right in zip(edges[0::2], edges[1::2]) if right > left)
    sys.stdout.write(lef[:match.start()] + match.group(1) + rects + lef[match.end():])
    print(f"handoff_abstract: M7 open in {len(stripes)} stripes", file=sys.stderr)


if __name__ == "__main__":
    main()
