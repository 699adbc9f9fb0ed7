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
block_names = set()
for file in block_gds_files.split():
    layout.read(file, overwrite)
    probe = pya.Layout()
    probe.read(file)
    block_names.update(cell.name for cell in probe.top_cells())

# The DEF gives each component the lower-left corner of its placed outline.
# The reader puts a partition's origin there instead, so a flipped or rotated
# partition lands beside its place (lanes 1 to 3 in r10). Each partition is
# moved until its outline's corner lies on a component's point.
errors = 0
with open(def_file) as text:
    units = 1000
    points = set()
    in_components = False
    for line in text:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
        if in_components and found and found.group(2) in block_names:
            points.add((round(int(found.group(3)) / units / layout.dbu),
                        round(int(found.group(4)) / units / layout.dbu)))
placed = 0
for instance in list(top.each_inst()):
    if instance.cell.name not in block_names:
        continue
    corner = instance.cell.bbox().transformed(instance.trans).p1
    origin = instance.trans.disp
    if (corner.x, corner.y) in points:
        placed += 1
    elif (origin.x, origin.y) in points:
        instance.transform(pya.Trans(pya.Vector(origin.x - corner.x, origin.y - corner.y)))
        print(f"[INFO] {instance.cell.name} at {origin.x * layout.dbu:.3f} {origin.y * layout.dbu:.3f} um "
              f"moved onto its outline's corner")
        placed += 1
    else:
        print(f"[ERROR] {instance.cell.name} at {origin.x * layout.dbu:.3f} {origin.y * layout.dbu:.3f} um "
              f"matches no component of the DEF")
        errors += 1
if placed != len(points):
    print(f"[ERROR] {placed} partitions placed against {len(points)} components of the DEF")
    errors += 1

# only the cells below the design's own
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

black_box = re.compile(black_boxes)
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
