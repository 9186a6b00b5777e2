# Floorplan picture of the bank from the boxes of scripts/layout_picture.tcl
# Run with: klayout -zz -r scripts/layout_picture.py -rd boxes=FILE.txt -rd png=FILE.png [-rd width=PIXELS]
import klayout.db as db
import klayout.lay as lay

# Cell colour, macro colour (a darker shade of the same) and legend name of each unit
units = {
    "request": ("#1f77b4", "#0b3c66", "request pipeline"),
    "data_column": ("#2ca02c", "#155215", "data columns"),
    "check_column": ("#98df8a", "#4d8f3d", "check columns"),
    "decode": ("#d62728", None, "decode"),
    "erasure_map": ("#9467bd", "#4b2a73", "erasure map"),
    "response": ("#ff7f0e", None, "response"),
    "apb": ("#8c564b", None, "APB and registers"),
    "other": ("#b0b0b0", None, "buffers and other"),
}
pin_groups = {
    "command": "command, fill",
    "response": "response",
    "apb": "APB",
    "scan": "scan",
    "clock": "clocks, resets",
}

# Sizes in um
text_height = 8.5
macro_text_height = 10.0
tick_length = 4.0
pin_merge_gap = 1.0
gap = 1.5

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("lopburi_bank")
layer_colours = {}


def layer(name, colour):
    index = layout.layer(len(layer_colours) + 1, 0, name)
    layer_colours[index] = colour
    return index


cell_layers = {unit: layer(unit, cell) for unit, (cell, _, _) in units.items()}
macro_layers = {unit: layer(f"{unit}_macro", macro) for unit, (_, macro, _) in units.items() if macro}
outline = layer("outline", "#000000")
black_text = layer("black_text", "#000000")
white_text = layer("white_text", "#ffffff")
pins = layer("pins", "#000000")

font = db.TextGenerator.default_generator()


def text(string, height, rotate=False, stack=False):
    # KLayout's font has a zero with a centre dot that reads as an eight when the picture is scaled down, so the
    # letter O is drawn in its place. Its strokes are thin, so the glyphs are widened a little.
    string = string.replace("0", "O")
    if stack:
        region = db.Region()
        for row, character in enumerate(string):
            glyph = font.text(character, layout.dbu, height)
            region.insert(glyph.moved(-glyph.bbox().center().x, -round(row * height / layout.dbu)))
    else:
        region = font.text(string, layout.dbu, height)
    region = region.sized(round(0.04 * height / layout.dbu))
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    return region


def place(region, layer_index, x, y, anchor="centre"):
    box = region.bbox()
    reference = box.center() if anchor == "centre" else db.Point(box.left, box.center().y)
    shift = db.Point(round(x / layout.dbu), round(y / layout.dbu)) - reference
    top.shapes(layer_index).insert(region.moved(shift.x, shift.y))
    return region.bbox().moved(shift.x, shift.y).to_dtype(layout.dbu)


# Boxes
die = None
macros = []
pin_boxes = {}
count = 0
with open(boxes) as lines:
    for line in lines:
        fields = line.split()
        try:
            x0, y0, x1, y1 = (float(value) for value in fields[-4:])
        except ValueError:
            raise RuntimeError(f"layout_picture: unparsed line: {line.strip()}")
        box = db.DBox(x0, y0, x1, y1)
        if fields[0] == "die" and len(fields) == 5:
            die = box
        elif fields[0] == "macro" and len(fields) == 7 and fields[1] in macro_layers:
            macros.append((fields[1], fields[2], box))
        elif fields[0] == "pin" and len(fields) == 6 and fields[1] in pin_groups:
            pin_boxes.setdefault(fields[1], []).append(box)
        elif fields[0] in cell_layers and len(fields) == 5:
            top.shapes(cell_layers[fields[0]]).insert(box)
            count += 1
        else:
            raise RuntimeError(f"layout_picture: unparsed line: {line.strip()}")
if die is None or not macros or not pin_boxes or count == 0:
    raise RuntimeError("layout_picture: the boxes file lacks the die, the macros, the pins or placed cells")
top.shapes(outline).insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2,
                                     db.DPoint(die.left, die.top), die.p1], 0.4))

# Macros, each named by its column position or its use
# The macros of a back-to-back pair stand 0.04 um apart, so each is drawn a little smaller to show the gap.
for unit, label, box in macros:
    top.shapes(macro_layers[unit]).insert(box.enlarged(-0.4, -0.4))
    name = text(label, macro_text_height)
    if name.bbox().width() * layout.dbu > 0.85 * box.width():
        name = text(label, macro_text_height, stack=True)
    place(name, white_text, box.center().x, box.center().y)

# Pin groups outside the die, one lane per group on an edge: a line over the group's span with a band over each
# run of pins
def edge_box(edge, along_low, along_high, out_low, out_high):
    if edge == "north":
        return db.DBox(along_low, die.top + out_low, along_high, die.top + out_high)
    if edge == "south":
        return db.DBox(along_low, die.bottom - out_high, along_high, die.bottom - out_low)
    if edge == "west":
        return db.DBox(die.left - out_high, along_low, die.left - out_low, along_high)
    return db.DBox(die.right + out_low, along_low, die.right + out_high, along_high)


edges = {}
for group, boxes_of_group in pin_boxes.items():
    for box in boxes_of_group:
        centre = box.center()
        edge = min((centre.y - die.bottom, "south"), (die.top - centre.y, "north"),
                   (centre.x - die.left, "west"), (die.right - centre.x, "east"))[1]
        along = centre.y if edge in ("west", "east") else centre.x
        edges.setdefault(edge, {}).setdefault(group, []).append(along)
legend_top = die.bottom
for edge, groups in edges.items():
    for lane, group in enumerate(group for group in pin_groups if group in groups):
        start = gap + lane * (tick_length + 3 * gap + text_height)
        runs = []
        for along in sorted(groups[group]):
            if runs and along - runs[-1][1] < pin_merge_gap:
                runs[-1][1] = along
            else:
                runs.append([along, along])
        for low, high in runs:
            top.shapes(pins).insert(edge_box(edge, low - 0.4, high + 0.4, start, start + tick_length))
        low, high = runs[0][0], runs[-1][1]
        top.shapes(pins).insert(edge_box(edge, low, high, start + tick_length / 2 - 0.3, start + tick_length / 2 + 0.3))
        centre = edge_box(edge, low, high, start + tick_length + gap, start + tick_length + gap + text_height).center()
        label = text(pin_groups[group], text_height, rotate=edge in ("west", "east"))
        legend_top = min(legend_top, place(label, black_text, centre.x, centre.y).bottom)

# Legend below the south labels, wrapped at the die width
x = die.left
y = legend_top - 2 * gap - text_height / 2
for unit, (cell, macro, name) in units.items():
    label = text(name, text_height)
    entry_width = text_height * (2 if macro else 1) + gap + label.bbox().width() * layout.dbu
    if x + entry_width > die.right:
        x = die.left
        y -= 1.8 * text_height
    top.shapes(cell_layers[unit]).insert(db.DBox(x, y - text_height / 2, x + text_height, y + text_height / 2))
    x += text_height
    if macro:
        top.shapes(macro_layers[unit]).insert(db.DBox(x, y - text_height / 2, x + text_height, y + text_height / 2))
        x += text_height
    x = place(label, black_text, x + gap, y, "left").right + 2 * text_height

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, colour in layer_colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
# Cells are far below a pixel, so the picture is drawn at three times the size and scaled down.
picture = top.dbbox().enlarged(gap, gap)
pixels = int(globals().get("width", 1600))
view.save_image_with_options(png, pixels, round(pixels * picture.height() / picture.width()), 0, 3, 0, picture, False)
print(f"layout_picture: {count} cells and {len(macros)} macros drawn into {png}")
