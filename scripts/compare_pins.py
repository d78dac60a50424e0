#!/usr/bin/env python3
"""Compare the signal pins of revision B's DEF with revision A's.

    compare_pins.py A.def B.def [--edits FILE]

West, east and south pins must keep name, layer, place and shape. North pins must keep their
layers and their order from west to east, on B's north edge. The outline keeps its west, east
and south edges, and its north edge moves in by 5% of A's height. --edits applies the moves of
a test file to B's pins first, to see the comparison fail.
"""
import re
import sys

CUT = 0.05
EDGES = ("west", "east", "south", "north")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nPINS \d+ ;\n(.*?)\nEND PINS", text, re.S)
    if not section:
        raise SystemExit(f"PINS FAIL: no PINS section in {path}")
    pins = {}
    for entry in section.group(1).split(";\n"):
        head = re.match(r"\s*- (\S+) \+ NET", entry)
        if not head or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not place:
            raise SystemExit(f"PINS FAIL: pin {head.group(1)} of {path} has no layer or place")
        pins[head.group(1)] = {
            "layer": layer.group(1),
            "shape": tuple(int(v) for v in layer.groups()[1:]),
            "x": int(place.group(1)),
            "y": int(place.group(2)),
            "orient": place.group(3),
        }
    return units, die, pins


def edge_of(pin, die):
    """The edge that the pin's shape touches (pins are placed unrotated, N)."""
    x0, y0, x1, y1 = die
    left, bottom, right, top = pin["shape"]
    if pin["x"] + left <= x0:
        return "west"
    if pin["x"] + right >= x1:
        return "east"
    if pin["y"] + bottom <= y0:
        return "south"
    if pin["y"] + top >= y1:
        return "north"
    return "inside"


def apply_edits(pins, path):
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "move":
                pins[words[1]]["x"] += int(words[2])
                pins[words[1]]["y"] += int(words[3])
            elif words[0] == "layer":
                pins[words[1]]["layer"] = words[2]
            elif words[0] == "swap":
                first, second = pins[words[1]], pins[words[2]]
                pins[words[1]], pins[words[2]] = second, first
            else:
                raise SystemExit(f"PINS FAIL: unknown edit {line.strip()}")


def main():
    args = sys.argv[1:]
    edits = None
    if "--edits" in args:
        at = args.index("--edits")
        edits = args[at + 1]
        del args[at:at + 2]
    units_a, die_a, pins_a = read_def(args[0])
    units_b, die_b, pins_b = read_def(args[1])
    if edits:
        apply_edits(pins_b, edits)
    faults = []
    if units_a != units_b:
        faults.append(f"outline: units {units_a} and {units_b}")

    # OUTLINE
    height_a = die_a[3] - die_a[1]
    cut = die_a[3] - die_b[3]
    if die_a[:3] != die_b[:3]:
        faults.append(f"outline: west, south or east edge moved ({die_a} against {die_b})")
    if abs(cut - CUT * height_a) > 1:
        faults.append(f"outline: north edge moved by {cut / units_a:.3f} um, not {CUT * height_a / units_a:.3f}")

    # PIN SETS
    if set(pins_a) != set(pins_b):
        for name in sorted(set(pins_a) ^ set(pins_b)):
            faults.append(f"pins: {name} is in one revision only")

    # KEPT EDGES
    counts = dict.fromkeys(EDGES, 0)
    north_a, north_b = [], []
    for name in sorted(set(pins_a) & set(pins_b)):
        a, b = pins_a[name], pins_b[name]
        edge = edge_of(a, die_a)
        if edge == "inside":
            faults.append(f"pins: {name} of revision A is not on an edge")
            continue
        counts[edge] += 1
        if edge == "north":
            north_a.append((a["x"], name, a["layer"]))
            north_b.append((b["x"], name, b["layer"]))
            if edge_of(b, die_b) != "north":
                faults.append(f"north: {name} is not on the north edge of revision B")
            continue
        for key in ("layer", "shape", "x", "y", "orient"):
            if a[key] != b[key]:
                faults.append(f"{edge}: {name} {key} {a[key]} against {b[key]}")
                break

    # NORTH ORDER AND LAYERS
    order_a = [(name, layer) for _, name, layer in sorted(north_a)]
    order_b = [(name, layer) for _, name, layer in sorted(north_b)]
    if order_a != order_b:
        first = next(i for i, (pa, pb) in enumerate(zip(order_a, order_b)) if pa != pb)
        faults.append(f"north: order or layer differs from pin {first}: {order_a[first]} against {order_b[first]}")

    print(f"compared {len(pins_a)} signal pins: " + ", ".join(f"{counts[e]} {e}" for e in EDGES))
    print(f"outline: A {die_a[2] / units_a:.3f} x {height_a / units_a:.3f} um, B north edge {cut / units_a:.3f} um lower")
    for fault in faults[:40]:
        print(f"PINS FAIL: {fault}")
    if len(faults) > 40:
        print(f"PINS FAIL: {len(faults) - 40} more")
    if faults:
        print(f"PINS FAIL ({len(faults)})")
        return 1
    print("PINS PASS: west, east and south pins identical, north pins in the same order and layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
