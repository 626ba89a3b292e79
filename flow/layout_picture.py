# Drawing routines for the unit and clock-tree pictures (KLayout Python)
import re

import pya

GREY_TEXT = 0x303030


def read_layout(path):
    """Records of flow/dump_layout.tcl, names without their escapes."""
    layout = {"cells": [], "macros": [], "nodes": {}, "edges": [], "macro_pins": [], "registers": []}
    for line in open(path):
        fields = line.replace("\\", "").split()
        kind = fields[0]
        if kind == "die":
            layout[kind] = tuple(float(value) for value in fields[1:5])
        elif kind in ("cell", "macro"):
            box = tuple(float(value) for value in fields[3:7])
            pins = dict(field.split("=", 1) for field in fields[7:])
            layout[kind + "s"].append({"name": fields[1], "master": fields[2], "box": box, "pins": pins})
        elif kind == "port":
            layout["port"] = (fields[1], float(fields[2]), float(fields[3]))
        elif kind == "node":
            layout["nodes"][fields[1]] = {"master": fields[2], "x": float(fields[3]), "y": float(fields[4])}
        elif kind == "edge":
            layout["edges"].append((fields[1], fields[2]))
        elif kind == "macro_pin":
            layout["macro_pins"].append({"macro": fields[1], "pin": fields[2], "x": float(fields[3]), "y": float(fields[4]), "driver": fields[5]})
        elif kind == "register":
            layout["registers"].append({"name": fields[1], "x": float(fields[2]), "y": float(fields[3]), "driver": fields[4]})
    return layout


def macro_label(name):
    """Short label from a macro's instance name."""
    patterns = (
        (r"g_link\[(\d+)\]\.u_line_buffer\.g_bank\[(\d+)\]", "link {} bank {}"),
        (r"g_link\[(\d+)\]\.u_output_fifo", "output FIFO {}"),
        (r"u_anc_formatter\.g_queue\[(\d+)\]", "ANC queue {}"),
        (r"u_input_fifo\.u_(\w+?)\.", "input FIFO {}"),
    )
    for pattern, label in patterns:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return name.split(".")[0]


class Picture:
    def __init__(self):
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.font = pya.TextGenerator.default_generator()

    def layer(self, fill, frame=None, width=1, filled=True):
        """A new layer drawn above the ones made before it."""
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((len(self.styles) + 1, fill, fill if frame is None else frame, width, filled))
        return self.top.shapes(index)

    @staticmethod
    def box(shapes, x0, y0, x1, y1):
        shapes.insert(pya.DBox(x0, y0, x1, y1))

    @staticmethod
    def line(shapes, x0, y0, x1, y1):
        shapes.insert(pya.DEdge(x0, y0, x1, y1))

    @staticmethod
    def square(shapes, x, y, size):
        shapes.insert(pya.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))

    @staticmethod
    def diamond(shapes, x, y, size):
        half = size / 2
        points = [pya.DPoint(x - half, y), pya.DPoint(x, y + half), pya.DPoint(x + half, y), pya.DPoint(x, y - half)]
        shapes.insert(pya.DPolygon(points))

    @staticmethod
    def triangle(shapes, x, y, size):
        half = size / 2
        points = [pya.DPoint(x - half, y - half), pya.DPoint(x + half, y - half), pya.DPoint(x, y + half)]
        shapes.insert(pya.DPolygon(points))

    def text_region(self, string, height):
        """Text with capitals of the given height in um, lower left at the origin."""
        region = self.font.text(string.upper(), self.layout.dbu, 1.0)
        box = region.bbox()
        scale = height / (box.height() * self.layout.dbu)
        return region.transformed(pya.ICplxTrans(scale, 0, False, -box.left * scale, -box.bottom * scale))

    def text_size(self, string, height):
        box = self.text_region(string, height).bbox()
        return box.width() * self.layout.dbu, box.height() * self.layout.dbu

    def text(self, shapes, string, x, y, height, align="left", angle=0):
        """Text at (x, y): its left end or centre, vertically centred."""
        region = self.text_region(string, height)
        box = region.bbox()
        dx = -box.width() / 2 if align == "center" else 0
        region = region.transformed(pya.ICplxTrans(1.0, 0, False, dx, -box.height() / 2))
        to_position = pya.ICplxTrans(1.0, angle, False, round(x / self.layout.dbu), round(y / self.layout.dbu))
        shapes.insert(region.transformed(to_position))

    def fit_text(self, shapes, string, box, largest):
        """Text centred in a box, on one or two lines and turned upright when that
        gives larger letters."""
        x0, y0, x1, y1 = box
        words = string.split()
        splits = [[string]]
        if len(words) > 1:
            middle = min(range(1, len(words)), key=lambda i: abs(len(" ".join(words[:i])) - len(" ".join(words[i:]))))
            splits.append([" ".join(words[:middle]), " ".join(words[middle:])])
        best = None
        for angle, across, along in ((0, x1 - x0, y1 - y0), (90, y1 - y0, x1 - x0)):
            for lines in splits:
                widest = max(self.text_size(line, 1.0)[0] for line in lines)
                height = min(largest, 0.85 * across / widest, 0.85 * along / (1.6 * len(lines) - 0.6))
                if best is None or height > best[0]:
                    best = (height, angle, lines)
        height, angle, lines = best
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        for number, line in enumerate(lines):
            offset = (number - (len(lines) - 1) / 2) * 1.6 * height
            if angle == 0:
                self.text(shapes, line, centre_x, centre_y - offset, height, "center")
            else:
                self.text(shapes, line, centre_x + offset, centre_y, height, "center", 90)

    def save(self, path, width_px, margin=4.0):
        view = pya.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, width, filled in self.styles:
            node = pya.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.width = width
            node.dither_pattern = 0 if filled else 1
            view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.max_hier()
        extent = self.top.dbbox().enlarged(margin, margin)
        height_px = round(width_px * extent.height() / extent.width())
        view.save_image_with_options(path, width_px, height_px, 0, 2, 0, extent, False)

    def legend(self, text_shapes, entries, left, top, row, columns, column_width, label_x):
        """Swatches and labels in columns from (left, top) down; each entry is a label
        and a function that draws its swatch at a centre and size."""
        rows = -(-len(entries) // columns)
        for number, (label, draw) in enumerate(entries):
            x = left + (number // rows) * column_width
            y = top - (number % rows + 0.5) * row
            draw(x, y, 0.6 * row)
            self.text(text_shapes, label, x + label_x, y, 0.42 * row)
