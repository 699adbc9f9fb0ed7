import pya

layout_view = pya.LayoutView()
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
layout_view.load_layout(def_file, options, True)
layout_view.max_hier()
layout_view.set_config("background-color", "#ffffff")
layout_view.set_config("grid-visible", "false")
layout_view.set_config("text-visible", "false")
layout_view.zoom_fit()
layout_view.save_image(image, 1600, 1200)
