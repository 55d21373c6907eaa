import math
import os
import re

import numpy
import pya

picture_width = int(globals().get("width", 1000))
lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")

# asap7 layer map
boundary_layer = (100, 0)
die_layer = (235, 0)
pin_datatype = 251

# The DEF reader keeps each instance's name as property 1.
name_property = 1

standard_cell = re.compile(r"_ASAP7_75t_(R|L|SL)$")
physical_cell = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# macro kinds by instance name: legend, name pattern, label, fill and line colours
macro_kinds = [
    ("data bank", r"g_slice\[(\d+)\]\..*u_bank", "bank {0}", "#8fb4ea", "#1d4f9c"),
    ("tag", r"u_tags\.g_way\[(\d+)\]", "tag {0}", "#8fd8c8", "#137565"),
    ("sketch, c candidate, v victim", r"u_sketch\.g_row\[(\d+)\]\.u_(\w+)", "sketch {0}{1:.1}", "#cdb2ea", "#5b3496"),
]
other_kind = ("other macro", None, None, "#d6d6d6", "#404040")

density_stops = [
    (0.0, "#f6f3ec"),
    (0.2, "#f9e3a6"),
    (0.45, "#f3ad4e"),
    (0.7, "#d8602a"),
    (1.0, "#7a1d12"),
]
die_color = "#202020"
pin_color = "#c0142c"
text_color = "#101010"

# Only cell outlines, the die area and the pins are loaded, which keeps a routed stream's wiring
# out of memory.
options = pya.LoadLayoutOptions()
layer_map = pya.LayerMap()
layer_map.map(f"{boundary_layer[0]}/{boundary_layer[1]}", 0)
layer_map.map(f"{die_layer[0]}/{die_layer[1]}", 1)
layer_map.map(f"*/{pin_datatype}", 2)
options.set_layer_map(layer_map, False)
layout = pya.Layout()
layout.read(gds, options)
top = layout.top_cell()
layers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    layers[(info.layer, info.datatype)] = index
boundary_index = layers.get(boundary_layer)
pin_indexes = [index for (number, datatype), index in layers.items() if datatype == pin_datatype]

die = pya.DBox()
if die_layer in layers:
    die = top.dbbox_per_layer(layers[die_layer])
if die.empty():
    die = top.dbbox()


def pen(color, width):
    return pya.QPen(pya.QBrush(pya.QColor(color)), width)


# picture geometry
margin = round(picture_width * 0.02)
legend_height = round(picture_width * 0.045)
scale = (picture_width - 2 * margin) / die.width()
picture_height = round(die.height() * scale) + 2 * margin + legend_height


def to_pixel(x, y):
    return margin + (x - die.left) * scale, margin + (die.top - y) * scale


def pixel_box(box):
    left, top_edge = to_pixel(box.left, box.top)
    return pya.QRectF(left, top_edge, box.width() * scale, box.height() * scale)


def color_of(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (start, low), (end, high) in zip(density_stops, density_stops[1:]):
        if fraction <= end:
            break
    weight = (fraction - start) / (end - start)
    low = [int(low[place:place + 2], 16) for place in (1, 3, 5)]
    high = [int(high[place:place + 2], 16) for place in (1, 3, 5)]
    return pya.QColor(*[round(a + weight * (b - a)) for a, b in zip(low, high)])


def lef_size(master):
    path = os.path.join(lef_folder, master + ".lef")
    if os.path.exists(path):
        with open(path) as lef:
            match = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
        if match:
            return pya.DBox(0, 0, float(match.group(1)), float(match.group(2)))
    return pya.DBox()


# cells and macros
cell_boxes = []
macros = []
for child_index in top.each_child_cell():
    child = layout.cell(child_index)
    name = child.name
    if standard_cell.search(name):
        if physical_cell.match(name):
            continue
        outline = pya.DBox()
        if boundary_index is not None:
            outline = child.dbbox_per_layer(boundary_index)
        if outline.empty():
            outline = child.dbbox()
        for parent in child.each_parent_inst():
            if parent.parent_cell_index() == top.cell_index():
                cell_boxes.append(parent.child_inst().dcplx_trans * outline)
        continue

    # Only macros carry instance names (vias have none), and the memories have no layout in the
    # stream, so their outline comes from the kit's LEF.
    parents = list(child.each_parent_inst())
    if not parents or parents[0].child_inst().property(name_property) is None:
        continue
    outline = child.dbbox()
    if outline.empty():
        outline = lef_size(name)
    if outline.empty():
        continue
    for parent in parents:
        instance = parent.child_inst()
        if parent.parent_cell_index() == top.cell_index():
            macros.append((str(instance.property(name_property)), name, instance.dcplx_trans * outline))

# density per bin of about five pixels
bin_size = 5.0 / scale
columns = math.ceil(die.width() / bin_size)
rows = math.ceil(die.height() / bin_size)
density = numpy.zeros((rows, columns))
if cell_boxes:
    corners = numpy.array([(box.left, box.bottom, box.right, box.top) for box in cell_boxes])
    corners -= (die.left, die.bottom, die.left, die.bottom)
    left, bottom, right, top_edge = (corners[:, index] / bin_size for index in range(4))
    first_column = numpy.floor(left).astype(int)
    first_row = numpy.floor(bottom).astype(int)
    span_columns = int(numpy.max(numpy.ceil(right) - first_column))
    span_rows = int(numpy.max(numpy.ceil(top_edge) - first_row))
    for column_step in range(span_columns):
        column = first_column + column_step
        overlap_x = numpy.clip(numpy.minimum(right, column + 1) - numpy.maximum(left, column), 0, None)
        for row_step in range(span_rows):
            row = first_row + row_step
            overlap_y = numpy.clip(numpy.minimum(top_edge, row + 1) - numpy.maximum(bottom, row), 0, None)
            inside = (column >= 0) & (column < columns) & (row >= 0) & (row < rows)
            numpy.add.at(density, (row[inside], column[inside]), (overlap_x * overlap_y)[inside])

# pins on the die edges
pins = []
for layer_index in pin_indexes:
    for shape in top.shapes(layer_index).each():
        box = shape.dbbox()
        reach = 2 * layout.dbu + min(box.width(), box.height())
        if box.top >= die.top - reach:
            pins.append(("north", box.center()))
        elif box.bottom <= die.bottom + reach:
            pins.append(("south", box.center()))
        elif box.left <= die.left + reach:
            pins.append(("west", box.center()))
        elif box.right >= die.right - reach:
            pins.append(("east", box.center()))

# Qt draws text only in a GUI application, which klayout -zz does not start, so labels are
# polygons of the KLayout font.
font = pya.TextGenerator.default_generator()


def text_path(text, size, x, y, vertical):
    region = font.text(text, 0.01, size)
    box = region.bbox()
    path = pya.QPainterPath()
    for polygon in region.each_merged():
        contours = [polygon.each_point_hull()] + [polygon.each_point_hole(hole) for hole in range(polygon.holes())]
        for contour in contours:
            points = []
            for point in contour:
                along = (point.x - box.center().x) * 0.01
                across = (point.y - box.center().y) * 0.01
                if vertical:
                    points.append(pya.QPointF(x - across, y - along))
                else:
                    points.append(pya.QPointF(x + along, y - across))
            path.addPolygon(pya.QPolygonF(points))
    return path


# A thin outline thickens the strokes, which small labels need.
def draw_text(painter, text, x, y, size, color, vertical=False):
    painter.setPen(pen(color, max(0.4, size * 0.06)))
    painter.setBrush(pya.QBrush(pya.QColor(color)))
    painter.drawPath(text_path(text, size, x, y, vertical))


def fitted_size(text, length, thickness, largest):
    return min(largest, length / (0.6 * len(text)), thickness)


image = pya.QImage(picture_width, picture_height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing)

# density shade
shade = pya.QImage(columns, rows, pya.QImage.Format_RGB32)
for row in range(rows):
    for column in range(columns):
        shade.setPixelColor(column, rows - 1 - row, color_of(density[row, column]))
painter.setRenderHint(pya.QPainter.SmoothPixmapTransform)
painter.drawImage(pixel_box(die), shade)

# macros
kinds_seen = []
for instance_name, master, box in sorted(macros):
    kind = other_kind
    label = master
    for candidate in macro_kinds:
        match = re.search(candidate[1], instance_name)
        if match:
            kind = candidate
            label = candidate[2].format(*match.groups())
            break
    if kind not in kinds_seen:
        kinds_seen.append(kind)
    rectangle = pixel_box(box)
    painter.setPen(pen(kind[4], 2.0))
    painter.setBrush(pya.QBrush(pya.QColor(kind[3])))
    painter.drawRect(rectangle.adjusted(1, 1, -1, -1))
    largest = picture_width / 55
    across = fitted_size(label, rectangle.width - 8, rectangle.height - 6, largest)
    upward = fitted_size(label, rectangle.height - 8, rectangle.width - 6, largest)
    vertical = upward > 1.2 * across
    size = upward if vertical else across
    center = rectangle.center()
    draw_text(painter, label, center.x, center.y, size, text_color, vertical)

# die outline
painter.setPen(pen(die_color, 2.0))
painter.setBrush(pya.QBrush())
painter.drawRect(pixel_box(die))

# Pin marks stand outside the die, so that a dense pin edge reads as a solid bar.
mark_length = margin * 0.7
painter.setPen(pen(pin_color, 1.0))
for side, point in pins:
    x, y = to_pixel(point.x, point.y)
    if side == "north":
        painter.drawLine(pya.QLineF(x, margin - 1, x, margin - 1 - mark_length))
    elif side == "south":
        bottom_edge = margin + die.height() * scale + 1
        painter.drawLine(pya.QLineF(x, bottom_edge, x, bottom_edge + mark_length))
    elif side == "west":
        painter.drawLine(pya.QLineF(margin - 1, y, margin - 1 - mark_length, y))
    else:
        right_edge = margin + die.width() * scale + 1
        painter.drawLine(pya.QLineF(right_edge, y, right_edge + mark_length, y))

# legend
entries = [[("swatch", kind), ("text", kind[0])] for kind in kinds_seen]
entries.append([("pin", None), ("text", f"pins ({len(pins)})")])
entries.append([("text", "cell density 0"), ("ramp", None), ("text", "100%")])
part_widths = {"swatch": 1.2, "pin": 1.2, "ramp": 8.0}


def part_width(part):
    kind, value = part
    return 0.6 * len(value) if kind == "text" else part_widths[kind]


units = sum(sum(part_width(part) + 0.5 for part in entry) + 1.0 for entry in entries)
legend_size = min(picture_width / 75, (picture_width - 2 * margin) / units)
legend_y = picture_height - legend_height / 2
half = legend_size * 0.6
x = margin
for entry in entries:
    for kind, value in entry:
        width = part_width((kind, value)) * legend_size
        if kind == "text":
            draw_text(painter, value, x + width / 2, legend_y, legend_size, text_color)
        elif kind == "swatch":
            painter.setPen(pen(value[4], 1.5))
            painter.setBrush(pya.QBrush(pya.QColor(value[3])))
            painter.drawRect(pya.QRectF(x, legend_y - half, width, 2 * half))
        elif kind == "pin":
            painter.setPen(pen(pin_color, 2.0))
            painter.drawLine(pya.QLineF(x + width / 2, legend_y - half, x + width / 2, legend_y + half))
        else:
            for step in range(round(width)):
                painter.setPen(pen(color_of(step / width), 1.0))
                painter.drawLine(pya.QLineF(x + step, legend_y - half, x + step, legend_y + half))
        x += width + legend_size * 0.5
    x += legend_size

painter.end()
image.save(png)
print(f"layout picture: {png}, {picture_width} x {picture_height} px, {len(macros)} macros, "
      f"{len(cell_boxes)} cells, {len(pins)} pins")
