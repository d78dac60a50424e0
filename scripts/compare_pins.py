#!/usr/bin/env python3
"""Compare revision B's pin placement file with revision A's.

    compare_pins.py A_PINS B_PINS

West, east and south pins must keep name, direction, layer, position and size. North pins must
keep their layers and their order from west to east, on B's north edge. The outline keeps its
west, east and south edges, and its north edge moves in by 5% of A's height.
"""
import sys

CUT = 0.05
EDGES = ("west", "east", "south", "north")
COLUMNS = ["name", "direction", "edge", "layer", "x", "y", "width", "height"]
TOLERANCE = 0.0005  # um, half the file's last digit


def read_pins(path):
    die = None
    pins = {}
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                if len(words) == 6 and words[1] == "die":
                    die = [float(value) for value in words[2:]]
                continue
            if not header:
                if words != COLUMNS:
                    raise SystemExit(f"PINS FAIL: {path}:{number}: columns {words}, not {COLUMNS}")
                header = True
                continue
            if len(words) != len(COLUMNS):
                raise SystemExit(f"PINS FAIL: {path}:{number}: line not understood: {line.strip()}")
            row = dict(zip(COLUMNS, words))
            try:
                for key in ("x", "y", "width", "height"):
                    row[key] = float(row[key])
            except ValueError:
                raise SystemExit(f"PINS FAIL: {path}:{number}: pin {row['name']} has no shape")
            pins.setdefault(row["name"], []).append(row)
    if die is None or not header:
        raise SystemExit(f"PINS FAIL: {path} has no die line or no column line")
    if not pins:
        raise SystemExit(f"PINS FAIL: {path} lists no pin")
    return die, pins


def same(first, second):
    return abs(first - second) <= TOLERANCE


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    die_a, pins_a = read_pins(sys.argv[1])
    die_b, pins_b = read_pins(sys.argv[2])
    faults = []

    # OUTLINE
    height_a = die_a[3] - die_a[1]
    cut = die_a[3] - die_b[3]
    if not all(same(a, b) for a, b in zip(die_a[:3], die_b[:3])):
        faults.append(f"outline: west, south or east edge moved ({die_a} against {die_b})")
    if abs(cut - CUT * height_a) > 0.001:
        faults.append(f"outline: north edge moved by {cut:.3f} um, not {CUT * height_a:.3f}")

    # PIN SETS
    for name in sorted(set(pins_a) ^ set(pins_b)):
        faults.append(f"pins: {name} is in one revision only")

    # KEPT EDGES
    counts = dict.fromkeys(EDGES, 0)
    north_a, north_b = [], []
    for name in sorted(set(pins_a) & set(pins_b)):
        shapes_a, shapes_b = pins_a[name], pins_b[name]
        edge = shapes_a[0]["edge"]
        if edge not in EDGES or any(shape["edge"] != edge for shape in shapes_a):
            faults.append(f"pins: {name} of revision A is not on one edge")
            continue
        counts[edge] += 1
        if shapes_a[0]["direction"] != shapes_b[0]["direction"]:
            faults.append(f"{edge}: {name} direction {shapes_a[0]['direction']} against {shapes_b[0]['direction']}")
        if edge == "north":
            north_a += [(shape["x"], name, shape["layer"]) for shape in shapes_a]
            north_b += [(shape["x"], name, shape["layer"]) for shape in shapes_b]
            if any(shape["edge"] != "north" for shape in shapes_b):
                faults.append(f"north: {name} is not on the north edge of revision B")
            continue
        if len(shapes_a) != len(shapes_b):
            faults.append(f"{edge}: {name} has {len(shapes_a)} shapes against {len(shapes_b)}")
            continue
        for a, b in zip(sorted(shapes_a, key=lambda s: (s["x"], s["y"])), sorted(shapes_b, key=lambda s: (s["x"], s["y"]))):
            for key in ("edge", "layer", "x", "y", "width", "height"):
                differs = not same(a[key], b[key]) if isinstance(a[key], float) else a[key] != b[key]
                if differs:
                    faults.append(f"{edge}: {name} {key} {a[key]} against {b[key]}")
                    break

    # NORTH ORDER AND LAYERS
    order_a = [(name, layer) for _, name, layer in sorted(north_a)]
    order_b = [(name, layer) for _, name, layer in sorted(north_b)]
    if order_a != order_b:
        first = next((i for i, (pa, pb) in enumerate(zip(order_a, order_b)) if pa != pb), min(len(order_a), len(order_b)))
        faults.append(f"north: order or layer differs from pin {first}: {order_a[first:first + 2]} against {order_b[first:first + 2]}")

    print(f"compared {len(pins_a)} signal pins: " + ", ".join(f"{counts[e]} {e}" for e in EDGES))
    print(f"outline: A {die_a[2] - die_a[0]:.3f} x {height_a:.3f} um, B north edge {cut:.3f} um lower")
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
