# Final layout with standard cells coloured by unit and the macros named
# (klayout -zz -rd layout_file=IN.txt -rd png_file=OUT.png -r flow/image_units.py)
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import GREY_TEXT, Picture, macro_label, read_layout

LINK_UNITS = (
    ("link_framer", "link framer 0 to 3", (0x1b3a8a, 0x2f7fe0, 0x46c3ea, 0xa6c8f5)),
    ("line_buffer", "line buffer 0 to 3", (0x0f6b2e, 0x2e9e4a, 0x6cc95a, 0xb3e28a)),
    ("output_fifo", "output FIFO 0 to 3", (0x9c3d00, 0xe06c00, 0xf5a13c, 0xf9d08f)),
)
UNITS = (
    ("hdmi_input", "HDMI input", 0xd62728),
    ("input_fifo", "input FIFO", 0xc2185b),
    ("hdmi_snapshot", "HDMI snapshot", 0x6a2c91),
    ("splitter", "splitter", 0x00a3a3),
    ("anc_formatter", "ANC formatter", 0xe6b800),
    ("cfg_regs", "configuration registers", 0xf06292),
    ("sdi_snapshot", "SDI snapshot", 0xa889d6),
    ("pass_through", "pass-through", 0x8d6e63),
    ("clock_reset", "clocks and resets", 0x3e4a1e),
)
FLOW_CELLS = (
    ("clock", "clock tree", 0x4a4a4a),
    ("hold", "hold buffers", 0x9a9a9a),
    ("repair", "repair and port buffers", 0xc4c4c4),
)
# Nets of more fan-out are resets, enables and the like, which say
# nothing about where a cell belongs.
FANOUT_LIMIT = 20

layout = read_layout(layout_file)
cells = layout["cells"]
if not cells or not layout["macros"]:
    raise RuntimeError(f"{layout_file}: no cells or macros")


def named_unit(name):
    match = re.match(r"g_link\[(\d+)\]\.u_(link_framer|line_buffer|output_fifo)\.", name)
    if match:
        return (match.group(2), int(match.group(1)))
    match = re.match(r"u_(\w+?)\.", name)
    if match:
        return (match.group(1), 0)
    return None


def rtl_connections(rtl_dir, top_module):
    """Unit that drives each top-level wire, and the wires on each unit input."""
    drivers, inputs = {}, {}
    text = open(os.path.join(rtl_dir, top_module + ".sv")).read()
    instance = r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?u_(\w+)\s*\((.*?)\);"
    for module, name, connections in re.findall(instance, text, re.S | re.M):
        ports = open(os.path.join(rtl_dir, module + ".sv")).read()
        declared = dict((port, direction) for direction, port in re.findall(r"^\s*(input|output)\s+logic\s*(?:\[[^\]]*\]\s*)*(\w+)", ports, re.M))
        for port, wire in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            identifiers = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", wire))
            if declared.get(port) == "output":
                drivers.update((identifier, name) for identifier in identifiers)
            elif declared.get(port) == "input":
                inputs[(name, port)] = identifiers
    return drivers, inputs


def category(cell):
    name, master = cell["name"], cell["master"]
    if master.startswith("ICG") or name.startswith("clk"):
        return "clock"
    if re.fullmatch(r"[a-z_]+\d+", name) and re.match(r"(BUF|HB)", master):
        return "hold" if name.startswith("hold") else "repair"
    return "named" if named_unit(name) else "synthesized"


# Units from names
# Yosys names the registers after their output wires and numbers the other
# cells, so only the registers carry a unit in their names.
kinds = [category(cell) for cell in cells]
unit = [None] * len(cells)
for index, cell in enumerate(cells):
    if kinds[index] == "named":
        unit[index] = named_unit(cell["name"])

# The name comes from one of the aliases of the output wire, which can be
# the input port of the unit that the register feeds or a wire of the top
# level. Such a register belongs to the unit that drives the wire in the
# RTL. A wire of the links carries no link index and is left to the
# neighbours below.
rtl_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl")
drivers, inputs = rtl_connections(rtl_dir, "loess_h2s")
if not drivers or not inputs:
    raise RuntimeError(f"no unit ports found in {rtl_dir}")
link_units = {key for key, label, colours in LINK_UNITS}
for index, cell in enumerate(cells):
    if kinds[index] == "named":
        local = re.match(r"(?:g_link\[\d+\]\.)?u_\w+?\.(\w+)(?:[\[$]|$)", cell["name"])
        if local:
            wires = inputs.get((unit[index][0], local.group(1)), [])
            found = [drivers[wire] for wire in wires if wire in drivers]
            if found:
                unit[index] = (found[0], unit[index][1] if found[0] in link_units else 0)
    elif kinds[index] == "synthesized" and re.match(r"(SDF|DFF)", cell["master"]):
        driver = drivers.get(re.split(r"[\[$]", cell["name"])[0])
        if driver and driver not in link_units:
            unit[index] = (driver, 0)

# Units of the numbered cells
# A unit registers its outputs, so a gate belongs with the loads that it
# drives, and the units spread backwards from the registers. Gates whose
# loads never get a unit then go with any neighbour. Scan and clock pins
# join cells of different units and take no part.
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}


def voting_nets(cell, downstream):
    pins = cell["pins"]
    if re.match(r"(SDF|DFF)", cell["master"]):
        return [pins["D"]] if "D" in pins else []
    return [net for pin, net in pins.items() if (pin in OUTPUT_PINS if downstream else pin not in ("SI", "SE", "CLK"))]


net_cells = defaultdict(list)
for index, cell in enumerate(cells):
    for pin, net in cell["pins"].items():
        if pin not in ("SI", "SE", "CLK"):
            net_cells[net].append(index)
clock_nets = {net for index, cell in enumerate(cells) if kinds[index] == "clock" for net in cell["pins"].values()}
usable = {net for net, members in net_cells.items() if len(members) <= FANOUT_LIMIT and net not in clock_nets}
net_unit = {net: named_unit(net) for net in usable if named_unit(net)}

open_cells = [index for index in range(len(cells)) if unit[index] is None and kinds[index] != "clock"]
rounds = 0
for downstream in (True, False):
    while open_cells:
        found = {}
        for index in open_cells:
            votes = Counter()
            for net in voting_nets(cells[index], downstream):
                if net not in usable:
                    continue
                if net in net_unit:
                    votes[net_unit[net]] += 1
                for other in net_cells[net]:
                    if unit[other] is not None:
                        votes[unit[other]] += 1
            if votes:
                found[index] = votes.most_common(1)[0][0]
        if not found:
            break
        for index, value in found.items():
            unit[index] = value
        open_cells = [index for index in open_cells if unit[index] is None]
        rounds += 1

counts = Counter(unit[index][0] if kinds[index] in ("named", "synthesized") and unit[index] else kinds[index] for index in range(len(cells)))
print(f"{len(cells)} cells, {rounds} rounds, {sum(1 for index in open_cells if kinds[index] == 'synthesized')} synthesized cells without a unit")
for key, number in sorted(counts.items(), key=lambda item: -item[1]):
    print(f"  {key:16} {number}")

# Layers, lowest first
picture = Picture()
die = layout["die"]
die_shapes = picture.layer(0xf4f4f4, 0x808080)
picture.box(die_shapes, *die)
macro_shapes = picture.layer(0xffffff, 0x000000, 2)
cell_shapes = {}
for key, label, colours in LINK_UNITS:
    for link, colour in enumerate(colours):
        cell_shapes[(key, link)] = picture.layer(colour)
for key, label, colour in UNITS:
    cell_shapes[(key, 0)] = picture.layer(colour)
for key, label, colour in FLOW_CELLS:
    cell_shapes[key] = picture.layer(colour)
text_shapes = picture.layer(GREY_TEXT)

# Cells and macros
# The few cells that no unit reaches are drawn with the repair buffers.
for index, cell in enumerate(cells):
    if kinds[index] in ("clock", "hold", "repair"):
        target = cell_shapes[kinds[index]]
    else:
        target = cell_shapes.get(unit[index], cell_shapes["repair"])
    picture.box(target, *cell["box"])
for macro in layout["macros"]:
    picture.box(macro_shapes, *macro["box"])
    picture.fit_text(text_shapes, macro_label(macro["name"]), macro["box"], 4.0)

# Legend below the die
row = 8.0
swatch = 0.6 * row


def swatches(colours):
    def draw(x, y, size):
        for number, colour in enumerate(colours):
            shapes = cell_shapes[colour]
            picture.box(shapes, x + number * size * 1.1, y - size / 2, x + number * size * 1.1 + size, y + size / 2)
    return draw


entries = []
for key, label, colours in LINK_UNITS:
    entries.append((label, swatches([(key, link) for link in range(len(colours))])))
for key, label, colour in UNITS:
    entries.append((label, swatches([(key, 0)])))
for key, label, colour in FLOW_CELLS:
    entries.append((label, swatches([key])))
entries.append(("SRAM macro", lambda x, y, size: picture.box(macro_shapes, x, y - size / 2, x + 2 * size, y + size / 2)))
columns = 3
column_width = (die[2] - die[0]) / columns
picture.legend(text_shapes, entries, die[0], die[1] - 4.0, row, columns, column_width, 4.6 * swatch)

picture.save(png_file, int(os.environ.get("IMAGE_WIDTH", "1300")))
