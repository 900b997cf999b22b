# Layout picture by unit

import glob
import os
import re
import sys

import pya

# Colour the cells by top-level instance
UNITS = [
    ("lane 0", "#08306b", ["u_lane0"]),
    ("lane 1", "#2171b5", ["u_lane1"]),
    ("lane 2", "#4292c6", ["u_lane2"]),
    ("lane 3", "#9ecae1", ["u_lane3"]),
    ("bonding", "#17becf", ["u_bond0", "u_bond1"]),
    ("merge", "#8c564b", ["u_merge"]),
    ("parse", "#e377c2", ["u_parse"]),
    ("hash", "#d62728", ["u_hash"]),
    ("RSS indirection", "#ff7f0e", ["u_rss"]),
    ("reassembly", "#2ca02c", ["u_reasm", "u_link_loss"]),
    ("data banks", "#bcbd22", ["u_banks"]),
    ("output", "#9467bd", ["u_out"]),
    ("configuration", "#ffd92f", ["u_cfg"]),
    ("statistics", "#c7e9c0", ["u_stats"]),
    ("reset and event sync", "#3f3f3f", ["u_rst", "u_wake_sync", "u_error_sync"]),
    ("clock tree, gates, buffers", "#b4b4b4", ["u_clk", "u_branch_bond0", "u_branch_bond1", "u_branch_merge",
                                               "u_branch_parse", "u_branch_hash", "u_branch_rss", "u_branch_reasm",
                                               "u_branch_banks", "u_branch_out", "u_branch_stats", "u_branch_cfg"]),
]

# Colour the pins by interface
PINS = [
    ("lane data", "#08306b", r"lane\d_(data|valid)$"),
    ("AXI4-Stream", "#6a3d9a", r"m_axis_\w+$"),
    ("AXI4-Lite", "#1b7837", r"s_axil_\w+$"),
    ("clocks", "#e31a1c", r"(lane\d_clk|core_clk|cfg_clk_out)$"),
    ("resets", "#ff7f00", r"\w+_rst_n$"),
    ("scan", "#8c510a", r"scan_\w+$"),
]

SKIPPED_MASTERS = re.compile(r"(FILLER|DECAP|TAPCELL)")
MACRO_MASTERS = re.compile(r"fakeram")
UNIT_PATH = re.compile(r"((?:\\.|[^/\\])*)/")
POINT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def require(condition, message):
    if not condition:
        print("layout_picture: " + message, file=sys.stderr)
        sys.exit(1)


def text(region, string, x, y, height, layout, upright=False):
    """Draw string with its lower left corner at (x, y), cap height in um."""
    generator = pya.TextGenerator.default_generator()
    glyphs = generator.text(string, layout.dbu, height / 0.7)
    if upright:
        glyphs.transform(pya.Trans(pya.Trans.R90))
    glyphs.move(int(round(x / layout.dbu)), int(round(y / layout.dbu)))
    region.insert(glyphs)


def text_width(string, height):
    return len(string) * 0.83 * height


# Take the inputs from the command line
def_path = globals().get("def_file")
lef_dir = globals().get("lef_dir")
png = globals().get("png")
require(def_path and lef_dir and png, "give -rd def_file=DEF -rd lef_dir=DIR -rd png=PNG")
require(os.path.isfile(def_path), "no DEF at " + def_path)
lef_files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
require(lef_files, "no LEF in " + lef_dir)

# Read the cell sizes from every LEF in the folder
print("reading", len(lef_files), "LEF files from", lef_dir)
sizes = {}
for lef in lef_files:
    macro = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro is not None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
print(len(sizes), "masters")

# Read the outline, components and pins, and stop before the wiring
print("reading", def_path)
units_per_um = None
die = None
components = []
pins = []
section = None
record = ""
with open(def_path) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units_per_um = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.match(r"-?\d+$", w)]
                require(len(numbers) == 4, "DIEAREA is not a rectangle")
                die = [n / units_per_um for n in numbers]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
            continue
        if words[0] == "END" and words[1] == section:
            section = None
            continue
        record = record + " " + line.strip() if record else line.strip()
        if not record.endswith(";"):
            continue
        if section == "COMPONENTS":
            components.append(record)
        else:
            pins.append(record)
        record = ""
require(units_per_um and die, "no UNITS or DIEAREA in the DEF")
require(components, "no COMPONENTS in the DEF")
require(pins, "no PINS in the DEF")
print(len(components), "components and", len(pins), "pins")

# Set up the picture layers
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = []


def add_layer(number, fill, frame, solid=True, width=1):
    index = layout.layer(number, 0)
    styles.append((number, fill, frame, solid, width))
    return top.shapes(index)


die_layer = add_layer(1, None, "#606060")
macro_layer = add_layer(2, "#ececec", "#202020", width=2)
text_layer = add_layer(3, "#000000", "#000000")
unit_layers = []
unit_of = {}
for position, (label, colour, prefixes) in enumerate(UNITS):
    unit_layers.append(add_layer(10 + position, colour, colour))
    for prefix in prefixes:
        unit_of[prefix] = position
grey = len(UNITS) - 1
pin_layers = [add_layer(40 + position, colour, colour) for position, (label, colour, pattern) in enumerate(PINS)]
pin_patterns = [re.compile(pattern) for label, colour, pattern in PINS]


def box(x1, y1, x2, y2):
    return pya.DBox(x1, y1, x2, y2)


die_width = die[2] - die[0]
die_height = die[3] - die[1]
die_layer.insert(box(*die))

# Draw the standard cells by unit and the macros with their names
counts = [0] * len(UNITS)
macros = []
for record in components:
    words = record.split()
    name, master = words[1], words[2]
    if SKIPPED_MASTERS.match(master):
        continue
    require(master in sizes, "no LEF size for " + master)
    placed = POINT.search(record)
    require(placed, "component without a location: " + name)
    x = float(placed.group(1)) / units_per_um
    y = float(placed.group(2)) / units_per_um
    width, height = sizes[master]
    if placed.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    if MACRO_MASTERS.match(master):
        macros.append((name, box(x, y, x + width, y + height)))
        continue
    path = UNIT_PATH.match(name)
    if path:
        require(path.group(1) in unit_of, "cell in an unknown unit: " + name)
        unit = unit_of[path.group(1)]
    else:
        unit = grey
    unit_layers[unit].insert(box(x, y, x + width, y + height))
    counts[unit] += 1
for (label, colour, prefixes), count in zip(UNITS, counts):
    print("  %-20s %7d cells" % (label, count))
require(len(macros) == 7, "expected 7 SRAM macros, found %d" % len(macros))

labels = pya.Region()
for name, outline in macros:
    macro_layer.insert(outline)
    label = name.split("/")[-2] if name.endswith("/u_macro") else name.split("/")[-1]
    across = min(3.0, 0.45 * outline.height(), 0.9 * outline.width() / (0.83 * len(label)))
    along = min(3.0, 0.45 * outline.width(), 0.9 * outline.height() / (0.83 * len(label)))

    # Write the name up the macro where it reads larger that way
    if along > across:
        text(labels, label, outline.center().x + along / 2,
             outline.center().y - text_width(label, along) / 2, along, layout, upright=True)
    else:
        text(labels, label, outline.center().x - text_width(label, across) / 2,
             outline.center().y - across / 2, across, layout)
    print("  macro %-10s at %.2f, %.2f" % (label, outline.left, outline.bottom))

# Mark the pins outside the die edge they sit on
pin_counts = [0] * len(PINS)
for record in pins:
    words = record.split()
    name = words[1]
    if "USE POWER" in record or "USE GROUND" in record:
        continue
    group = [g for g, pattern in enumerate(pin_patterns) if pattern.match(name.split("[")[0])]
    require(group, "pin in no group: " + name)
    placed = POINT.search(record)
    require(placed, "pin without a location: " + name)
    x = float(placed.group(1)) / units_per_um
    y = float(placed.group(2)) / units_per_um
    length = 5.0 if PINS[group[0]][0] == "clocks" else 3.0
    half = 0.6 if PINS[group[0]][0] == "clocks" else 0.15
    edges = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(edges, key=edges.get)
    if edge == "west":
        mark = box(die[0] - length, y - half, die[0], y + half)
    elif edge == "east":
        mark = box(die[2], y - half, die[2] + length, y + half)
    elif edge == "north":
        mark = box(x - half, die[3], x + half, die[3] + length)
    else:
        mark = box(x - half, die[1] - length, x + half, die[1])
    pin_layers[group[0]].insert(mark)
    pin_counts[group[0]] += 1
for (label, colour, pattern), count in zip(PINS, pin_counts):
    print("  %-20s %7d pins" % (label, count))

# Draw the legend east of the die
row = 7.0
size = 4.5
height = 3.2
left = die[2] + 10.0
y = die[3] - size


def legend_entry(shapes, label):
    global y
    shapes.insert(box(left, y, left + size, y + size))
    text(labels, label, left + size + 2.0, y + (size - height) / 2, height, layout)
    y -= row


text(labels, "Cells", left, y, height, layout)
y -= row
for shapes, (label, colour, prefixes) in zip(unit_layers, UNITS):
    legend_entry(shapes, label)
legend_entry(macro_layer, "SRAM macro")
y -= row / 2
text(labels, "Pins", left, y, height, layout)
y -= row
for shapes, (label, colour, pattern) in zip(pin_layers, PINS):
    legend_entry(shapes, label)

# Draw a 20 um scale bar under the die
# The font has capitals only, so the bar carries no unit and its length
# is given with the picture.
labels.insert(pya.DBox(0, -6.0, 20.0, -5.2).to_itype(layout.dbu))
text_layer.insert(labels)

# Render and save
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for number, fill, frame, solid, width in styles:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.frame_color = int(frame[1:], 16)
    if fill is None:
        node.transparent = True
        node.dither_pattern = 1
    else:
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = 0
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

longest = max(text_width(label, height) for label, colour, pattern in UNITS + PINS)
extent = box(die[0] - 7.0, die[1] - 9.0, left + size + 2.0 + longest + 3.0, die[3] + 7.0)
long_side = 900
scale = long_side / max(extent.width(), extent.height())
pixels_x = int(round(extent.width() * scale))
pixels_y = int(round(extent.height() * scale))
view.save_image_with_options(png, pixels_x, pixels_y, 0, 1, 0, extent, False)
print("layout picture written to %s, %d x %d px, %d bytes" % (png, pixels_x, pixels_y, os.path.getsize(png)))
