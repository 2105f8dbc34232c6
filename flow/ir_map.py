# Pictures of the static drop of each rail over the die, from the voltage files of flow/ir.tcl

import csv
import os
import sys

import pya

BIN_UM = 1.0
LEVELS = 10
STEPS_MV = (0.1, 0.2, 0.25, 0.5, 1.0, 2.0, 2.5, 5.0, 10.0, 20.0, 25.0, 50.0, 100.0)

# Blue through green and yellow to red
COLOURS = (0x2040c0, 0x2070e0, 0x20a0e0, 0x20c0b0, 0x40c060, 0x90d040, 0xd0d030, 0xf0b020, 0xf07020, 0xd02020)
INK = 0x101010
PIXELS_PER_UM = 4.5

summary = {"macro": []}
with open(os.path.join(results, "summary.txt")) as source:
    for line in source:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "macro":
            summary["macro"].append((fields[1], fields[2], *map(float, fields[3:7])))
        elif fields[0] == "drop":
            summary[f"drop {fields[1]}"] = (float(fields[2]), fields[3])
        elif fields[0] == "die":
            summary["die"] = tuple(map(float, fields[1:5]))
        else:
            summary[fields[0]] = float(fields[1])

supply = summary["supply"]
die_x0, die_y0, die_x1, die_y1 = summary["die"]


def feed_points(net):
    points = []
    with open(os.path.join(results, f"{net}.vsrc")) as source:
        for line in source:
            x, y = line.split(",")[:2]
            points.append((float(x), float(y)))
    return points


def worst_by_bin(net):
    worst = {}
    worst_row = None
    with open(os.path.join(results, f"{net}.voltage.csv"), newline="") as source:
        for row in csv.DictReader(source):
            volts = float(row["Voltage"])
            drop_mv = 1000.0 * (supply - volts if net == "VDD" else volts)
            x = float(row["X location"])
            y = float(row["Y location"])
            key = (int(x // BIN_UM), int(y // BIN_UM))
            if drop_mv > worst.get(key, -1.0):
                worst[key] = drop_mv
            if worst_row is None or drop_mv > worst_row[0]:
                worst_row = (drop_mv, row["Instance"], x, y)
    if worst_row:
        drop_mv, name, x, y = worst_row
        print(f"ir: {net} worst cell {name} at ({x:.1f}, {y:.1f}) um, {drop_mv:.2f} mV")
    return worst


def draw(net):
    worst_mv, verdict = summary[f"drop {net}"]
    bins = worst_by_bin(net)
    if not bins:
        print(f"ir: no voltages for {net}")
        sys.exit(1)
    step = next((value for value in STEPS_MV if value * LEVELS >= worst_mv), None)
    if step is None:
        print(f"ir: a worst drop of {worst_mv} mV is beyond the picture's scale")
        sys.exit(1)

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

    # Die, macros and feed points
    top.shapes(outline).insert(pya.DBox(die_x0, die_y0, die_x1, die_y1))
    groups = {}
    for name, master, x0, y0, x1, y1 in summary["macro"]:
        box = pya.DBox(x0, y0, x1, y1)
        top.shapes(outline).insert(box)
        groups[master] = groups.get(master, pya.DBox()) + box
    for master, box in groups.items():
        above = box.center().y < (die_y0 + die_y1) / 2.0
        write(master, box.center().x, box.top + 1.5 if above else box.bottom - 4.5, 3.0, True)
    for x, y in feed_points(net):
        top.shapes(ink).insert(pya.DBox(x - 0.6, y - 0.6, x + 0.6, y + 0.6))

    # Scale
    scale_x = die_x1 + 10.0
    level_height = (die_y1 - die_y0) / LEVELS
    for level in range(LEVELS):
        y = die_y0 + level * level_height
        top.shapes(level_layers[level]).insert(pya.DBox(scale_x, y, scale_x + 8.0, y + level_height))
        write(f"{level * step:g}", scale_x + 10.0, y - 1.2, 3.0)
    write(f"{LEVELS * step:g} mV", scale_x + 10.0, die_y1 - 1.2, 3.0)

    # Title
    percent = 0.1 * worst_mv / supply
    write(f"{net} static drop at {summary['scale']:g} x the peak workload power ({summary['power_mw']:.1f} mW), "
          f"estimate", die_x0, die_y1 + 12.0, 4.0)
    write(f"worst {worst_mv:.1f} mV, {percent:.2f}% of {supply:.3f} V, limit {summary['limit_pct']:g}%: {verdict}. "
          f"Squares are bump feed points, bins of {BIN_UM:g} um show their worst cell.", die_x0, die_y1 + 5.0, 3.0)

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

    area = pya.DBox(die_x0 - 6.0, die_y0 - 6.0, scale_x + 36.0, die_y1 + 20.0)
    view.zoom_box(area)
    path = os.path.join(results, f"ir_{net.lower()}.png")
    view.save_image(path, int(area.width() * PIXELS_PER_UM), int(area.height() * PIXELS_PER_UM))
    print(f"ir: {path}, {len(bins)} bins, scale 0 to {LEVELS * step:g} mV")


for net in ("VDD", "VSS"):
    draw(net)
