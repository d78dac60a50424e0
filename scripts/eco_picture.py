"""Picture of an ECO: the die, the partitions and the released top's cells, with the cells
that the ECO added drawn large in red.

    $PYTHON_EXE scripts/eco_picture.py START.def ECO.def LEF... --out IMAGE.png
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS", start)
    cells = {}
    for found in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text[start:end]):
        name, master, x, y, orient = found.groups()
        cells[name] = (master, float(x) / units, float(y) / units, orient)
    if not cells:
        sys.exit(f"eco_picture: no placed component in {path}")
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = lef_sizes(args.lefs)
    _, released = components(args.start)
    die, cells = components(args.eco)
    fill = re.compile(r"(FILLER|DECAP|TAPCELL)")
    added = [name for name in cells if name not in released and not fill.match(cells[name][0])]
    if not added:
        sys.exit("eco_picture: the ECO adds no cell")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    outline = layout.layer(1, 0)
    blocks = layout.layer(2, 0)
    logic = layout.layer(3, 0)
    patch = layout.layer(4, 0)

    def box(x, y, w, h):
        return db.DBox(x, y, x + w, y + h)

    top.shapes(outline).insert(db.DBox(*die))
    for name, (master, x, y, orient) in cells.items():
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        if name in added:
            continue
        if width > 20 or height > 20:
            top.shapes(blocks).insert(box(x, y, width, height))
        elif not fill.match(master):
            top.shapes(logic).insert(box(x, y, width, height))
    for name in added:
        master, x, y, _ = cells[name]
        top.shapes(patch).insert(box(x - 1.0, y - 1.0, 2.0, 2.0))

    view = lay.LayoutView()
    view.load_layout_cell = None
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("eco").cell_index(), index)
    styles = {(1, 0): (0x000000, 0x000000, 1), (2, 0): (0x9090a0, 0xd8d8e0, 0), (3, 0): (0x70a070, 0x70a070, 0),
              (4, 0): (0xe00000, 0xe00000, 0)}
    for (layer, datatype), (frame, fill, pattern) in styles.items():
        properties = lay.LayerProperties()
        properties.source = f"{layer}/{datatype}@1"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"eco_picture: {len(added)} added cells of {len(cells)} drawn in {args.out}")


if __name__ == "__main__":
    main()
