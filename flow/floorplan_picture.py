# Floorplan picture of a placed DEF, with its rows, named macros and signal pins

import fnmatch
import os
import re
import sys

import pya

# Sizes in um
TEXT_SIZE = 3.8
LINE_PITCH = 1.45 * TEXT_SIZE
PIN_DEPTH = 1.6
PIN_WIDTH = 0.3
LEADER_WIDTH = 0.3
GAP = 1.5
MARGIN = 2.0
PIN_LABEL_WIDTH = 70.0
MAX_ROWS = 2

# The stroke font draws hairlines, so every text is drawn four times, this far apart in x and y, to thicken it.
BOLD = 0.18

# Font 2 is a sans-serif stroke font whose characters are at most this wide, in text heights, except for W and M
CHARACTER_WIDTH = 0.95

BACKGROUND = 0xffffff
DIE = 0xf4f4f4
ROWS = 0xd9e3ec
INK = 0x202020
PINS = 0xa02828
MACRO_COLOURS = (0xf0c46a, 0x8ccaa0, 0xe6a6bf, 0xa8c0e8, 0xc8c890)


def fail(message):
    print(f"floorplan: {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"can't read '{path}'")
    with open(path) as source:
        return source.read()


# Sites and block macros of the kit
site_height = {}
block_size = {}
for lef_path in lefs.split():
    text = read_text(lef_path)
    for match in re.finditer(r"^SITE (\S+)\s.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.MULTILINE | re.DOTALL):
        site_height[match[1]] = float(match[3])
    for match in re.finditer(r"^MACRO (\S+)\s+(.*?)^END \1\s*$", text, re.MULTILINE | re.DOTALL):
        body = match[2]
        if re.search(r"^\s*CLASS BLOCK\b", body, re.MULTILINE):
            size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.MULTILINE)
            if not size:
                fail(f"no size of {match[1]} in {lef_path}")
            block_size[match[1]] = (float(size[1]), float(size[2]))
if not block_size:
    fail(f"no block macro in {lefs}")

# Die, rows, macros and signal pins of the DEF
units = None
die = None
rows = []
macros = []
pins = []
section = None
pin_name = None
pin_signal = True
row_pattern = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;")
component_pattern = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;")
pin_place_pattern = re.compile(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)")

if not os.path.isfile(source_def):
    fail(f"can't read '{source_def}'")
with open(source_def) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [float(value) / units for value in re.findall(r"-?\d+", line)]
        elif line.startswith("ROW "):
            match = row_pattern.match(line)
            if not match or match[1] not in site_height:
                fail(f"can't read the row '{line.strip()}'")
            x, y = float(match[2]) / units, float(match[3]) / units
            count_x, count_y = int(match[4]), int(match[5])
            step_x, step_y = float(match[6]) / units, float(match[7]) / units
            height = site_height[match[1]]
            rows.append(pya.DBox(x, y, x + step_x * count_x, y + max(height, step_y * count_y)))
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("PINS"):
            section = "pins"
        elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
            section = None
        elif section == "components":
            match = component_pattern.match(line)
            if match and match[2] in block_size:
                width, height = block_size[match[2]]
                if match[5] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(match[3]) / units, float(match[4]) / units
                macros.append((match[1], match[2], pya.DBox(x, y, x + width, y + height)))
        elif section == "pins":
            fields = line.split()
            if fields[:1] == ["-"]:
                pin_name = fields[1]
                pin_signal = True
            if "POWER" in fields or "GROUND" in fields:
                pin_signal = False
            match = pin_place_pattern.search(line)
            if match and pin_signal:
                pins.append((pin_name, float(match[1]) / units, float(match[2]) / units))

if units is None or die is None or len(die) != 4:
    fail(f"no units or die area in {source_def}")
if not rows:
    fail(f"no rows in {source_def}")
if not macros:
    fail(f"no macro of {', '.join(sorted(block_size))} in {source_def}")
die = pya.DBox(*die)

# Macro names lose the hierarchy levels that all of them end in, such as the SRAM's own instance in its wrapper.
names = [name for name, _, _ in macros]
suffix = os.path.commonprefix([name[::-1] for name in names])[::-1]
cut = max(suffix.find("."), suffix.find("/"))
suffix = suffix[cut:] if cut >= 0 else ""
if any(name == suffix for name in names):
    suffix = ""
macros = [(name[:len(name) - len(suffix)], master, box) for name, master, box in macros]

# Pins by group, each pin in the first group with a matching pattern as the floorplan assigns them
groups = []
for entry in pin_groups.split(";"):
    fields = entry.split()
    if len(fields) < 3 or fields[0] not in ("north", "south", "east", "west"):
        fail(f"can't read the pin group '{entry}'")
    groups.append({"edge": fields[0], "patterns": fields[2:], "pins": []})
for name, x, y in pins:
    group = next((group for group in groups
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in group["patterns"])), None)
    if group is None:
        fail(f"pin {name} belongs to no pin group")
    group["pins"].append((x, y))
for group in groups:
    if not group["pins"]:
        fail(f"pin group {group['edge']} {' '.join(group['patterns'])} has no pin")


# Labels
# A label is a block of lines with its estimated extent, which the checks below keep clear of other labels,
# leaders and macros.
labels = []
leaders = []


def text_width(string):
    return len(string) * CHARACTER_WIDTH * TEXT_SIZE


def block_height(count):
    return TEXT_SIZE * 1.4 + LINE_PITCH * (count - 1)


def label_extent(lines, x, y, align, rotate=False):
    width = max(map(text_width, lines))
    height = block_height(len(lines))
    left = {"left": x, "centre": x - width / 2.0, "right": x - width}[align]
    if rotate:
        return pya.DBox(x - height / 2.0, y - width / 2.0, x + height / 2.0, y + width / 2.0)
    return pya.DBox(left, y - height / 2.0, left + width, y + height / 2.0)


def add_label(owner, lines, x, y, align="centre", rotate=False):
    labels.append({"owner": owner, "lines": lines, "x": x, "y": y, "align": align, "rotate": rotate,
                   "box": label_extent(lines, x, y, align, rotate)})


def add_leader(owner, points):
    leaders.append({"owner": owner, "points": [pya.DPoint(x, y) for x, y in points]})


def segment_crosses(start, end, box):
    low_x, high_x = sorted((start.x, end.x))
    low_y, high_y = sorted((start.y, end.y))
    return low_x < box.right and high_x > box.left and low_y < box.top and high_y > box.bottom


def leader_crosses(points, box):
    return any(segment_crosses(start, end, box) for start, end in zip(points, points[1:]))


# A new label and its leader keep clear of what is placed so far
def clear(box, points, owner):
    spaced = box.enlarged(GAP / 2.0, GAP / 2.0)
    for label in labels:
        if label["box"].overlaps(spaced) or leader_crosses(points, label["box"]):
            return False
    for leader in leaders:
        if leader["owner"] != owner and leader_crosses(leader["points"], spaced):
            return False
    return not any(macro_box.overlaps(spaced) for _, _, macro_box in macros)


def face_of(box, edge):
    return box.bottom if edge == "north" else box.top


# Labels centred on their macros, beyond the die edge or towards the core, each in the first row that is clear
def label_rows(edge, members, outside):
    inward = -1.0 if edge == "north" else 1.0
    height = block_height(2)
    placed = 0
    for name, master, box in sorted(members, key=lambda member: member[2].center().x):
        lines = [name, master]
        width = max(map(text_width, lines))
        x = min(max(box.center().x, die.left + GAP + width / 2.0), die.right - GAP - width / 2.0)
        if outside:
            start = box.top if edge == "north" else box.bottom
            base = die.top if edge == "north" else die.bottom
            direction = -inward
        else:
            start = base = face_of(box, edge)
            direction = inward
        for row in range(MAX_ROWS):
            y = base + direction * (2.0 * GAP + height / 2.0 + row * (height + GAP))
            extent = label_extent(lines, x, y, "centre")
            end = extent.bottom if direction > 0 else extent.top
            points = [pya.DPoint(box.center().x, start), pya.DPoint(box.center().x, end - direction * GAP / 2.0)]
            if clear(extent, points, name):
                placed += 1
                add_label(name, lines, x, y)
                add_leader(name, [(point.x, point.y) for point in points])
                break
        else:
            del labels[len(labels) - placed:]
            del leaders[len(leaders) - placed:]
            return False
    return True


# Labels stacked beside the macros on each side of the die centre, the nearest macro's label level with it and
# the others towards the core in turn, so that no leader crosses another
def label_stacks(edge, members):
    inward = -1.0 if edge == "north" else 1.0
    height = block_height(2)
    for side in ("west", "east"):
        row = [member for member in members if (member[2].center().x < die.center().x) == (side == "west")]
        if not row:
            continue
        row.sort(key=lambda member: member[2].left if side == "west" else -member[2].right)
        width = max(text_width(line) for name, master, _ in row for line in (name, master))
        nearest = row[0][2]
        if side == "west":
            column = nearest.left - 2.0 * GAP
            beside = column - width >= die.left + GAP
            column = column if beside else die.left + GAP + width
            align, outward = "right", 1.0
        else:
            column = nearest.right + 2.0 * GAP
            beside = column + width <= die.right - GAP
            column = column if beside else die.right - GAP - width
            align, outward = "left", -1.0
        y = None
        inner = face_of(nearest, edge)
        for index, (name, master, box) in enumerate(row):
            start = column + outward * GAP / 2.0
            if index == 0 and beside:
                y = box.center().y
                add_label(name, [name, master], column, y, align)
                add_leader(name, [(start, y), (box.left if side == "west" else box.right, y)])
                continue
            face = face_of(box, edge)
            inner = min(inner, face) if edge == "north" else max(inner, face)
            level = inner + inward * (height / 2.0 + 2.0 * GAP)
            if y is not None:
                level = min(level, y - height - GAP) if edge == "north" else max(level, y + height + GAP)
            y = level
            add_label(name, [name, master], column, y, align)
            add_leader(name, [(start, y), (box.center().x, y), (box.center().x, face)])


# Names inside the macros they fit in, the others beyond the face towards the core, or else stacked beside
callouts = {}
for name, master, box in macros:
    lines = [name, master]
    if max(map(text_width, lines)) + 2.0 * GAP <= box.width() and block_height(2) + 2.0 * GAP <= box.height():
        add_label(name, lines, box.center().x, box.center().y)
    else:
        edge = "north" if box.top - die.center().y > die.center().y - box.bottom else "south"
        callouts.setdefault(edge, []).append((name, master, box))
pin_edges = {group["edge"] for group in groups}
for edge, members in sorted(callouts.items()):
    if edge in pin_edges or not label_rows(edge, members, outside=True):
        if not label_rows(edge, members, outside=False):
            label_stacks(edge, members)

# Pin groups, with the patterns wrapped to the width of their part of the edge
for group in groups:
    edge = group["edge"]
    along = [y if edge in ("west", "east") else x for x, y in group["pins"]]
    words = group["patterns"] + [f"({len(along)} pins)"]
    lines = [words[0]]
    limit = max(max(along) - min(along), PIN_LABEL_WIDTH)
    for word in words[1:]:
        if text_width(f"{lines[-1]} {word}") <= limit:
            lines[-1] = f"{lines[-1]} {word}"
        else:
            lines.append(word)
    middle = (min(along) + max(along)) / 2.0
    offset = PIN_DEPTH + 2.0 * GAP + block_height(len(lines)) / 2.0
    if edge == "west":
        add_label(edge, lines, die.left - offset, middle, rotate=True)
    elif edge == "east":
        add_label(edge, lines, die.right + offset, middle, rotate=True)
    elif edge == "north":
        add_label(edge, lines, middle, die.top + offset)
    else:
        add_label(edge, lines, middle, die.bottom - offset)

# Every label must stay clear of the others and of the macros that it does not name.
for index, label in enumerate(labels):
    for other in labels[index + 1:]:
        if label["box"].overlaps(other["box"]):
            fail(f"the labels of {label['owner']} and {other['owner']} overlap")
    for leader in leaders:
        if leader["owner"] != label["owner"] and leader_crosses(leader["points"], label["box"]):
            fail(f"the leader of {leader['owner']} crosses the label of {label['owner']}")
    for name, _, box in macros:
        inside = name == label["owner"] and box.contains(label["box"].p1) and box.contains(label["box"].p2)
        if box.overlaps(label["box"]) and not inside:
            fail(f"the label of {label['owner']} covers {name}")

# Drawing
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("FLOORPLAN")
die_layer = layout.layer(1, 0)
row_layer = layout.layer(2, 0)
outline_layer = layout.layer(3, 0)
pin_layer = layout.layer(4, 0)
leader_layer = layout.layer(5, 0)
text_layer = layout.layer(6, 0)

top.shapes(die_layer).insert(die)
top.shapes(outline_layer).insert(die)
cell_area = pya.Region()
for box in rows:
    cell_area.insert(box.to_itype(layout.dbu))
cell_area.merge()
top.shapes(row_layer).insert(cell_area)

master_layers = {}
for name, master, box in macros:
    if master not in master_layers:
        master_layers[master] = layout.layer(10 + len(master_layers), 0)
    top.shapes(master_layers[master]).insert(box)
    top.shapes(outline_layer).insert(box)

for group in groups:
    for x, y in group["pins"]:
        if group["edge"] in ("west", "east"):
            x0 = die.left - PIN_DEPTH if group["edge"] == "west" else die.right
            tick = pya.DBox(x0, y - PIN_WIDTH / 2.0, x0 + PIN_DEPTH, y + PIN_WIDTH / 2.0)
        else:
            y0 = die.top if group["edge"] == "north" else die.bottom - PIN_DEPTH
            tick = pya.DBox(x - PIN_WIDTH / 2.0, y0, x + PIN_WIDTH / 2.0, y0 + PIN_DEPTH)
        top.shapes(pin_layer).insert(tick)

for leader in leaders:
    top.shapes(leader_layer).insert(pya.DPath(leader["points"], LEADER_WIDTH))

halign = {"left": pya.HAlign.HAlignLeft, "centre": pya.HAlign.HAlignCenter, "right": pya.HAlign.HAlignRight}
for label in labels:
    count = len(label["lines"])
    for index, line in enumerate(label["lines"]):
        shift = ((count - 1) / 2.0 - index) * LINE_PITCH
        if label["rotate"]:
            place = pya.DTrans(label["x"] - shift, label["y"]) * pya.DTrans.R90
        else:
            place = pya.DTrans(label["x"], label["y"] + shift)
        for bold_x, bold_y in ((0.0, 0.0), (BOLD, 0.0), (0.0, BOLD), (BOLD, BOLD)):
            text = pya.DText(line, place * pya.DTrans(bold_x, bold_y))
            text.size = TEXT_SIZE
            text.halign = halign[label["align"]]
            text.valign = pya.VAlign.VAlignCenter
            top.shapes(text_layer).insert(text)

# Rendering
view = pya.LayoutView()
view.set_config("background-color", f"#{BACKGROUND:06x}")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", f"#{INK:06x}")
view.set_config("text-point-mode", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, colour, outline=False):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if outline else 0
    properties.width = 1 if outline else 0
    view.insert_layer(view.end_layers(), properties)


show(die_layer, DIE)
show(row_layer, ROWS)
for index, layer in enumerate(master_layers.values()):
    show(layer, MACRO_COLOURS[index % len(MACRO_COLOURS)])
show(outline_layer, INK, outline=True)
show(pin_layer, PINS)
show(leader_layer, INK)
# A text layer of line width 0, since the view marks each text's origin in the frame colour otherwise
show(text_layer, INK)

area = die.enlarged(PIN_DEPTH, PIN_DEPTH)
for label in labels:
    area += label["box"]
area = area.enlarged(MARGIN, MARGIN)
picture_width = int(picture_width)
picture_height = round(picture_width * area.height() / area.width())
view.zoom_box(area)
view.save_image_with_options(target_png, picture_width, picture_height, 0, 3, 0, area, False)
print(f"floorplan: {target_png}, {len(macros)} macros, {len(pins)} signal pins in {len(groups)} groups, "
      f"{cell_area.area() * layout.dbu ** 2:.1f} um2 of rows, {picture_width} x {picture_height} px")
