# -----------------------------------------------------------------------------
# layout_picture.py: render a placed or routed DEF to a PNG
# -----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/layout_picture.py -rd def=FILE.def -rd out=FILE.png
#                 -rd lefs="tech.lef cells.lef ..." [-rd width=1600]

import sys

import pya

def_path = globals().get("def")
out_path = globals().get("out")
lef_list = globals().get("lefs", "").split()
width = int(globals().get("width", "1600"))

if not def_path or not out_path or not lef_list:
    print("layout_picture: def, out and lefs are required")
    sys.exit(1)

# DEF with its LEF views
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_list
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = False

# Power straps hide the placement at this scale, so they are left out
config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()

# Keep the die strip proportions
box = view.active_cellview().cell.dbbox()
height = max(200, int(width * box.height() / box.width()) + 40)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out_path, width, height)
print(f"layout_picture: wrote {out_path} ({width} x {height})")
