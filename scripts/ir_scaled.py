import csv
import json
import math
import os
import re
import sys

# usage: ir_scaled.py SIGNOFF_FOLDER PNG [RESULTS_FOLDER]
# the map's macro outlines and bump landings come from the flow's results (bump_sources.tsv and the final GDS),
# by default the results folder beside the sign-off folder; without them the map is drawn bare.
# static drop is linear in the load current, so the drop at 1.25 times the virus power is 1.25 times the drop that
# sign-off's ir check reports at the virus power.
SCALE = 1.25
LIMIT_PCT = 3.0
SUPPLY_V = 0.63
NETS = {"VDD": "power", "VSS": "ground"}
BIN_UM = 2.0
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(text):
    print("ir_scaled: FAIL, %s" % text)
    sys.exit(1)


try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError as error:
    fail("no klayout module to draw the map (%s)" % error)


def figure(check, name):
    value = check.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        return None
    return float(value)


def read_map(path, die_width, die_height):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if len(rows) < 2:
        fail("%s holds no node" % path)
    header = [word.strip().lower() for word in rows[0]]
    columns = {}
    for index, word in enumerate(header):
        if re.fullmatch(r"x( location)?( \(um\)|_um)?", word):
            columns["x"] = index
        elif re.fullmatch(r"y( location)?( \(um\)|_um)?", word):
            columns["y"] = index
        elif re.fullmatch(r"volt(age)?s?( \(v\)|_v)?|v", word):
            columns["v"] = index
    if len(columns) != 3:
        fail("%s has no x, y and voltage columns in its header %s" % (path, rows[0]))
    nodes = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            x, y, volts = (float(row[columns[key]]) for key in ("x", "y", "v"))
        except (IndexError, ValueError):
            fail("%s line %d unread: %s" % (path, number, ",".join(row)))
        if not all(math.isfinite(value) for value in (x, y, volts)):
            fail("%s line %d unread: %s" % (path, number, ",".join(row)))
        if not (0.0 <= x <= die_width and 0.0 <= y <= die_height):
            fail("%s line %d lies outside the %.1f x %.1f um die" % (path, number, die_width, die_height))
        nodes.append((x, y, volts))
    return nodes


def flow_settings(names):
    settings = {}
    path = os.path.join(ROOT, "flow", "config.tcl")
    with open(path) as stream:
        for line in stream:
            match = re.match(r"set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match and match.group(1) in names:
                settings[match.group(1)] = match.group(2).strip("{}")
    missing = [name for name in names if name not in settings]
    if missing:
        raise ValueError("%s sets no %s" % (path, ", ".join(missing)))
    return settings


def read_landings(path):
    # feed points lie on one strap under each landing, at the landing's centre height; the landing's centre is the
    # bump site nearest that strap
    settings = flow_settings(("bump_first", "bump_pitch", "bump_landing"))
    first, pitch, side = (float(settings[name]) for name in ("bump_first", "bump_pitch", "bump_landing"))
    points = {}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            if len(words) != 4:
                raise ValueError("%s line %d unread" % (path, number))
            points.setdefault((words[0], float(words[2])), []).append(float(words[3]))
    landings = {}
    for (net, x), heights in points.items():
        heights.sort()
        group = [heights[0]]
        for y in heights[1:] + [math.inf]:
            if y - group[-1] > pitch / 2.0:
                centre_y = 0.5 * (group[0] + group[-1])
                centre_x = first + round((x - first) / pitch) * pitch
                landings.setdefault(net, []).append((centre_x, centre_y))
                group = []
            group.append(y)
    return landings, side


def read_macros(results, voltage_map):
    masters = flow_settings(("macro_masters",))["macro_masters"].split()
    sizes = {}
    for master in masters:
        lef = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef", master + ".lef")
        with open(lef) as stream:
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read())
        if match is None:
            raise ValueError("%s gives no SIZE" % lef)
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    candidates = [os.path.join(results, "final.gds"), os.path.join(results, "views", "ipf.gds")]
    gds = next((path for path in candidates if os.path.exists(path)), None)
    if gds is None:
        raise ValueError("no GDS at %s" % " or ".join(candidates))
    layout = db.Layout()
    layout.read(gds)
    boxes = []
    for instance in layout.top_cell().each_inst():
        size = sizes.get(instance.cell.name)
        if size is not None:
            box = db.Box(0, 0, int(round(size[0] / layout.dbu)), int(round(size[1] / layout.dbu)))
            boxes.append(box.transformed(instance.trans).to_dtype(layout.dbu))
    if not boxes:
        raise ValueError("no instance of %s in %s" % (", ".join(masters), gds))

    # the macros' own nodes in the map name them
    names = {}
    with open(voltage_map, newline="") as stream:
        rows = csv.reader(stream)
        header = [word.strip().lower() for word in next(rows)]
        columns = [header.index(word) for word in ("instance", "x location", "y location")]
        for row in rows:
            x, y = float(row[columns[1]]), float(row[columns[2]])
            for index, box in enumerate(boxes):
                if box.left < x < box.right and box.bottom < y < box.top:
                    names[index] = row[columns[0]].replace("\\", "")
    labels = []
    for index, box in enumerate(boxes):
        name = names.get(index, "")
        way = re.match(r"g_way\[(\d+)\]", name)
        labels.append("W" + way.group(1) if way else "AGE" if name.startswith("u_age") else name.split(".")[0])
    return list(zip(boxes, labels))


if len(sys.argv) not in (3, 4):
    fail("usage: ir_scaled.py SIGNOFF_FOLDER PNG [RESULTS_FOLDER]")
folder, png = sys.argv[1], sys.argv[2]
results = sys.argv[3] if len(sys.argv) == 4 else os.path.join(folder, os.pardir, "results")

# sign-off's report: the ir check must have run, and the placement check gives the die
try:
    with open(os.path.join(folder, "report.json")) as stream:
        report = json.load(stream)
except (OSError, ValueError) as error:
    fail("no readable report.json in %s (%s)" % (folder, error))
checks = report.get("checks", {})
if "ir" not in checks or checks["ir"].get("status") not in ("pass", "fail", "open"):
    fail("sign-off's ir check did not run in %s" % folder)
if "placement" not in checks:
    fail("no placement check in %s, so no die size" % folder)
die_width = figure(checks["placement"], "die_width_um")
die_height = figure(checks["placement"], "die_height_um")
reported_pct = figure(checks["ir"], "ir_drop_pct")
reported_mv = figure(checks["ir"], "ir_drop_mv")
if None in (die_width, die_height, reported_pct, reported_mv):
    fail("report lacks die_width_um, die_height_um, ir_drop_pct or ir_drop_mv")

# the report's figures must be those of the specification's supply, the slow corner's 0.63 V
if reported_pct <= 0.0:
    fail("report gives a drop of %.3f%%" % reported_pct)
supply_mv = 100.0 * reported_mv / reported_pct
if abs(supply_mv - 1e3 * SUPPLY_V) > 0.01 * 1e3 * SUPPLY_V:
    fail("report's drop of %.2f mV is %.3f%% of %.0f mV, not of %.0f mV" % (reported_mv, reported_pct, supply_mv, 1e3 * SUPPLY_V))

# drop at every node of each rail's map
drops = {}
for net, kind in NETS.items():
    path = os.path.join(folder, "ir", "%s.voltage.csv" % net)
    if not os.path.exists(path):
        fail("no map %s" % path)
    nodes = read_map(path, die_width, die_height)
    if kind == "power":
        drops[net] = [(x, y, 1e3 * (SUPPLY_V - volts)) for x, y, volts in nodes]
    else:
        drops[net] = [(x, y, 1e3 * volts) for x, y, volts in nodes]
worst = {net: max(drop for _, _, drop in nodes) for net, nodes in drops.items()}
hot = {net: max(nodes, key=lambda node: node[2])[:2] for net, nodes in drops.items()}

# the maps must give the report's worst drop
mapped_mv = max(worst.values())
if abs(mapped_mv - reported_mv) > max(0.05, 0.01 * reported_mv):
    fail("the maps' worst drop of %.2f mV differs from the report's %.2f mV" % (mapped_mv, reported_mv))

scaled = {net: SCALE * drop / (1e3 * SUPPLY_V) * 100.0 for net, drop in worst.items()}
passed = all(value < LIMIT_PCT for value in scaled.values())

# map of each rail's drop at 1.25 times virus power, the worst node in each 2 um bin, the rails side by side.
# a bin without a node stays blank.
LEVELS = 10
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("ir_scaled")
frame_layer = picture.layer(100, 0)
text_layer = picture.layer(101, 0)
columns = int(math.ceil(die_width / BIN_UM))
rows = int(math.ceil(die_height / BIN_UM))
gap = 0.1 * die_width
for panel, net in enumerate(NETS):
    left = panel * (die_width + gap)
    worst_in_bin = {}
    for x, y, drop in drops[net]:
        key = (min(int(x / BIN_UM), columns - 1), min(int(y / BIN_UM), rows - 1))
        pct = SCALE * drop / (1e3 * SUPPLY_V) * 100.0
        worst_in_bin[key] = max(pct, worst_in_bin.get(key, -1e9))
    for (column, row), pct in worst_in_bin.items():
        level = min(LEVELS, max(0, int(pct / LIMIT_PCT * LEVELS)))
        box = db.DBox(left + column * BIN_UM, row * BIN_UM, left + (column + 1) * BIN_UM, (row + 1) * BIN_UM)
        canvas.shapes(picture.layer(level + 1, 0)).insert(box)
    canvas.shapes(frame_layer).insert(db.DBox(left, 0.0, left + die_width, die_height))
    canvas.shapes(text_layer).insert(db.DText("%s %.2f%% at 1.25 x virus power" % (net, scaled[net]), left, die_height + 4.0))

# macro row, bump landings and each rail's worst node over the maps; a missing layout leaves the map bare and is
# reported, since the verdict rests on the maps alone
notes = []
macro_layer = picture.layer(102, 0)
landing_layer = picture.layer(103, 0)
worst_layer = picture.layer(104, 0)
try:
    macros = read_macros(results, os.path.join(folder, "ir", "VDD.voltage.csv"))
except (OSError, ValueError, RuntimeError, StopIteration, IndexError) as error:
    macros = []
    notes.append("no macro outlines (%s)" % error)
try:
    landings, landing_side = read_landings(os.path.join(results, "bump_sources.tsv"))
except (OSError, ValueError) as error:
    landings, landing_side = {}, 0.0
    notes.append("no bump landings (%s)" % error)
for panel, net in enumerate(NETS):
    left = panel * (die_width + gap)
    for box, label in macros:
        canvas.shapes(macro_layer).insert(box.moved(left, 0.0))
        name = db.DText(label, left + box.center().x, box.top + 1.0)
        name.halign = db.HAlign.HAlignCenter
        canvas.shapes(text_layer).insert(name)
    half = landing_side / 2.0
    for x, y in landings.get(net, []):
        canvas.shapes(landing_layer).insert(db.DBox(left + x - half, y - half, left + x + half, y + half))
    x, y = hot[net]
    scaled_mv = SCALE * worst[net]
    canvas.shapes(worst_layer).insert(db.DBox(left + x - 2.0, y - 2.0, left + x + 2.0, y + 2.0))
    canvas.shapes(worst_layer).insert(db.DBox(left + x - 0.4, y - 5.0, left + x + 0.4, y + 5.0))
    canvas.shapes(worst_layer).insert(db.DBox(left + x - 5.0, y - 0.4, left + x + 5.0, y + 0.4))
    label_y = y - 32.0 if y > 40.0 else y + 10.0
    leader_low, leader_high = sorted((y, label_y + 6.0))
    canvas.shapes(worst_layer).insert(db.DBox(left + x - 0.2, leader_low, left + x + 0.2, leader_high))
    label_x = left + min(max(x - 10.0, 0.0), die_width - 75.0)
    canvas.shapes(text_layer).insert(db.DText("worst %.1f mV, %.2f%%" % (scaled_mv, scaled[net]), label_x, label_y))
    canvas.shapes(text_layer).insert(db.DText("squares: %s bump landings; outlines: macros; cross: worst node" % net,
                                              left, -24.0))

# key: one swatch a level, from no drop to the limit, and the level over it
for level in range(LEVELS + 1):
    x = level * (2 * die_width + gap) / (LEVELS + 1)
    box = db.DBox(x, -14.0, x + 8.0, -8.0)
    canvas.shapes(picture.layer(level + 1, 0)).insert(box)
    text = ">= %.1f%%" % LIMIT_PCT if level == LEVELS else "%.1f%%" % (level * LIMIT_PCT / LEVELS)
    canvas.shapes(text_layer).insert(db.DText(text, x + 9.0, -13.0))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "5")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for level in range(LEVELS + 1):
    share = level / LEVELS
    if level == LEVELS:
        color = 0xd000d0
    else:
        red = int(255 * min(1.0, 2.0 * share))
        green = int(255 * min(1.0, 2.0 * (1.0 - share)))
        color = (red << 16) | (green << 8) | 0x40
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (level + 1, index + 1)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for layer_number in (100, 101):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layer_number, index + 1)
    properties.frame_color = 0x202020
    properties.fill_color = 0xffffff
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
for layer_number, color, width in ((102, 0x1c2b8b, 2), (103, 0x000000, 2), (104, 0x000000, 1)):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layer_number, index + 1)
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 0 if layer_number == 104 else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 560)
if not os.path.exists(png):
    fail("no map written to %s" % png)

for text in notes:
    print("ir_scaled: map drawn with %s" % text)
verdict = "pass" if passed else "FAIL"
print("ir_scaled: %s, drop at 1.25 times virus power VDD %.2f%%, VSS %.2f%% of %.2f V (limit %.0f%% a rail), "
      "from %.2f and %.2f mV at virus power, worst at (%.1f, %.1f) and (%.1f, %.1f) um; map %s"
      % (verdict, scaled["VDD"], scaled["VSS"], SUPPLY_V, LIMIT_PCT, worst["VDD"], worst["VSS"],
         hot["VDD"][0], hot["VDD"][1], hot["VSS"][0], hot["VSS"][1], png))
sys.exit(0 if passed else 1)
