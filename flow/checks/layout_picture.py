# ============================================================================
# layout_picture.py : PNG picture of a placed DEF
# ============================================================================

import pya

LONG_SIDE = 1100

# ----------------------------------------------------------------------------
# Classes of instance, in drawing order from the back
# ----------------------------------------------------------------------------

# name, label, fill, pattern (0 solid, 5 hatched)
CLASSES = [
    ("halo",   "placement blockage", "#b0b0b0", 5),
    ("logic",  "logic",              "#8fb8de", 0),
    ("buffer", "buffer, inverter",   "#e0a030", 0),
    ("tie",    "tie cell",           "#a060c0", 0),
    ("flop",   "scan flip-flop",     "#2e8b57", 0),
    ("gate",   "clock gate",         "#d02020", 0),
    ("macro",  "SRAM macro",         "#a9b4c6", 0),
    ("block",  "lane partition",     "#c8d8c0", 0),
    ("other",  "other cell",         "#606060", 0),
    ("pin",    "pin",                "#d000d0", 0),
]

PREFIXES = [
    ("sg13g2_sdf",     "flop"),
    ("sg13g2_df",      "flop"),
    ("sg13g2_lgcp",    "gate"),
    ("sg13g2_buf",     "buffer"),
    ("sg13g2_inv",     "buffer"),
    ("sg13g2_dlygate", "buffer"),
    ("sg13g2_tie",     "tie"),
    ("sg13g2_",        "logic"),
    ("RM_IHPSG13_",    "macro"),
    ("dru_lane",       "block"),
]


def classify(master):
    for prefix, name in PREFIXES:
        if master.startswith(prefix):
            return name
    return "other"


# ----------------------------------------------------------------------------
# Read the DEF with outlines, blockages and pins only
# ----------------------------------------------------------------------------

# def_file, lef_files and out_file are given with -rd on the command line.
# Macros are always taken from the LEF, because the default mode leaves the
# cells empty without their layouts.

config = pya.LEFDEFReaderConfiguration()
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_pins = True
config.produce_lef_pins = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_fills = False
config.produce_labels = False
config.produce_lef_labels = False
config.instance_property_name = 1
config.pin_property_name = 2

options = pya.LoadLayoutOptions()
options.lefdef_config = config

design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()

def layer_named(name):
    for index in design.layer_indexes():
        if design.get_info(index).name == name:
            return index
    return None

outline = layer_named("OUTLINE")
blockage = layer_named("PLACEMENT_BLK")
pin_layers = [index for index in design.layer_indexes()
              if design.get_info(index).name.endswith(".PIN")]

# ----------------------------------------------------------------------------
# Picture layout, one layer for each class
# ----------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell(top.name)
layers = {}
for number, (name, label, fill, pattern) in enumerate(CLASSES):
    layers[name] = picture.layer(number + 1, 0, name)
layers["die"] = picture.layer(100, 0, "die")
layers["text"] = picture.layer(101, 0, "text")

die = top.bbox_per_layer(outline)
canvas.shapes(layers["die"]).insert(die)

counts = {name: 0 for name, label, fill, pattern in CLASSES}
labels = []
# Power grid vias come in as instances without a DEF component name
for instance in top.each_inst():
    if instance.property(1) is None:
        continue
    kind = classify(instance.cell.name)
    box = instance.bbox(outline)
    canvas.shapes(layers[kind]).insert(box)
    counts[kind] += 1

    if kind in ("macro", "block"):
        labels.append((str(instance.property(1)), box))

if blockage is not None:
    for shape in top.shapes(blockage).each():
        canvas.shapes(layers["halo"]).insert(shape.polygon)
        counts["halo"] += 1

# Signal pins are far below a pixel, so each is drawn as a marker of fixed
# size. Power pins run along whole straps and are left out.
marker = max(die.width(), die.height()) // 160
pins = {}
for index in pin_layers:
    for shape in top.shapes(index).each():
        pins.setdefault(shape.property(2), []).append(shape.bbox())

for name, boxes in pins.items():
    if max(max(box.width(), box.height()) for box in boxes) > marker:
        continue
    for box in boxes:
        center = box.center()
        canvas.shapes(layers["pin"]).insert(pya.Box(center.x - marker // 2, center.y - marker // 2,
                                                    center.x + marker // 2, center.y + marker // 2))
    counts["pin"] += 1

print(f"{top.name}: instances, blockages and signal pins by class")
for name, label, fill, pattern in CLASSES:
    print(f"  {label:20s} {counts[name]:7d}")

# ----------------------------------------------------------------------------
# Instance names and legend
# ----------------------------------------------------------------------------

text_size = max(die.width(), die.height()) // 60
for name, box in labels:
    text = pya.Text(name, pya.Trans(box.center()))
    text.size = text_size
    text.halign = pya.Text.HAlignCenter
    text.valign = pya.Text.VAlignCenter
    canvas.shapes(layers["text"]).insert(text)

# Only the classes present are listed, in rows below the die. A column takes
# about 13 text heights for the longest label and its swatch.
shown = [(name, label) for name, label, fill, pattern in CLASSES if counts[name]]
columns = max(1, die.width() // (13 * text_size))
pitch = die.width() // columns
swatch = text_size
for position, (name, label) in enumerate(shown):
    x = die.left + (position % columns) * pitch
    y = die.bottom - (position // columns + 1) * 2 * swatch
    canvas.shapes(layers[name]).insert(pya.Box(x, y, x + swatch, y + swatch))
    text = pya.Text(label, pya.Trans(pya.Point(x + 3 * swatch // 2, y + swatch // 2)))
    text.size = text_size
    text.valign = pya.Text.VAlignCenter
    canvas.shapes(layers["text"]).insert(text)

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------

# Text boxes are not reliable in a cell box, so the frame is the die and legend
rows = (len(shown) + columns - 1) // columns
margin = text_size
extent = pya.Box(die.left - margin, die.bottom - 2 * rows * swatch - margin,
                 die.right + margin, die.top + margin)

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
drawing = [(name, fill, pattern) for name, label, fill, pattern in CLASSES]
drawing += [("die", "#000000", 1), ("text", "#000000", 0)]

# Later layers are drawn on top. Pattern 1 is hollow, so the die is a frame.
for name, fill, pattern in drawing:
    node = pya.LayerPropertiesNode()
    info = picture.get_info(layers[name])
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(fill[1:], 16) if name != "halo" else 0x808080
    node.dither_pattern = pattern
    node.width = 2 if name == "die" else 0
    view.insert_layer(view.end_layers(), node)

scale = LONG_SIDE / max(extent.width(), extent.height())
width = round(extent.width() * scale)
height = round(extent.height() * scale)
view.zoom_box(extent.to_dtype(picture.dbu))
view.save_image_with_options(out_file, width, height, 0, 2, 0,
                             extent.to_dtype(picture.dbu), False)
print(f"{out_file}: {width} x {height} pixels")
