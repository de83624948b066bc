# ============================================================================
# strip_picture.py : PNG picture of the cells an ECO changed
# ============================================================================

import math
import re

import pya

LONG_SIDE = 1600
MOST_BANDS = 8

# Margin in um, about two rows
MARGIN = 8.0

# ----------------------------------------------------------------------------
# Classes of cell, in drawing order from the back
# ----------------------------------------------------------------------------

# name, label, colour; the start cells are grey so that the added ones stand
# out, and the removed cells are drawn hollow on top
CLASSES = [
    ("start",   "cell of the start",  "#d6d6d6"),
    ("logic",   "logic",              "#3c78d8"),
    ("buffer",  "buffer, inverter",   "#f09018"),
    ("tie",     "tie cell",           "#a050c8"),
    ("antenna", "antenna diode",      "#8a6a40"),
    ("flop",    "scan flip-flop",     "#1f9e4a"),
    ("leaf",    "clock leaf buffer",  "#e01c1c"),
    ("tap",     "tap buffer",         "#00b4c8"),
    ("removed", "removed cell",       "#000000"),
]

NAMES = [
    ("eco1_clkbuf", "leaf"),
    ("eco1_tap",    "tap"),
]

PREFIXES = [
    ("sg13g2_sdf",     "flop"),
    ("sg13g2_df",      "flop"),
    ("sg13g2_buf",     "buffer"),
    ("sg13g2_inv",     "buffer"),
    ("sg13g2_dlygate", "buffer"),
    ("sg13g2_tie",     "tie"),
    ("sg13g2_antenna", "antenna"),
]

FILLERS = ("sg13g2_fill", "sg13g2_decap")
ROTATED = ("E", "W", "FE", "FW")


def classify(name, master):
    for prefix, kind in NAMES:
        if name.startswith(prefix):
            return kind
    for prefix, kind in PREFIXES:
        if master.startswith(prefix):
            return kind
    return "logic"


# DEF escapes bus brackets and the reports may not
def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Added and removed cells
# ----------------------------------------------------------------------------

# def_file (the ECO's), start_def, lef_files, added, removed and out_file are
# given with -rd on the command line. The reports hold one cell a line, its
# name first.

with open(added) as report:
    added_names = {plain(line.split()[0]) for line in report if line.strip()}

with open(removed) as report:
    removed_names = {plain(line.strip()) for line in report if line.strip()}

# ----------------------------------------------------------------------------
# Read the ECO's DEF with cell outlines only
# ----------------------------------------------------------------------------

config = pya.LEFDEFReaderConfiguration()
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
for setting in ("placement_blockages", "pins", "lef_pins", "routing", "special_routing",
                "via_geometry", "obstructions", "blockages", "fills", "labels", "lef_labels"):
    setattr(config, "produce_" + setting, False)
config.instance_property_name = 1

options = pya.LoadLayoutOptions()
options.lefdef_config = config

design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()
outline = next(index for index in design.layer_indexes()
               if design.get_info(index).name == "OUTLINE")
die = top.bbox_per_layer(outline)

boxes = {name: [] for name, label, colour in CLASSES}
lanes = []
found = set()
# Power grid vias come in as instances without a DEF component name
for instance in top.each_inst():
    if instance.property(1) is None:
        continue
    name = plain(str(instance.property(1)))
    master = instance.cell.name
    box = instance.bbox(outline)
    if name in added_names:
        boxes[classify(name, master)].append(box)
        found.add(name)
    elif master.startswith("sg13g2_") and not master.startswith(FILLERS):
        boxes["start"].append(box)
    elif not master.startswith("sg13g2_"):
        lanes.append((name, box))

missing = added_names - found
if missing:
    print(f"{len(missing)} added cells not in {def_file}, first {sorted(missing)[0]}")

# ----------------------------------------------------------------------------
# Removed cells from the start's DEF
# ----------------------------------------------------------------------------

# Only the component lines are read, with each master's outline from the
# ECO's layout, so the start's DEF needs no second full read
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
units = 1000
with open(start_def) as start:
    for line in start:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = component.match(line)
        if not match or plain(match.group(1)) not in removed_names:
            continue
        cell = design.cell(match.group(2))
        if cell is None:
            print(f"removed cell {match.group(1)}: master {match.group(2)} not in the ECO's layout")
            continue
        size = cell.bbox_per_layer(outline)
        width, height = size.width(), size.height()
        if match.group(5) in ROTATED:
            width, height = height, width
        x = round(int(match.group(3)) / units / design.dbu)
        y = round(int(match.group(4)) / units / design.dbu)
        boxes["removed"].append(pya.Box(x, y, x + width, y + height))

# ----------------------------------------------------------------------------
# Region and bands
# ----------------------------------------------------------------------------

changed = pya.Box()
for name, label, colour in CLASSES:
    if name != "start":
        for box in boxes[name]:
            changed += box

margin = round(MARGIN / design.dbu)
region = changed.enlarged(margin, margin)
# Cells spread over more than half the strip are shown over its whole width
if changed.width() > die.width() // 2:
    region = pya.Box(die.left, region.bottom, die.right, region.top)
region &= die

# The region is far wider than high, so it is cut into bands stacked one
# below the other. The count is the one that gives the largest scale.
shown = [(name, label) for name, label, colour in CLASSES if boxes[name]]


def arrangement(count):
    band_width = math.ceil(region.width() / count)
    # About 14 pixels high in the image
    text_size = band_width // 110
    columns = max(1, band_width // (20 * text_size))
    legend = ((len(shown) + columns - 1) // columns) * 2 * text_size
    pitch = region.height() + 3 * text_size
    height = 3 * text_size + count * pitch + legend + text_size
    width = band_width + 2 * text_size
    return LONG_SIDE / max(width, height), count, band_width, text_size, columns, pitch


_, count, band_width, text_size, columns, pitch = max(
    arrangement(count) for count in range(1, MOST_BANDS + 1))

bands = []
for number in range(count):
    left = region.left + number * band_width
    window = pya.Box(left, region.bottom, min(left + band_width, region.right), region.top)
    bands.append((window, pya.Trans(-number * band_width, -number * pitch)))

# ----------------------------------------------------------------------------
# Picture layout, one layer for each class
# ----------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell(top.name)
layers = {}
for number, (name, label, colour) in enumerate(CLASSES):
    layers[name] = picture.layer(number + 1, 0, name)
for number, name in enumerate(("band", "lane", "die", "text")):
    layers[name] = picture.layer(100 + number, 0, name)

counts = {name: 0 for name, label, colour in CLASSES}
for name, label, colour in CLASSES:
    for box in boxes[name]:
        inside = False
        for window, move in bands:
            part = box & window
            if part.area() > 0:
                canvas.shapes(layers[name]).insert(part.transformed(move))
                inside = True
        counts[name] += inside

# Edges rather than boxes, so that a band's cut adds no false edge
for window, move in bands:
    canvas.shapes(layers["band"]).insert(window.transformed(move))
    for layer, box in [("die", die)] + [("lane", box) for name, box in lanes]:
        for edge in pya.Polygon(box).each_edge():
            part = edge.clipped(window)
            if part is not None and part.length() > 0:
                canvas.shapes(layers[layer]).insert(part.transformed(move))

print(f"{top.name}: cells in x {region.left * design.dbu:.0f} to {region.right * design.dbu:.0f} um, "
      f"y {region.bottom * design.dbu:.0f} to {region.top * design.dbu:.0f} um, in {count} bands")
for name, label, colour in CLASSES:
    print(f"  {label:20s} {counts[name]:7d}")

# ----------------------------------------------------------------------------
# Titles, lane names and legend
# ----------------------------------------------------------------------------


def write(string, x, y, align=pya.Text.HAlignLeft):
    text = pya.Text(string, pya.Trans(pya.Point(x, y)))
    text.size = text_size
    text.halign = align
    text.valign = pya.Text.VAlignCenter
    canvas.shapes(layers["text"]).insert(text)


def microns(value):
    return f"{value * design.dbu:.0f}"


write(f"{top.name}: cells added by the ECO in colour, y {microns(region.bottom)} to "
      f"{microns(region.top)} um", region.left, region.top + 2 * text_size)

for window, move in bands:
    top_left = move * pya.Point(window.left, window.top)
    write(f"x {microns(window.left)} to {microns(window.right)} um", top_left.x,
          top_left.y + text_size)
    for name, box in lanes:
        part = box & window
        if part.width() > 12 * text_size and box.bottom < window.top:
            write(name, part.transformed(move).center().x, top_left.y + text_size,
                  pya.Text.HAlignCenter)

legend_top = region.bottom - (count - 1) * pitch - text_size
column_pitch = band_width // columns
for position, (name, label) in enumerate(shown):
    x = region.left + (position % columns) * column_pitch
    y = legend_top - (position // columns + 1) * 2 * text_size
    canvas.shapes(layers[name]).insert(pya.Box(x, y, x + text_size, y + text_size))
    write(f"{label} ({counts[name]})", x + 3 * text_size // 2, y + text_size // 2)

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------

# Text boxes are not reliable in a cell box, so the frame is computed
rows = (len(shown) + columns - 1) // columns
extent = pya.Box(region.left - text_size, legend_top - rows * 2 * text_size - text_size // 2,
                 region.left + band_width + text_size, region.top + 3 * text_size)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", str(text_size * picture.dbu))
index = view.show_layout(picture, False)

# Without this the view shows the cell as an empty frame with its name
view.max_hier()

view.clear_layers()
drawing = [(name, colour, 1 if name == "removed" else 0, 2 if name == "removed" else 1)
           for name, label, colour in CLASSES]
drawing += [("band", "#909090", 1, 1), ("lane", "#2c6e2c", 1, 2), ("die", "#000000", 1, 2),
            ("text", "#000000", 0, 0)]

# Later layers are drawn on top. Pattern 1 is hollow.
for name, colour, pattern, width in drawing:
    node = pya.LayerPropertiesNode()
    info = picture.get_info(layers[name])
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)

width = round(extent.width() * LONG_SIDE / max(extent.width(), extent.height()))
height = round(extent.height() * LONG_SIDE / max(extent.width(), extent.height()))
view.zoom_box(extent.to_dtype(picture.dbu))
view.save_image_with_options(out_file, width, height, 0, 2, 0,
                             extent.to_dtype(picture.dbu), False)
print(f"{out_file}: {width} x {height} pixels")
