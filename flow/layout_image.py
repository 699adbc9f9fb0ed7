import os
import re
import tempfile

import pya

# fillers and taps
# Filler and tap cells cover every free site, so they leave the drawing and
# the component count follows.
physical = re.compile(r"^\s*- \S+ (FILLER\w*|TAPCELL\w*|DECAP\w*)\s")
with open(def_file) as source:
    lines = source.readlines()
kept = []
inside = False
count = 0
for line in lines:
    if line.startswith("COMPONENTS"):
        inside = True
        header = len(kept)
        kept.append(line)
        continue
    if inside and line.startswith("END COMPONENTS"):
        inside = False
        kept[header] = "COMPONENTS %d ;\n" % count
    if inside and line.lstrip().startswith("- "):
        if physical.match(line):
            continue
        count += 1
    kept.append(line)
handle, drawn_def = tempfile.mkstemp(suffix=".def")
with os.fdopen(handle, "w") as target:
    target.writelines(kept)

# the power mesh and rails stay out
layout_view = pya.LayoutView()
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_cell_outlines = True
layout_view.load_layout(drawn_def, options, True)
os.remove(drawn_def)

layout_view.max_hier()
layout_view.set_config("background-color", "#ffffff")
layout_view.set_config("grid-visible", "false")
layout_view.set_config("text-visible", "false")
layout_view.zoom_fit()
width = int(globals().get("width", 1600))
layout_view.save_image(image, width, width * 3 // 4)
