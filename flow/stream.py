import re
import sys

import pya

# Run by KLayout with -rd def_file=... out=... platform=... sensor_lef=...
LEFS = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",  # noqa: F821
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",  # noqa: F821
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",  # noqa: F821
    f"{platform}/lef/fakeram_256x64.lef",  # noqa: F821
    f"{platform}/lef/fakeram_256x128.lef",  # noqa: F821
    sensor_lef,  # noqa: F821
]
CELL_GDS = [
    f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds",  # noqa: F821
    f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds",  # noqa: F821
]

# The SRAMs and the sensor have no layout in the kit, so they stay empty
# cells that carry only their name and outline.
BLACK_BOXES = re.compile(r"^(fakeram_256x(64|128)|thermal_sensor)$")

# LAYER MAP AND READER SETTINGS
# The kit's technology file gives the layer map. Its LEF list is relative to
# the flow's own folder, so the LEFs are named here with full paths.
tech = pya.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")  # noqa: F821
options = tech.load_layout_options
options.lefdef_config.lef_files = LEFS
options.lefdef_config.macro_resolution_mode = 1

# DEF AND CELL LAYOUTS
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.top_cell()
design = top.name
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in CELL_GDS:
    layout.read(gds)

# TOP CELL ALONE
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not BLACK_BOXES.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

result.write(out)  # noqa: F821
print(f"stream: {design} written to {out} with {result.cells()} cells")  # noqa: F821
