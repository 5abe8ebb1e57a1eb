import sys

import klayout.db as db
import klayout.lay as lay

def_file, png, *lefs = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_placement_blockages = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()

# Cell outlines and M1, macro obstructions and pins only: the upper metal hides the floorplan.
visible = ("OUTLINE", "M5.PIN", "M4.PIN", "M4.OBS", "M1")
for layer in view.each_layer():
    name = layer.source_name if hasattr(layer, "source_name") else ""
    layer.visible = any(name.startswith(v) for v in visible)

view.save_image(png, 640, 640)
