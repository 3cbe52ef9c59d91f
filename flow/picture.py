# Layout picture, second part
# This part draws the list that flow/picture.tcl writes: the cells as a raster in which each pixel
# takes the unit that covers most of its neighbourhood, and the outline, SRAMs, ports and legend as
# shapes on top.
# It runs in KLayout's Python, either as `klayout -b -r flow/picture.py` or under a Python that has
# the klayout module.

import os
import sys

import numpy

try:
    import pya as db
    import pya as lay
except ImportError:
    import klayout.db as db
    import klayout.lay as lay

# Choose the drawing list and the picture
drawing = os.environ.get("PICTURE_DRAWING", "build/picture/drawing.txt")
picture = os.environ.get("PICTURE_PNG", "build/picture/gambrel_jf.png")

# Set the sizes
# The picture is 900 pixels across, which a README shows at about half size. The die takes all
# but a margin of whole pixels, so that each pixel of the cell raster is one pixel of the picture.
# Other lengths below are in microns of the layout, at about 3.5 pixels each.
width_px = 900
margin_px = 20
samples = 4
smoothing = 1
cover_share = 0.3
text_height = 3.4
line_pitch = 4.6
swatch = 3.0
tick_length = 3.0
tick_width = 0.5


def fail(message):
    print(f"picture: FAIL {message}")
    sys.exit(1)


# Read the drawing list
title = ""
outline = []
styles = {}
sections = []
boxes = {}
macros = []
pins = []
marks = []
with open(drawing) as lines:
    for line in lines:
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "title":
            title = " ".join(words[1:])
        elif kind == "outline":
            values = [float(word) for word in words[1:]]
            outline = list(zip(values[0::2], values[1::2]))
            if len(outline) > 1 and outline[0] == outline[-1]:
                outline.pop()
        elif kind == "section":
            sections.append((words[1], " ".join(words[2:]), []))
        elif kind == "style":
            styles[words[1]] = (words[2], " ".join(words[3:]))
            sections[-1][2].append(words[1])
        elif kind == "box":
            boxes.setdefault(words[1], []).append([float(word) for word in words[2:6]])
        elif kind == "macro":
            macros.append((words[1], words[2], [float(word) for word in words[3:7]]))
        elif kind == "pin":
            pins.append((words[1], [float(word) for word in words[2:6]]))
        elif kind == "mark":
            marks.append((words[1], [float(word) for word in words[2:6]]))
if not outline or not styles:
    fail(f"{drawing} has no outline or no styles")


def colour(key):
    text = styles[key][0].lstrip("#")
    return int(text, 16)


def rgb(key):
    value = colour(key)
    return ((value >> 16) & 255, (value >> 8) & 255, value & 255)


# Place the die and the legend
die = db.DPolygon([db.DPoint(x, y) for x, y in outline])
die_box = die.bbox()
scale = (width_px - 2 * margin_px) / die_box.width()
margin = margin_px / scale
columns = width_px - 2 * margin_px
rows = int(numpy.ceil(die_box.height() * scale))
cell_section = sections[0]
half = len(cell_section[2]) - len(cell_section[2]) // 2
legend_rows = max(half, sum(len(s[2]) + 1 for s in sections[1:]))
legend_top = die_box.top - rows / scale - margin
height_px = margin_px + rows + round((margin + line_pitch * (legend_rows + 2.5)) * scale)
view_box = db.DBox(die_box.left - margin, die_box.top + margin - height_px / scale, die_box.right + margin, die_box.top + margin)

# Raster the cells
# Each pixel is sampled on a finer grid, and counted with its neighbours. It takes the unit that
# covers most samples around it if cells cover at least a share of them, and otherwise the colour
# of the rows, so that the picture keeps the empty places without the speckle of single rows.
step = 1.0 / (scale * samples)
keys = ["fill"] + [key for key in styles if key in boxes and key != "fill"]
order = {key: index + 1 for index, key in enumerate(keys)}
grid = numpy.zeros((rows * samples, columns * samples), dtype=numpy.uint8)
for key in keys:
    value = order[key]
    for x0, y0, x1, y1 in boxes.get(key, []):
        i0 = int(round((x0 - die_box.left) / step))
        i1 = int(round((x1 - die_box.left) / step))
        j0 = int(round((die_box.top - y1) / step))
        j1 = int(round((die_box.top - y0) / step))
        grid[j0:max(j1, j0 + 1), i0:max(i1, i0 + 1)] = value
blocks = grid.reshape(rows, samples, columns, samples).transpose(0, 2, 1, 3).reshape(rows, columns, samples * samples)
counts = numpy.stack([(blocks == order[key]).sum(axis=2) for key in keys]).astype(numpy.int32)
padded = numpy.pad(counts, ((0, 0), (smoothing, smoothing), (smoothing, smoothing)))
near = numpy.zeros_like(counts)
for dj in range(2 * smoothing + 1):
    for di in range(2 * smoothing + 1):
        near += padded[:, dj:dj + rows, di:di + columns]
window = samples * samples * (2 * smoothing + 1) ** 2
cell_counts = near[1:]
best = cell_counts.argmax(axis=0) + 1
covered = cell_counts.sum(axis=0) >= cover_share * window
inside = counts.sum(axis=0) > 0
picked = numpy.where(covered & inside, best, numpy.where(inside, 0, -1))
palette = numpy.array([rgb(key) for key in keys] + [(255, 255, 255)], dtype=numpy.float64) / 255
pixels = palette[picked]
image = lay.Image(columns, rows, db.DCplxTrans(1.0 / scale, 0, False, db.DVector(die_box.left, die_box.top - rows / scale)),
                  pixels[::-1, :, 0].ravel().tolist(), pixels[::-1, :, 1].ravel().tolist(), pixels[::-1, :, 2].ravel().tolist())

# Draw the shapes
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
shape_layers = {}


def layer(name):
    if name not in shape_layers:
        shape_layers[name] = layout.layer(len(shape_layers) + 1, 0)
    return shape_layers[name]


def text(string, x, y, height, name, centre=False):
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, layout.dbu, height)
    box = region.bbox()
    dx = round(x / layout.dbu) - (box.center().x if centre else box.left)
    dy = round(y / layout.dbu) - (box.center().y if centre else box.bottom)
    top.shapes(layer(name)).insert(region.moved(dx, dy))
    return box.width() * layout.dbu


def rectangle(name, x0, y0, x1, y1):
    top.shapes(layer(name)).insert(db.DBox(x0, y0, x1, y1))


top.shapes(layer("outline")).insert(die)

# SRAMs
for key, label, (x0, y0, x1, y1) in macros:
    rectangle(key, x0, y0, x1, y1)
    text(label, (x0 + x1) / 2, (y0 + y1) / 2, text_height * 1.2, "macro_text", centre=True)

# Spare groups
# A group is a few microns wide and one row high, so it is drawn as a square of at least 2.5 um
# around its cells to stay visible at the picture's scale.
for key, (x0, y0, x1, y1) in marks:
    half_side = max(1.25, (x1 - x0) / 2, (y1 - y0) / 2)
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    rectangle(key, centre_x - half_side, centre_y - half_side, centre_x + half_side, centre_y + half_side)

# Ports
# Each mark stands outside the edge that its port sits on.
for key, (x0, y0, x1, y1) in pins:
    centre = db.DPoint((x0 + x1) / 2, (y0 + y1) / 2)
    edge = min(die.each_edge(), key=lambda e: e.distance_abs(centre))
    normal = db.DVector(edge.dy(), -edge.dx())
    normal = normal * (1.0 / normal.length())
    if die.inside(centre + normal * 0.5):
        normal = -normal
    along = db.DVector(-normal.y, normal.x) * (tick_width / 2)
    base = edge.p1 + (edge.d() * ((centre - edge.p1).sprod(edge.d()) / edge.sq_length()))
    tip = base + normal * tick_length
    top.shapes(layer(key)).insert(db.DPolygon([base - along, base + along, tip + along, tip - along]))

# Legend
# The cells take the first two columns, the SRAMs and the ports the third.
column_width = (view_box.width() - 2 * margin) / 3
x_start = view_box.left + margin
y_start = legend_top - line_pitch
text(title, x_start, y_start, text_height, "text")
entries = []
entries.append((0, 0, None, cell_section[1]))
for index, key in enumerate(cell_section[2]):
    entries.append((index // half, 1 + index % half, key, styles[key][1]))
row = 0
for name, heading, section_keys in sections[1:]:
    entries.append((2, row, None, heading))
    row += 1
    for key in section_keys:
        entries.append((2, row, key, styles[key][1]))
        row += 1
for column, row, key, label in entries:
    x = x_start + column * column_width
    y = y_start - line_pitch * (row + 1.3)
    if key is None:
        text(label, x, y, text_height, "text")
        continue
    rectangle(f"swatch_{key}", x, y, x + swatch * 1.6, y + swatch)
    text(label, x + swatch * 2.2, y, text_height, "text")

# Set the colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("drawing-workers", "1")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
view.active_cellview().cell = view.cellview(index).layout().cell("picture")
view.insert_image(image)


def show(name, fill, frame=None, width=1, hollow=False):
    if name not in shape_layers:
        return
    info = layout.get_info(shape_layers[name])
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@{index + 1}"
    props.fill_color = fill
    props.frame_color = fill if frame is None else frame
    props.dither_pattern = 1 if hollow else 0
    props.width = width
    view.insert_layer(view.end_layers(), props)


show("outline", 0xffffff, 0x000000, 1, hollow=True)
for key in styles:
    show(key, colour(key))
    show(f"swatch_{key}", colour(key), 0x000000)
show("macro_text", 0xffffff)
show("text", 0x000000)
view.max_hier()

# Write the picture
view.save_image_with_options(picture, width_px, height_px, 0, 3, 0, view_box, False)
print(f"picture: wrote {picture}, {width_px} x {height_px} pixels, {os.path.getsize(picture)} bytes")
