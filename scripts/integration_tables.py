#!/usr/bin/env python3
"""Write the layout tables of the integration notes from the hand-off views and routed layouts.

    integration_tables.py RUN BUILD TECH_LEF > doc/integration_layout.rst

RUN names the run whose layouts BUILD holds. The tables are read from the pin files, the routed
DEF of each revision, the top's Liberty views, the timing view check's reports, the bump points
of signoff/mcf_slice.toml and the port budgets of signoff/mcf_slice.limits.toml.
"""
import fnmatch
import re
import sys
import textwrap
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from model_wrapper import read_view  # noqa: E402

REVISIONS = (("A", "mcf_slice"), ("B", "mcf_slice_b"))
INTERFACES = (
    ("desc_*", "descriptor links"),
    ("out_*", "output links"),
    ("disp_*", "dispatch"),
    ("axil_*", "AXI4-Lite"),
    ("*_clk", "clocks"),
    ("*_rst_n", "resets"),
    ("scan_*", "scan"),
)
EDGES = ("west", "east", "south", "north")
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
PAD_POINTS = 5


def fail(message):
    sys.exit(f"integration_tables: {message}")


def table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


def interface_of(name):
    return next((label for pattern, label in INTERFACES if fnmatch.fnmatchcase(name, pattern)), "other")


def read_pins(path):
    if not path.is_file():
        fail(f"{path} is missing (make handoff)")
    die = None
    pins = []
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:2] == ["#", "die"]:
            die = [float(value) for value in words[2:]]
        elif words and words[0] != "#" and words[0] != "name":
            name, direction, edge, layer, x, y, width, height = words
            pins.append({"name": name, "edge": edge, "layer": layer, "x": float(x), "y": float(y),
                         "width": float(width), "height": float(height)})
    if die is None or not pins:
        fail(f"{path} has no die line or no pins")
    return die, pins


def read_def(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    blockages = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    stripes = sorted((int(x0) / units, int(x1) / units) for x0, _, x1, _ in
                     re.findall(r"LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1) if blockages else ""))
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS") + 1]
    straps = {}
    for net in ("VDD", "VSS"):
        body = re.search(r"\n\s*- %s .*?;\n" % net, special, re.S)
        if not body:
            fail(f"no special net {net} in {path}")
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(M[789]) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", body.group(0)):
            if width == "0":
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            vertical = x0 == x1
            at = int(x0) / units if vertical else int(y0) / units
            straps.setdefault((layer, net, int(width) / units, "vertical" if vertical else "horizontal"), set()).add(at)
    return stripes, straps


def clock_tree_paths(view):
    """First value of each clock pin's min and max clock tree path, at the sharpest slew at the pin."""
    if not view.is_file():
        fail(f"{view} is missing (make handoff)")
    text = view.read_text()
    found = {}
    for clock in ("core_clk", "csr_clk"):
        block = re.search(r'\n    pin\("%s"\) \{(.*?)\n    \}' % clock, text, re.S)
        if not block:
            fail(f"no pin {clock} in {view}")
        for kind in ("min", "max"):
            value = re.search(r"timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\) \{[^}]*?values\(\"([-0-9.]+)" % kind, block.group(1))
            if not value:
                fail(f"no {kind}_clock_tree_path at {clock} in {view}")
            found[(clock, kind)] = float(value.group(1))
    return found


def model_report(path):
    if not path.is_file():
        fail(f"{path} is missing (make model-check-LEVEL)")
    text = path.read_text()
    references = {(corner, clock, check): float(value) for corner, clock, check, value in
                  re.findall(r"corner (\w+): (\w+) input (\w+) budgets from ([-0-9.]+) ps", text)}
    differences = [float(value) for row in re.findall(r"^(?:slow|fast) .*$", text, re.M)
                   for value in row.split()[7:9]]
    verdict = text.strip().splitlines()[-1]
    return references, differences, verdict


def main():
    if len(sys.argv) != 4:
        fail(__doc__)
    run, build, tech_lef = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    with open("signoff/mcf_slice.limits.toml", "rb") as handle:
        limits = tomllib.load(handle)
    with open("signoff/mcf_slice.toml", "rb") as handle:
        config = tomllib.load(handle)
    pitch = float(re.search(r"\nLAYER M7\b.*?PITCH ([0-9.]+)", tech_lef.read_text(), re.S).group(1))

    out = [f".. Written by scripts/integration_tables.py from the layouts of run {run} (make integration-tables).", ""]

    # OUTLINES
    pins = {}
    dies = {}
    layouts = {}
    for revision, level in REVISIONS:
        dies[revision], pins[revision] = read_pins(build / "handoff" / level / "mcf_slice_pins.txt")
        layouts[revision] = read_def(build / level / "eco" / "eco.def")
    rows = []
    for revision, _ in REVISIONS:
        x0, y0, x1, y1 = dies[revision]
        rows.append([revision, f"{x1 - x0:.3f} x {y1 - y0:.3f}", f"{(x1 - x0) * (y1 - y0):,.1f}", f"{y1:.3f}"])
    out += paragraph(f"Outline of each revision, with the origin at the south-west corner (run {run}):")
    out += table(["Revision", "Die (um)", "Area (um2)", "North edge y (um)"], rows)

    # PINS
    groups = {}
    for pin in pins["A"]:
        groups.setdefault((EDGES.index(pin["edge"]) if pin["edge"] in EDGES else 9, interface_of(pin["name"])), []).append(pin)
    rows = []
    for (edge_index, interface), members in sorted(groups.items()):
        edge = EDGES[edge_index] if edge_index < len(EDGES) else "none"
        along = "y" if edge in ("west", "east") else "x"
        layers = {}
        for pin in members:
            layers.setdefault(pin["layer"], []).append(pin)
        shapes = sorted({f"{pin['layer']} {pin['width']:g} x {pin['height']:g}" for pin in members})
        rows.append([edge, interface, len(members), ", ".join(f"{layer} {len(group)}" for layer, group in sorted(layers.items())),
                     f"{along} {min(pin[along] for pin in members):.3f} to {max(pin[along] for pin in members):.3f}",
                     ", ".join(shapes)])
    out += paragraph(f"Signal pins of revision A by edge (run {run}). Positions are the lower left corners of the "
                     "shapes, and the pin file of each revision lists every pin.")
    out += table(["Edge", "Interface", "Pins", "Layers", "Along the edge (um)", "Shapes (um)"], rows)
    kept = lambda revision: sorted((pin["name"], pin["layer"], pin["x"], pin["y"]) for pin in pins[revision] if pin["edge"] != "north")
    if kept("A") != kept("B"):
        fail("the west, east and south pins of revisions A and B differ (make compare-pins-route)")
    north_a = sorted(pin["y"] for pin in pins["A"] if pin["edge"] == "north")
    north_b = sorted(pin["y"] for pin in pins["B"] if pin["edge"] == "north")
    out += paragraph(f"In revision B the north pins stand at y {north_b[0]:.3f} um, {north_a[0] - north_b[0]:.3f} um lower "
                     "than in revision A, and the other pins are where they are in revision A.")

    # M7 RESERVATION
    out += [".. part: grid", ""]
    stripes = layouts["A"][0]
    if stripes != layouts["B"][0]:
        fail("the M7 stripes of revisions A and B differ")
    if not stripes:
        fail("no M7 stripes in the routed DEF")
    width = stripes[0][1] - stripes[0][0]
    spacing = sorted({round(b[0] - a[0], 3) for a, b in zip(stripes, stripes[1:])})
    die_width = dies["A"][2] - dies["A"][0]
    share = len(stripes) * width / die_width
    out += paragraph(f"Reserved M7 stripes, the same in both revisions (run {run}). There are {len(stripes)} stripes of "
                     f"{width:.3f} um ({width / pitch:.0f} tracks), {' or '.join(f'{value:.3f}' for value in spacing)} um apart "
                     f"over the whole height, which take {len(stripes) * width / pitch:,.0f} of the die's "
                     f"{die_width / pitch:,.1f} M7 tracks ({100 * share:.2f}%).")
    third = (len(stripes) + 2) // 3
    rows = []
    for index in range(third):
        row = []
        for column in range(3):
            number = index + column * third
            row += [number, f"{stripes[number][0]:.3f}", f"{stripes[number][1]:.3f}"] if number < len(stripes) else ["", "", ""]
        rows.append(row)
    out += table(["Stripe", "From x", "To x", "Stripe", "From x", "To x", "Stripe", "From x", "To x"], rows)

    # GRID
    rows = []
    for (layer, net, strap, direction), places in sorted(layouts["A"][1].items()):
        places = sorted(places)
        steps = sorted({round(b - a, 3) for a, b in zip(places, places[1:])})
        axis = "x" if direction == "vertical" else "y"
        rows.append([layer, net, direction, f"{strap:g}", len(places), f"{axis} {places[0]:.3f}",
                     ", ".join(f"{step:g}" for step in steps[:3]) + (" and more" if len(steps) > 3 else "")])
    out += paragraph(f"Power straps of the top on M7 to M9 in revision A (run {run}). Revision B has the same straps, "
                     "cut at its north edge.")
    out += table(["Layer", "Net", "Direction", "Width (um)", "Straps", "First at (um)", "Spacing (um)"], rows)

    # BUMPS
    rows = {}
    for net in ("VDD", "VSS"):
        points = config["power"]["sources"][net]
        if len(points) % PAD_POINTS:
            fail(f"{net}'s bump points do not come in groups of {PAD_POINTS}")
        for first in range(0, len(points), PAD_POINTS):
            group = points[first:first + PAD_POINTS]
            centre = round(sum(point[2] for point in group) / PAD_POINTS, 2)
            rows.setdefault(centre, {"VDD": [], "VSS": []})[net].append(group[0][1])
    out += paragraph("Bump sites on the M9 straps, in both revisions. Each is the centre of the points that the drop "
                     "analysis feeds.")
    out += table(["Row y (um)", "VDD bumps at x (um)", "VSS bumps at x (um)"],
                 [[f"{y:.2f}", ", ".join(f"{x:.3f}" for x in row["VDD"]), ", ".join(f"{x:.3f}" for x in row["VSS"])]
                  for y, row in sorted(rows.items())])

    # CLOCKS AT THE PORTS
    out += [".. part: clocks", ""]
    rows = []
    for revision, level in REVISIONS:
        paths = {corner: clock_tree_paths(build / "handoff" / level / f"mcf_slice_{corner}.lib") for corner, _ in CORNERS}
        for clock in ("core_clk", "csr_clk"):
            rows.append([revision, clock] + [f"{paths[corner][(clock, 'min')]:.1f} to {paths[corner][(clock, 'max')]:.1f}"
                                             for corner, _ in CORNERS])
    out += paragraph(f"Insertion delay from each clock pin to the registers in ps, as the clock tree paths of the "
                     f"Liberty views give it at the sharpest slew at the pin (run {run}):")
    out += table(["Revision", "Clock"] + [label for _, label in CORNERS], rows)

    # PORT BUDGETS
    out += [".. part: budgets", ""]
    _, ports, bits = read_view(build / "handoff" / "mcf_slice" / "mcf_slice_slow.lib")
    rows = []
    for entry in limits["timing"]["port"]:
        if "func" not in entry.get("modes", []) or entry["name"] == "*" or entry["name"].startswith("scan"):
            continue
        clocks = sorted({bit["clock"] for name, bit in bits.items() if fnmatch.fnmatchcase(name, entry["name"]) and bit["clock"]})
        label = interface_of(entry["name"].replace("*", "x"))
        rows.append([label, f"``{entry['name']}``", ", ".join(clocks),
                     f"{entry['input_ns'][1] * 1000:.0f}" if "input_ns" in entry else "",
                     f"{entry['output_ns'][1] * 1000:.0f}" if "output_ns" in entry else ""])
    out += paragraph("Port budgets in ps. Each is the latest input or output delay, counted from the mean clock "
                     "arrival at the registers.")
    out += table(["Interface", "Ports", "Clock", "Input", "Output"], rows)

    rows = []
    verdicts = []
    for revision, level in REVISIONS:
        references, differences, verdict = model_report(build / "handoff" / "model" / level / "report.txt")
        for corner, label in (("slow", "SS"), ("fast", "FF")):
            rows.append([revision, label] + [f"{references[(corner, clock, 'hold')]:.1f} to {references[(corner, clock, 'setup')]:.1f}"
                                             for clock in ("core_clk", "csr_clk")])
        verdicts.append(f"{min(differences):+.1f} to {max(differences):+.1f} ps in revision {revision}")
        if not verdict.startswith("MODEL PASS"):
            fail(f"the timing view check of {level} did not pass")
    out += paragraph(f"Where flat timing places the budgets, as the mean clock arrival over every register of the "
                     f"slice after the clock edge at the pin, early to late, in ps (run {run}):")
    out += table(["Revision", "Corner", "core_clk", "csr_clk"], rows)
    out += paragraph(f"At every budgeted port the Liberty view's slack differs from flat timing's by "
                     f"{' and '.join(verdicts)} (run {run}).")
    print("\n".join(out).rstrip())


if __name__ == "__main__":
    main()
