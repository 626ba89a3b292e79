# The ECO's cells on the final layout, from the GDS with the edit step's placement report
# (klayout -zz -rd gds_file=GDS -rd edit_file=9_eco_edit.txt -rd png_file=OUT.png -r image_eco.py)
import re

import pya

cells = []
with open(edit_file) as handle:
    for line in handle:
        match = re.match(r"(eco_\S+)\s+(\S+)\s+at\s+([0-9.]+)\s+([0-9.]+),", line)
        if match:
            cells.append((match.group(1), match.group(2), float(match.group(3)), float(match.group(4))))
if not cells:
    raise RuntimeError(f"{edit_file}: no ECO cells")

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()

# Cell outlines, and M1 to M3 as thin frames
view.clear_layers()
for layer, colour in ((100, 0x606060), (19, 0x9ecae1), (20, 0x3182bd), (30, 0x31a354)):
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
layout = view.cellview(0).layout()
width = {}
for name, master, x, y in cells:
    cell = layout.cell(master)
    if cell is None:
        raise RuntimeError(f"{gds_file}: no cell {master}")
    width[name] = cell.dbbox().width()

# A window of about 8 x 4 um around the new cells
xs = [x for name, master, x, y in cells] + [x + width[name] for name, master, x, y in cells]
ys = [y for name, master, x, y in cells]
center_x, center_y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2 + 0.135
view.zoom_box(pya.DBox(center_x - 4.0, center_y - 2.0, center_x + 4.0, center_y + 2.0))
markers = []
for name, master, x, y in cells:
    marker = pya.Marker(view)
    marker.set(pya.DBox(x, y, x + width[name], y + 0.27))
    marker.color = 0xff0000
    marker.frame_color = 0xff0000
    marker.line_width = 4
    marker.dither_pattern = 1
    markers.append(marker)
view.save_image(png_file, 1200, 600)
