# Floorplan picture

import os
import re
import sys
import time

import pya

start = time.time()


def fail(message):
    print(f"picture: FAIL, {message}")
    sys.exit(1)


# Check the arguments
for name in ("def_file", "picture"):
    if name not in globals():
        fail(f"no {name} given (-rd {name}=...)")
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set, so the kit's LEF files cannot be found")
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")

# Read the DEF up to its nets
print(f"picture: reading {def_file}")
try:
    with open(def_file) as stream:
        text = stream.read()
except OSError as error:
    fail(f"cannot read {def_file}: {error}")
end_of_cells = re.search(r"^\s*(SPECIALNETS|NETS)\b", text, re.M)
if end_of_cells:
    text = text[:end_of_cells.start()]


def section(keyword):
    match = re.search(rf"^\s*{keyword}\s+\d+\s*;(.*?)^\s*END\s+{keyword}\b", text, re.M | re.S)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
die_match = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
if not (design and units and die_match):
    fail(f"{def_file} is not a placed DEF (no DESIGN, UNITS or rectangular DIEAREA)")
design = design.group(1)
scale = 1.0 / int(units.group(1))
die = pya.DBox(*[int(value) * scale for value in die_match.groups()])
print(f"picture: design {design}, die {die.width():.2f} x {die.height():.2f} um")

# Collect the rows
rows = []
row_pattern = r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
for site, x, y, count, repeat, step_x, step_y in re.findall(row_pattern, text, re.M):
    rows.append((site, int(x) * scale, int(y) * scale, int(count), int(repeat), int(step_x) * scale, int(step_y) * scale))
print(f"picture: read {len(rows)} rows")

# Collect the components
components = []
for body in re.findall(r"-\s+(.*?);", section("COMPONENTS"), re.S):
    words = body.split()
    place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
    if len(words) < 2 or not place:
        continue
    components.append((unescape(words[0]), words[1], int(place.group(2)) * scale, int(place.group(3)) * scale, place.group(4)))
print(f"picture: read {len(components)} components")
if not components:
    fail(f"{def_file} holds no placed components")

# Collect the signal pins
pins = []
power_pins = 0
for body in re.findall(r"-\s+(.*?);", section("PINS"), re.S):
    place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
    if re.search(r"\+\s*USE\s+(POWER|GROUND)", body) or re.search(r"\+\s*SPECIAL", body):
        power_pins += 1
    elif place:
        pins.append((unescape(body.split()[0]), int(place.group(2)) * scale, int(place.group(3)) * scale))
print(f"picture: read {len(pins)} signal pins, left out {power_pins} supply pins")

# Collect the blockages
placement_blockages = []
routing_blockages = 0
for body in re.findall(r"-\s+(.*?);", section("BLOCKAGES"), re.S):
    boxes = re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
    if body.lstrip().startswith("PLACEMENT"):
        placement_blockages += [pya.DBox(*[int(value) * scale for value in box]) for box in boxes]
    else:
        routing_blockages += len(boxes)
print(f"picture: read {len(placement_blockages)} placement and {routing_blockages} routing blockages")


# Read the cell sizes and the memories' signal pins from LEF
def read_lef(path, macros):
    macro = None
    pin = None
    use = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" or (words[0] == "SITE" and ";" not in words):
                macro = {"size": None, "pins": [], "class": ""}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "RECT" and pin and use == "SIGNAL":
                macro["pins"].append(pya.DBox(*[float(value) for value in words[1:5]]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


macros = {}
read_lef(os.path.join(lef_dir, "sg13g2_stdcell.lef"), macros)
memory_masters = sorted({master for _, master, _, _, _ in components if master.startswith("RM_IHPSG13_1P_")})
if not memory_masters:
    fail(f"{def_file} holds no memories (no RM_IHPSG13_1P_* components)")
for master in memory_masters:
    path = os.path.join(lef_dir, f"{master}.lef")
    if not os.path.exists(path):
        fail(f"no LEF for the memory {master} at {path}")
    read_lef(path, macros)
    if not macros.get(master, {}).get("size"):
        fail(f"{path} gives no SIZE for {master}")
print(f"picture: read {len(macros)} LEF macros from {lef_dir}")

# Map DEF orientations to transformations
orientations = {
    "N": (pya.DTrans.R0, "R0"), "S": (pya.DTrans.R180, "R180"),
    "W": (pya.DTrans.R90, "R90"), "E": (pya.DTrans.R270, "R270"),
    "FN": (pya.DTrans.M90, "MY"), "FS": (pya.DTrans.M0, "MX"),
    "FW": (pya.DTrans.M135, "MX R90"), "FE": (pya.DTrans.M45, "MY R90"),
}


def placement(size, x, y, orientation):
    rotation = pya.DTrans(orientations[orientation][0])
    outline = rotation * pya.DBox(0, 0, size[0], size[1])
    return pya.DTrans(pya.DVector(x - outline.left, y - outline.bottom)) * rotation


# Name the memories briefly
def short_name(instance):
    record = re.search(r"banks\[(\d+)\]", instance)
    tile = re.search(r"u_tile\[(\d+)\]", instance)
    baseline = re.search(r"bank_(even|odd)", instance)
    if instance.startswith("u_ingest") and record:
        return "record " + chr(ord("A") + int(record.group(1)))
    if tile and "coefficients" in instance:
        return f"C{tile.group(1)}"
    if instance.startswith("u_classifier") and baseline:
        return f"baseline {baseline.group(1)}"
    return "/".join(instance.split("/")[-3:-1]) or instance


# Find the edge that holds most of a memory's signal pins
def pin_edge(macro):
    width, height = macro["size"]
    votes = {"bottom": [], "top": [], "left": [], "right": []}
    for box in macro["pins"]:
        gaps = {"bottom": box.bottom, "top": height - box.top, "left": box.left, "right": width - box.right}
        votes[min(gaps, key=gaps.get)].append(box)
    edge, boxes = max(votes.items(), key=lambda item: len(item[1]))
    if not boxes:
        return None
    span = boxes[0]
    for box in boxes:
        span += box
    depth = 8.0
    if edge == "bottom":
        return pya.DBox(span.left, 0, span.right, depth)
    if edge == "top":
        return pya.DBox(span.left, height - depth, span.right, height)
    if edge == "left":
        return pya.DBox(0, span.bottom, depth, span.top)
    return pya.DBox(width - depth, span.bottom, width, span.top)


# Place the memories
memories = []
for instance, master, x, y, orientation in components:
    if master in memory_masters:
        if orientation not in orientations:
            fail(f"{instance} has an unknown orientation {orientation}")
        macro = macros[master]
        transform = placement(macro["size"], x, y, orientation)
        edge = pin_edge(macro)
        memories.append({
            "name": short_name(instance),
            "orientation": orientations[orientation][1],
            "outline": transform * pya.DBox(0, 0, *macro["size"]),
            "pins": transform * edge if edge else None,
        })
print(f"picture: placed {len(memories)} memories")

# Sum the cell area per 25 um bin
bin_size = 25.0
columns = int((die.width() + bin_size - 1e-6) // bin_size)
lines = int((die.height() + bin_size - 1e-6) // bin_size)
area = [[0.0] * columns for _ in range(lines)]
unknown = set()
cells = 0
fillers = 0
for instance, master, x, y, orientation in components:
    if master in memory_masters:
        continue
    if master not in macros or not macros[master]["size"]:
        unknown.add(master)
        continue
    if macros[master]["class"] == "CORE SPACER":
        fillers += 1
        continue
    cells += 1
    width, height = macros[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = x - die.left, y - die.bottom
    for line in range(max(0, int(bottom // bin_size)), min(lines, int((bottom + height) // bin_size) + 1)):
        overlap_y = min(bottom + height, (line + 1) * bin_size) - max(bottom, line * bin_size)
        for column in range(max(0, int(left // bin_size)), min(columns, int((left + width) // bin_size) + 1)):
            overlap_x = min(left + width, (column + 1) * bin_size) - max(left, column * bin_size)
            if overlap_x > 0 and overlap_y > 0:
                area[line][column] += overlap_x * overlap_y
if unknown:
    print(f"picture: warning, no LEF size for {len(unknown)} masters, left out of the density: {', '.join(sorted(unknown)[:5])}")
if fillers:
    print(f"picture: left {fillers} filler and decap cells out of the density")
peak = max(max(line) for line in area) / (bin_size * bin_size)
print(f"picture: binned {cells} standard cells on a {columns} x {lines} grid of {bin_size:g} um, peak density {peak:.0%}")

# Frame the die with room for the pin labels, title and legend
width = 1800
frame = pya.DBox(die.left - 380, die.bottom - 330, die.right + 380, die.top + 260)
height = int(round(width * frame.height() / frame.width()))
pixel = frame.width() / width

# Set up the layout and its layers
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
layer_count = 0


def add_layer(fill, frame_color, dither=0, line_width=1, style=0):
    global layer_count
    layer_count += 1
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer_count}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame_color
    properties.dither_pattern = dither
    properties.width = line_width
    properties.line_style = style
    view.insert_layer(view.end_layers(), properties)
    return layout.layer(layer_count, 0)


def draw(layer, box):
    top.shapes(layer).insert(box)


# Write a label in the scalable font
# The font draws one pixel wide strokes, so each label is written twice, a pixel apart, to read well at 1800 pixels.
# The view marks each text origin with a dot in the layer's frame colour, so text layers take their background as frame colour.
horizontal = {"left": pya.HAlign.HAlignLeft, "center": pya.HAlign.HAlignCenter, "right": pya.HAlign.HAlignRight}
vertical = {"top": pya.VAlign.VAlignTop, "center": pya.VAlign.VAlignCenter, "bottom": pya.VAlign.VAlignBottom}


def label(layer, words, x, y, size, align="center", valign="center"):
    for shift in (0.0, pixel):
        text = pya.DText(words, pya.DTrans(pya.DVector(x + shift, y)), size, -1)
        text.halign = horizontal[align]
        text.valign = vertical[valign]
        top.shapes(layer).insert(text)


def text_width(words, size):
    return 0.9 * size * len(words)


# Pick the colours
solid, hollow, hatched, cross_hatched = 0, 1, 9, 13
shades = [0xf0f0f0, 0xdcdcdc, 0xc6c6c6, 0xafafaf, 0x979797, 0x7c7c7c]
rows_layer = add_layer(0xf7f2e0, 0xf7f2e0)
density_layers = [add_layer(shade, shade) for shade in shades]
blockage_layer = add_layer(0xa0522d, 0xa0522d, hatched, 2)
keepout_layer = add_layer(0xcc0000, 0xcc0000, cross_hatched, 3)
plate_layer = add_layer(0xffffff, 0xffffff)
memory_layer = add_layer(0xd4e4f7, 0x1f3f7f, solid, 3)
memory_pin_layer = add_layer(0xff8c00, 0xff8c00)
core_layer = add_layer(0x000000, 0x404040, hollow, 2, 2)
die_layer = add_layer(0x000000, 0x000000, hollow, 3)
ink_layer = add_layer(0x000000, 0x000000)
text_layer = add_layer(0xffffff, 0xffffff)
memory_text_layer = add_layer(0xd4e4f7, 0xd4e4f7)
groups = [
    ("dig_*", ("dig_",), 0x1b9e77),
    ("res_*", ("res_",), 0x8e2cc0),
    ("reg_*", ("reg_",), 0x2266dd),
    ("clk_*, rst_*, scan_*", ("clk_", "rst_", "scan_"), 0xd0206f),
    ("other pins", ("",), 0x606060),
]
group_layers = [add_layer(color, color) for _, _, color in groups]

# Draw the rows and the core extent
core = pya.DBox()
row_region = pya.Region()
for site, x, y, count, repeat, step_x, step_y in rows:
    if not macros.get(site, {}).get("size"):
        fail(f"the row site {site} has no SIZE in the standard-cell LEF")
    row_height = macros[site]["size"][1]
    box = pya.DBox(x, y, x + step_x * max(count, 1), y + step_y * (repeat - 1) + row_height)
    core += box
    row_region.insert(box.to_itype(layout.dbu))
top.shapes(rows_layer).insert(row_region.merged())
if rows:
    draw(core_layer, core)

# Draw the density map
for line in range(lines):
    for column in range(columns):
        density = area[line][column] / (bin_size * bin_size)
        if density > 0.005:
            level = min(len(shades) - 1, int(density * len(shades)))
            box = pya.DBox(column * bin_size, line * bin_size, (column + 1) * bin_size, (line + 1) * bin_size)
            draw(density_layers[level], box.moved(die.left, die.bottom) & die)

# Draw the blockages and the keep-out
keepout = None
for box in placement_blockages:
    if keepout is None and box.contains(die.p1):
        keepout = box
        draw(keepout_layer, box)
    else:
        draw(blockage_layer, box)
if keepout:
    center = keepout.center()
    draw(plate_layer, pya.DBox(center.x - 105, center.y - 42, center.x + 105, center.y + 42))
    label(text_layer, "keep-out", center.x, center.y + 18, 28)
    label(text_layer, f"{keepout.width():g} x {keepout.height():g} um", center.x, center.y - 18, 19)
else:
    print("picture: warning, no placement blockage covers the southwest corner, so no keep-out is drawn")

# Draw the memories with their pin edges
for memory in memories:
    outline = memory["outline"]
    draw(memory_layer, outline)
    if memory["pins"]:
        draw(memory_pin_layer, memory["pins"])
    size = min(44.0, outline.height() * 0.33)
    label(memory_text_layer, f"{memory['name']}   {memory['orientation']}", outline.center().x, outline.center().y, size)

# Draw the die
draw(die_layer, die)

# Draw the pins
marker = 6.0
reach = 30.0
stretches = {}
for name, x, y in pins:
    group = next(index for index, (_, prefixes, _) in enumerate(groups) if name.startswith(prefixes))
    gaps = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    edge = min(gaps, key=gaps.get)
    if edge == "west":
        box = pya.DBox(die.left - reach, y - marker / 2, die.left, y + marker / 2)
    elif edge == "east":
        box = pya.DBox(die.right, y - marker / 2, die.right + reach, y + marker / 2)
    elif edge == "south":
        box = pya.DBox(x - marker / 2, die.bottom - reach, x + marker / 2, die.bottom)
    else:
        box = pya.DBox(x - marker / 2, die.top, x + marker / 2, die.top + reach)
    draw(group_layers[group], box)
    stretch = stretches.setdefault((group, edge), [pya.DBox(), 0])
    stretch[0] += box
    stretch[1] += 1

# Label each pin group beside its stretch of edge
gap = 16.0
for (group, edge), (span, count) in sorted(stretches.items()):
    layer = group_layers[group]
    words = f"{groups[group][0]} ({count})"
    if edge == "west":
        draw(layer, pya.DBox(span.left - gap - 4, span.bottom, span.left - gap, span.top))
        label(text_layer, words, span.left - 2 * gap, span.center().y, 32, "right")
    elif edge == "east":
        draw(layer, pya.DBox(span.right + gap, span.bottom, span.right + gap + 4, span.top))
        label(text_layer, words, span.right + 2 * gap, span.center().y, 32, "left")
    elif edge == "south":
        draw(layer, pya.DBox(span.left, span.bottom - gap - 4, span.right, span.bottom - gap))
        label(text_layer, words, span.center().x, span.bottom - 2 * gap, 32, "center", "top")
    else:
        draw(layer, pya.DBox(span.left, span.top + gap, span.right, span.top + gap + 4))
        label(text_layer, words, span.center().x, span.top + 2 * gap, 32, "center", "bottom")
    print(f"picture: {count} {groups[group][0]} pins on the {edge} edge")

# Write the title
label(text_layer, f"{design} floorplan, die {die.width():.2f} x {die.height():.2f} um", frame.left + 30, frame.top - 20, 44, "left", "top")
details = f"{len(memories)} memories and {cells} standard cells placed, from {os.path.basename(def_file)}"
label(text_layer, details, frame.left + 30, frame.top - 85, 30, "left", "top")

# Draw the legend below the die
swatch = pya.DVector(60, 40)
size = 30


def legend(layer, x, y, words):
    draw(layer, pya.DBox(x, y - swatch.y / 2, x + swatch.x, y + swatch.y / 2))
    label(text_layer, words, x + swatch.x + 14, y, size, "left")
    return x + swatch.x + 14 + text_width(words, size) + 50


row_y = die.bottom - 100
x = frame.left + 30
x = legend(memory_layer, x, row_y, "memory (R0 or MX)")
draw(memory_pin_layer, pya.DBox(x, row_y - swatch.y / 2, x + swatch.x, row_y - swatch.y / 2 + 10))
x = legend(memory_layer, x, row_y, "memory pin edge")
x = legend(keepout_layer, x, row_y, "keep-out")
x = legend(blockage_layer, x, row_y, "placement blockage")
x = legend(core_layer, x, row_y, "core rows")

row_y -= 75
x = frame.left + 30
label(text_layer, f"cell density per {bin_size:g} um bin", x, row_y, size, "left")
x += text_width(f"cell density per {bin_size:g} um bin", size) + 40
x = legend(rows_layer, x, row_y, "0%")
for level, layer in enumerate(density_layers):
    low = round(100 * level / len(shades))
    high = round(100 * (level + 1) / len(shades))
    x = legend(layer, x, row_y, f"{low}-{high}%" if level < len(shades) - 1 else f"{low}%+")

# Draw the scale bar
bar = 500.0
bar_x = die.right - bar
bar_y = row_y - 95
draw(ink_layer, pya.DBox(bar_x, bar_y, bar_x + bar, bar_y + 6))
for tick in range(6):
    tick_x = bar_x + tick * bar / 5
    draw(ink_layer, pya.DBox(tick_x - 2, bar_y, tick_x + 2, bar_y + 24))
label(text_layer, "0", bar_x, bar_y - 10, size, "center", "top")
label(text_layer, f"{bar:g} um", bar_x + bar, bar_y - 10, size, "center", "top")

# Save the picture
view.max_hier()
view.zoom_box(frame)
os.makedirs(os.path.dirname(os.path.abspath(picture)), exist_ok=True)
view.save_image_with_options(picture, width, height, 0, 1, 0, frame, False)
if not os.path.exists(picture):
    fail(f"no picture written to {picture}")
print(f"picture: wrote {picture} ({width} x {height} pixels) in {time.time() - start:.1f} s")
