import csv
import json
import math
import os
import re
import sys

# usage: ir_scaled.py SIGNOFF_FOLDER PNG
# static drop is linear in the load current, so the drop at 1.25 times the virus power is 1.25 times the drop that
# sign-off's ir check reports at the virus power.
SCALE = 1.25
LIMIT_PCT = 3.0
SUPPLY_V = 0.63
NETS = {"VDD": "power", "VSS": "ground"}
BIN_UM = 2.0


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


if len(sys.argv) != 3:
    fail("usage: ir_scaled.py SIGNOFF_FOLDER PNG")
folder, png = sys.argv[1], sys.argv[2]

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
view.max_hier()
view.zoom_fit()
view.save_image(png, 1400, 460)
if not os.path.exists(png):
    fail("no map written to %s" % png)

verdict = "pass" if passed else "FAIL"
print("ir_scaled: %s, drop at 1.25 times virus power VDD %.2f%%, VSS %.2f%% of %.2f V (limit %.0f%% a rail), "
      "from %.2f and %.2f mV at virus power, worst at (%.1f, %.1f) and (%.1f, %.1f) um; map %s"
      % (verdict, scaled["VDD"], scaled["VSS"], SUPPLY_V, LIMIT_PCT, worst["VDD"], worst["VSS"],
         hot["VDD"][0], hot["VDD"][1], hot["VSS"][0], hot["VSS"][1], png))
sys.exit(0 if passed else 1)
