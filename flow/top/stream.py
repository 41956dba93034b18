import os
import re
import sys

import klayout.db as db

def_file, part_lef, part_gds, gds_file = sys.argv[1:5]
top_name = "tle_top"
part_name = "tle_part"
platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

tech_lef = f"{platform}/lef/asap7_tech_1x_201209.lef"
lefs = [
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram7_128x64.lef",
    f"{platform}/lef/fakeram_256x64.lef",
    f"{platform}/lef/fakeregfile_64x64.lef",
    part_lef,
]
cell_gds = [
    f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_R_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# The kit has no layout for the memory models, so they stay empty cells
# that the checks judge by their LEF pins.
no_layout = re.compile(r"fakeram.*|fakeregfile.*")

# Every LEF is given by its full path, as the technology's own paths count
# from the DEF's folder and the vias would come out empty.
tech = db.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + lefs

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream: no cell {top_name} in {def_file}")

errors = []
used = {layout.cell(index).name for index in top.each_child_cell()}
if part_name not in used:
    errors.append(f"{part_name} is not placed in {top_name}")

# The LEF views of the standard cells and the partition's abstract are
# emptied. The partition's GDS then fills its own cell and every standard
# cell that it uses, and the kit's GDS the standard cells that only the top
# uses.
library = db.Layout()
for path in cell_gds:
    library.read(path)
masters = set()
for lef in lefs[:-1]:
    with open(lef) as text:
        masters.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.M))
for name in sorted(used & (masters | {part_name})):
    layout.cell(name).clear()

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
layout.read(part_gds, merge)
part = layout.cell(part_name)
if part.is_empty():
    errors.append(f"{part_gds} gave {part_name} no layout")
print(f"stream: {part_name} from {part_gds}")

for name in sorted(used & masters):
    cell = layout.cell(name)
    if not cell.is_empty():
        continue
    source = library.cell(name)
    if source is not None:
        cell.copy_tree(source)
    elif no_layout.fullmatch(name):
        print(f"stream: {name} has no layout and stays empty")
    else:
        errors.append(f"{name} has no layout in the kit's GDS")

# The ports are metal too, so each pin shape is also drawn on its layer's
# drawing datatype, where wires and the decks find it.
pin_count = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawing = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        top.shapes(drawing).insert(shape)
        pin_count += 1
print(f"stream: {pin_count} pin shapes drawn")

# Only the design and what it instantiates are written.
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)
for cell in output.top_cells():
    if cell.name != top_name:
        errors.append(f"{cell.name} is not placed in {top_name}")
names = [output.cell(index).name for index in range(output.cells())]
copies = sorted(name for name in names if "$" in name)
if copies:
    errors.append(f"cells copied twice under new names: {', '.join(copies[:5])}")

if errors:
    for error in errors:
        print(f"stream: error: {error}")
    sys.exit(1)
# The writer stamps the library and every cell with the time by default,
# which makes two streams of one layout differ. Those stamps are left out.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
output.write(gds_file, save)
print(f"stream: wrote {gds_file}, {len(names)} cells")
