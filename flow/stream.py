import re
import sys

import pya

# The LEF paths of the platform's .lyt count from the DEF's folder, so the
# full paths are given here, or the GDS would lose its vias. Other LEF files
# beside the DEF (the level's own abstract) stay unread.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# The cells read from LEF are emptied and take their layout from the GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for file in gds_files.split():
    layout.read(file, overwrite)

# A partition's GDS brings its own copies of the cells, which are the same.
for file in block_gds_files.split():
    layout.read(file, overwrite)

# only the cells below the design's own
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

black_box = re.compile(black_boxes)
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not black_box.fullmatch(cell.name):
        print(f"[ERROR] {cell.name} has no layout")
        errors += 1
    elif cell.is_empty():
        print(f"[INFO] {cell.name} stays a black box")
for cell in streamed.top_cells():
    if cell.name != design:
        print(f"[ERROR] {cell.name} is not below {design}")
        errors += 1

streamed.write(gds_file)
print(f"[INFO] {gds_file}: {sum(1 for _ in streamed.each_cell())} cells")
sys.exit(1 if errors else 0)
