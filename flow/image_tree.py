# The clk_core tree over the floorplan, from the port to the macro clock pins
# (klayout -zz -rd layout_file=IN.txt -rd png_file=OUT.png -r flow/image_tree.py)
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import GREY_TEXT, Picture, macro_label, read_layout

# Kind, legend noun and note, colour, marker and its size in um, by drawing order
KINDS = (
    ("pad", ("balancing buffer", "clkpad"), 0xff9f1c, "square", 1.3),
    ("leaf", ("leaf buffer", ""), 0x17a2b8, "square", 1.6),
    ("far", ("far-sink buffer", "clkfar"), 0x8c564b, "square", 2.2),
    ("macro", ("macro branch buffer", "clkmacro"), 0x2ca02c, "square", 2.2),
    ("branch", ("branch buffer", "clkbuf"), 0x1f4fd0, "square", 2.6),
    ("gate", ("clock gate", "ICG"), 0xd81b9c, "diamond", 3.6),
    ("trunk", ("trunk buffer", ""), 0xd62728, "square", 3.4),
    ("port", ("port and port buffer", ""), 0x000000, "square", 3.4),
)


def node_kind(name, master):
    if master.startswith("ICG"):
        return "gate"
    prefixes = (
        ("clk_core_port_buffer", "port"),
        ("clk_core_trunk_", "trunk"),
        ("clkpad_", "pad"),
        ("clkfar_", "far"),
        ("clkmacro_", "macro"),
        ("clkbuf_leaf_", "leaf"),
        ("clkbuf_", "branch"),
    )
    for prefix, kind in prefixes:
        if name.startswith(prefix):
            return kind
    return "branch"


layout = read_layout(layout_file)
nodes = layout["nodes"]
if not nodes or not layout["registers"]:
    raise RuntimeError(f"{layout_file}: no clk_core tree")
port_name, port_x, port_y = layout["port"]
position = {name: (node["x"], node["y"]) for name, node in nodes.items()}
position[port_name] = (port_x, port_y)
kind_of = {name: node_kind(name, node["master"]) for name, node in nodes.items()}
kind_of[port_name] = "port"
counts = Counter(kind_of.values())
print(f"clk_core tree: {len(nodes)} cells, {len(layout['edges'])} buffer loads, "
      f"{len(layout['registers'])} registers, {len(layout['macro_pins'])} macro clock pins")
for kind, number in sorted(counts.items()):
    print(f"  {kind:8} {number}")

# Layers, lowest first
picture = Picture()
die = layout["die"]
die_shapes = picture.layer(0xf7f7f7, 0x808080)
picture.box(die_shapes, *die)
macro_shapes = picture.layer(0xffffff, 0x9a9a9a, 1)
macro_text = picture.layer(0xa0a0a0)
register_lines = picture.layer(0xdadada, width=1)
register_dots = picture.layer(0x7a7a7a)
edge_shapes = {kind: picture.layer(colour, width=2 if kind in ("port", "trunk", "gate", "branch") else 1) for kind, label, colour, marker, size in KINDS}
pin_shapes = picture.layer(0x2ca02c, 0x105010, 1)
marker_shapes = {kind: picture.layer(colour, 0x000000 if kind != "port" else 0xffffff, 1) for kind, label, colour, marker, size in KINDS}
text_shapes = picture.layer(GREY_TEXT)
style = {kind: (marker, size) for kind, label, colour, marker, size in KINDS}


def draw_marker(kind, x, y, size=None):
    marker, default = style[kind]
    getattr(picture, marker)(marker_shapes[kind], x, y, size or default)


# Floorplan
for macro in layout["macros"]:
    picture.box(macro_shapes, *macro["box"])
    picture.fit_text(macro_text, macro_label(macro["name"]), macro["box"], 3.0)

# Registers and the lines from their drivers
for register in layout["registers"]:
    driver = position.get(register["driver"])
    if driver:
        picture.line(register_lines, *driver, register["x"], register["y"])
    picture.square(register_dots, register["x"], register["y"], 0.45)

# Tree from each driver to its loads
for driver, load in layout["edges"]:
    picture.line(edge_shapes[kind_of[driver]], *position[driver], *position[load])
for pin in layout["macro_pins"]:
    picture.line(edge_shapes[kind_of[pin["driver"]]], *position[pin["driver"]], pin["x"], pin["y"])
    picture.triangle(pin_shapes, pin["x"], pin["y"], 2.4)
for name, (x, y) in position.items():
    draw_marker(kind_of[name], x, y, 4.4 if name == port_name else None)
picture.text(text_shapes, port_name, port_x - 3.0 - picture.text_size(port_name, 2.6)[0], port_y + 2.0, 2.6)

# Legend below the die
row = 8.0


def swatch(kind):
    def draw(x, y, size):
        picture.line(edge_shapes[kind], x, y, x + 2.2 * size, y)
        draw_marker(kind, x + 1.1 * size, y)
    return draw


def legend_label(kind, noun, note):
    text = noun if kind == "port" else f"{counts[kind]} {noun}" + ("s" if counts[kind] != 1 else "")
    return f"{text} ({note})" if note else text


entries = [(legend_label(kind, *label), swatch(kind)) for kind, label, colour, marker, size in reversed(KINDS)]
entries.append((f"{len(layout['macro_pins'])} macro clock pins", lambda x, y, size: picture.triangle(pin_shapes, x + 1.1 * size, y, 2.4)))
entries.append((f"{len(layout['registers'])} registers", lambda x, y, size: picture.square(register_dots, x + 1.1 * size, y, 0.9)))
columns = 2
picture.legend(text_shapes, entries, die[0], die[1] - 4.0, row, columns, (die[2] - die[0]) / columns, 3.0 * 0.6 * row)

picture.save(png_file, int(os.environ.get("IMAGE_WIDTH", "1300")))
