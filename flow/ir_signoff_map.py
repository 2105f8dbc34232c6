# Pictures of sign-off's static drop of each rail over the die, from the voltage files of its ir check

import csv
import json
import os
import re
import sys
import tomllib

import pya

BIN_UM = 1.0
LEVELS = 10
STEPS_MV = (0.1, 0.2, 0.25, 0.5, 1.0, 2.0, 2.5, 5.0, 10.0, 20.0, 25.0, 50.0, 100.0)
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Blue through green and yellow to red
COLOURS = (0x2040c0, 0x2070e0, 0x20a0e0, 0x20c0b0, 0x40c060, 0x90d040, 0xd0d030, 0xf0b020, 0xf07020, 0xd02020)
INK = 0x101010
PIXELS_PER_UM = 4.5


def fail(message):
    print(f"ir-maps: {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"can't read '{path}'")
    with open(path) as source:
        return source.read()


# Power, supply and verdict of the run
report = json.loads(read_text(report_path))
try:
    power_mw = float(report["figures"]["power_mw"])
    ir_items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
except (KeyError, TypeError, ValueError):
    fail(f"{report_path} gives no power figure or no ir check")

supply = None
stated = {}
for net in ("VDD", "VSS"):
    item = ir_items.get(f"drop/{net}")
    match = item and re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) ", item["text"])
    if not match:
        fail(f"{report_path} gives no drop of {net}")
    stated[net] = {"pct": float(match[1]), "limit_pct": float(match[2]), "mv": float(match[3]),
                   "place": match[4], "status": item["status"]}
    log = read_text(os.path.join(ir_dir, f"{net}.log"))
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V$", log, re.MULTILINE)
    if not match:
        fail(f"no supply voltage in {ir_dir}/{net}.log")
    if net == "VDD":
        supply = float(match[1])

# Die and macro outlines of the routed layout
macro_size = {}
for lef_path in macro_lefs.split():
    match = re.search(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", read_text(lef_path), re.MULTILINE | re.DOTALL)
    if not match:
        fail(f"no macro size in {lef_path}")
    macro_size[match[1]] = (float(match[2]), float(match[3]))

die = None
macros = []
units = None
placed = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;")
if not os.path.isfile(def_path):
    fail(f"can't read '{def_path}'")
with open(def_path) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = tuple(float(value) / units for value in re.findall(r"-?\d+", line))
        elif line.startswith("END COMPONENTS"):
            break
        else:
            match = placed.match(line)
            if match and match[2] in macro_size:
                width, height = macro_size[match[2]]
                if match[5] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(match[3]) / units, float(match[4]) / units
                macros.append((match[1], match[2], x, y, x + width, y + height))
if units is None or die is None or len(die) != 4:
    fail(f"no units or die area in {def_path}")
if not macros:
    fail(f"no macro of {', '.join(macro_size)} in {def_path}")
die_x0, die_y0, die_x1, die_y1 = die

# Feed points
try:
    sources = tomllib.loads(read_text(bumps_path))["power"]["sources"]
    feed_points = {net: [(float(x), float(y)) for _, x, y in sources[net]] for net in ("VDD", "VSS")}
except (KeyError, TypeError, ValueError, tomllib.TOMLDecodeError) as error:
    fail(f"can't read the feed points of {bumps_path}: {error}")


def worst_by_bin(net, near_mv):
    path = os.path.join(ir_dir, f"{net}.voltage.csv")
    if not os.path.isfile(path):
        fail(f"can't read '{path}'")
    worst = {}
    worst_row = None
    near_worst = set()
    with open(path, newline="") as source:
        rows = csv.reader(source)
        if next(rows, None) != VOLTAGE_HEADER:
            fail(f"{path} does not start with the header {','.join(VOLTAGE_HEADER)}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != len(VOLTAGE_HEADER):
                    raise ValueError(f"{len(row)} fields")
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError as error:
                fail(f"can't read line {number} of {path} ({error}): {','.join(row)}")
            drop_mv = 1000.0 * (supply - volts if net == "VDD" else volts)
            key = (int(x // BIN_UM), int(y // BIN_UM))
            if drop_mv > worst.get(key, -1.0):
                worst[key] = drop_mv
            if worst_row is None or drop_mv > worst_row[0]:
                worst_row = (drop_mv, row[0], x, y)
            if drop_mv >= near_mv:
                near_worst.add(row[0])
    if worst_row is None:
        fail(f"{path} holds no voltages")
    return worst, worst_row, near_worst


def draw(net):
    figures = stated[net]
    bins, (worst_mv, worst_name, worst_x, worst_y), near_worst = worst_by_bin(net, figures["mv"] - 0.01)

    # The picture must show the run that the report judged, so the file's worst drop must be the reported one.
    if abs(worst_mv - figures["mv"]) > 0.01 or figures["place"] not in near_worst:
        fail(f"{net}: the voltage file's worst drop is {worst_mv:.2f} mV at {worst_name}, the report's "
             f"{figures['mv']:.2f} mV at {figures['place']}")
    print(f"ir-maps: {net} worst {worst_mv:.2f} mV at {worst_name} ({worst_x:.2f}, {worst_y:.2f}) um")

    step = next((value for value in STEPS_MV if value * LEVELS >= worst_mv), None)
    if step is None:
        fail(f"a worst drop of {worst_mv:.1f} mV is beyond the picture's scale")

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("IR")
    level_layers = [layout.layer(index + 1, 0) for index in range(LEVELS)]
    ink = layout.layer(100, 0)
    outline = layout.layer(101, 0)
    labels = layout.layer(102, 0)

    def write(string, x, y, height, centred=False):
        label = pya.DText(string, pya.DTrans(x, y))
        label.size = height
        if centred:
            label.halign = pya.HAlign.HAlignCenter
        top.shapes(labels).insert(label)

    # Drop over the die
    for (column, row), drop_mv in bins.items():
        level = min(LEVELS - 1, int(drop_mv / step))
        top.shapes(level_layers[level]).insert(
            pya.DBox(column * BIN_UM, row * BIN_UM, (column + 1) * BIN_UM, (row + 1) * BIN_UM))

    # Die, macros, feed points and the worst place
    top.shapes(outline).insert(pya.DBox(die_x0, die_y0, die_x1, die_y1))
    groups = {}
    for name, master, x0, y0, x1, y1 in macros:
        box = pya.DBox(x0, y0, x1, y1)
        top.shapes(outline).insert(box)
        groups[master] = groups.get(master, pya.DBox()) + box
    for master, box in groups.items():
        above = box.center().y < (die_y0 + die_y1) / 2.0
        write(master, box.center().x, box.top + 1.5 if above else box.bottom - 4.5, 3.0, True)
    for x, y in feed_points[net]:
        top.shapes(ink).insert(pya.DBox(x - 0.6, y - 0.6, x + 0.6, y + 0.6))
    top.shapes(outline).insert(pya.DBox(worst_x - 2.0, worst_y - 2.0, worst_x + 2.0, worst_y + 2.0))

    # Scale
    scale_x = die_x1 + 10.0
    level_height = (die_y1 - die_y0) / LEVELS
    for level in range(LEVELS):
        y = die_y0 + level * level_height
        top.shapes(level_layers[level]).insert(pya.DBox(scale_x, y, scale_x + 8.0, y + level_height))
        write(f"{level * step:g}", scale_x + 10.0, y - 1.2, 3.0)
    write(f"{LEVELS * step:g} mV", scale_x + 10.0, die_y1 - 1.2, 3.0)

    # Title
    percent = 100.0 * worst_mv / 1000.0 / supply
    limit_mv = figures["limit_pct"] / 100.0 * supply * 1000.0
    write(f"{net} static drop at x1.0 the peak workload power ({power_mw:.2f} mW), sign-off", die_x0, die_y1 + 19.0,
          4.0)
    write(f"worst {worst_mv:.2f} mV ({percent:.2f}% of {supply:.3f} V) at {worst_name}, open square. "
          f"Limit {figures['limit_pct']:g}% ({limit_mv:.1f} mV): {figures['status'].upper()}", die_x0, die_y1 + 12.0,
          3.0)
    write(f"Filled squares are bump feed points, bins of {BIN_UM:g} um show their worst cell.", die_x0,
          die_y1 + 5.0, 3.0)

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-point-mode", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def show(layer, colour, filled, width=1):
        properties = pya.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if filled else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    for layer, colour in zip(level_layers, COLOURS):
        show(layer, colour, True, 0)
    show(outline, INK, False, 2)
    show(ink, INK, True, 0)
    show(labels, INK, True, 0)

    area = pya.DBox(die_x0 - 6.0, die_y0 - 6.0, scale_x + 36.0, die_y1 + 27.0)
    view.zoom_box(area)
    path = os.path.join(out_dir, f"ir_{net.lower()}.png")
    view.save_image(path, int(area.width() * PIXELS_PER_UM), int(area.height() * PIXELS_PER_UM))
    print(f"ir-maps: {path}, {len(bins)} bins, scale 0 to {LEVELS * step:g} mV")


for net in ("VDD", "VSS"):
    draw(net)
