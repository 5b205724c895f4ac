# -----------------------------------------------------------------------------
# floorplan_picture.py: cell density, macros and clock cells of a DEF
# -----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/floorplan_picture.py -rd def=FILE.def
#                 -rd lefs="tech.lef cells.lef ..." -rd out=FILE.png [-rd width=1600]

import re
import sys

import pya

def_path = globals().get("def")
out_path = globals().get("out")
lef_list = globals().get("lefs", "").split()
width = int(globals().get("width", "1600"))
tile = 2.0

if not def_path or not out_path or not lef_list:
    print("floorplan_picture: def, out and lefs are required")
    sys.exit(1)

# Cell sizes from the LEFs
sizes = {}
macros = set()
for lef in lef_list:
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))
        elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
            macros.add(name)

# Placed components of the DEF
units = 1000.0
die = None
components = []
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(def_path) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        else:
            match = placed.match(line)
            if match:
                components.append(match.groups())
if die is None:
    print("floorplan_picture: no DIEAREA in " + def_path)
    sys.exit(1)

# Layers: density in four steps, macros, clock cells, die
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
density_layers = [layout.layer(10 + step, 0) for step in range(4)]
macro_layer = layout.layer(1, 0)
clock_layer = layout.layer(2, 0)
die_layer = layout.layer(3, 0)
top.shapes(die_layer).insert(pya.DBox(*die))

columns = int((die[2] - die[0]) / tile) + 1
rows = int((die[3] - die[1]) / tile) + 1
area = [[0.0] * columns for _ in range(rows)]
for name, master, x, y, orient in components:
    if master not in sizes or master.startswith("FILL") or master.startswith("TAPCELL"):
        continue
    cell_width, cell_height = sizes[master]
    left = float(x) / units
    bottom = float(y) / units
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    if master in macros:
        top.shapes(macro_layer).insert(pya.DBox(left, bottom, left + cell_width, bottom + cell_height))
        continue
    if name.startswith("clkbuf") or master.startswith("ICG") or "_root_buffer" in name:
        top.shapes(clock_layer).insert(pya.DBox(left, bottom, left + 0.8, bottom + 0.8))
    column = int((left + cell_width / 2 - die[0]) / tile)
    row = int((bottom + cell_height / 2 - die[1]) / tile)
    area[row][column] += cell_width * cell_height

for row in range(rows):
    for column in range(columns):
        share = area[row][column] / (tile * tile)
        if share <= 0.05:
            continue
        step = min(3, int(share * 5))
        x0 = die[0] + column * tile
        y0 = die[1] + row * tile
        top.shapes(density_layers[step]).insert(pya.DBox(x0, y0, x0 + tile, y0 + tile))

# Drawing
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
styles = [(density_layers[0], 0xdddde8), (density_layers[1], 0xb0b0c8),
          (density_layers[2], 0x7878a0), (density_layers[3], 0x404070),
          (macro_layer, 0x9fc5e8), (clock_layer, 0xd03030), (die_layer, 0x000000)]
for layer_index, color in styles:
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layer_index
    props.fill_color = color
    props.frame_color = 0x000000 if layer_index in (macro_layer, die_layer) else color
    props.dither_pattern = 1 if layer_index == die_layer else 0
    props.width = 2 if layer_index in (macro_layer, die_layer) else 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
height = max(200, int(width * (die[3] - die[1]) / (die[2] - die[0])) + 40)
view.save_image(out_path, width, height)
print(f"floorplan_picture: wrote {out_path} ({width} x {height})")
