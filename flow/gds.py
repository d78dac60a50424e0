# GDS of a routed partition: the DEF streamed with the platform's layer map, the cells'
# layouts merged in, and pin shapes copied to the drawn layers.
import sys
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
# Cells are left empty here and take their drawn layout from the cell libraries below.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)

# CELL LAYOUTS
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for library in cells.split():
    layout.read(library, merge)

top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in {def_file}")
unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top_cell.cell_index()]
for index in unused:
    layout.delete_cell_rec(index)
print(f"gds: {len(unused)} library cells that the partition does not use left out")
empty = sorted(layout.cell(index).name for index in top_cell.called_cells()
               if layout.cell(index).is_empty())
# The SRAM stand-ins have no layout and stay black boxes.
missing = [name for name in empty if not name.startswith("fake")]
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout, such as {missing[:5]}")
print(f"gds: {len(empty)} empty cells kept as black boxes: {empty}")

# PINS ON THE DRAWN LAYERS
# The DEF reader puts the partition's pins on datatype 251 only; a copy on datatype 0 lets the
# top's wires end on drawn metal.
copied = 0
for number in (19, 20, 30, 40, 50, 60, 70, 80, 90):
    pin = layout.find_layer(number, 251)
    if pin is None:
        continue
    drawn = layout.layer(number, 0)
    region = pya.Region(top_cell.shapes(pin)).merged()
    top_cell.shapes(drawn).insert(region)
    copied += region.count()
print(f"gds: {copied} pin shapes copied to the drawn layers")

layout.write(gds)
print(f"gds: wrote {gds}")
