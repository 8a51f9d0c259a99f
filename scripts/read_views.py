import json
import math
import os
import re
import sys

try:
    import tkinter
except ImportError as error:
    print("read_views: FAIL, no Tcl interpreter to read the constraints (%s)" % error)
    sys.exit(1)

# usage: read_views.py VIEWS_FOLDER REPORT.txt [SIGNOFF_REPORT_JSON]
# the sign-off report defaults to the one beside the views folder (VIEWS/../report.json) or to the flow's
# (VIEWS/../../signoff/report.json)
DESIGN = "ipf"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EXPECTED_SIDES = {"north": 214, "south": 111, "west": 600, "east": 600}
CLOCKS_RESETS = ("clk", "rst_n", "reg_clk", "reg_rst_n")
PREFIXES = ("fetch_", "miss_", "fill_", "pf_", "fbus_", "reg_", "scan_")
GROUPS = PREFIXES + ("clocks and resets", "supplies")
SIDE_OF = (("fbus_in", "west"), ("fbus_out", "east"), ("fetch_", "north"), ("miss_", "north"), ("fill_", "north"),
           ("pf_", "north"), ("clk", "north"), ("rst_n", "north"), ("reg_", "south"), ("scan_", "south"))
LIBERTY_CORNERS = (("slow", "SS"), ("fast", "FF"), ("typical", "TT"))
REQUIRED_CORNERS = ("slow", "fast")
SIGNOFF_MODE = "func"

lines = []
findings = []


def say(text=""):
    lines.append(text)


def flag(text):
    findings.append(text)
    lines.append("  FAIL: " + text)


def group_of(name, use=""):
    if use in ("POWER", "GROUND"):
        return "supplies"
    if name in CLOCKS_RESETS:
        return "clocks and resets"
    for prefix in PREFIXES:
        if name.startswith(prefix):
            return prefix
    return "other"


def side_wanted(name):
    for prefix, side in SIDE_OF:
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)) or name.startswith(prefix + "["):
            return side
    return None


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def glob_match(pattern, name):
    # get_ports patterns: '*' and '?' are wild, brackets are bus bits
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


class Unreadable(Exception):
    pass


# LEF

def read_lef(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"#[^\n]*", "", text)
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    position = 0
    macro = None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unreadable("the file ends inside a statement")
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while True:
            word = take()
            if word == ";":
                return words
            words.append(word)

    def skip_to_end(name):
        while True:
            word = take()
            if word == "END" and position < len(tokens) and tokens[position] == name:
                take()
                return

    def shapes(owner):
        layer = None
        while True:
            word = take()
            if word == "END":
                return
            words = statement()
            if word == "LAYER":
                layer = words[0]
            elif word == "RECT":
                numbers = [float(value) for value in words if value != "MASK"][-4:]
                if len(numbers) != 4 or layer is None:
                    raise Unreadable("RECT %s" % " ".join(words))
                x1, y1, x2, y2 = numbers
                owner.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif word == "POLYGON":
                numbers = [float(value) for value in words if value != "MASK"]
                xs, ys = numbers[0::2], numbers[1::2]
                owner.append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif word in ("WIDTH", "CLASS", "DESIGNRULEWIDTH", "SPACING"):
                continue
            else:
                raise Unreadable("%s %s in a PORT or OBS" % (word, " ".join(words)))

    while position < len(tokens):
        word = take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            statement()
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            skip_to_end(word)
        elif word in ("SITE", "LAYER", "VIA", "VIARULE"):
            skip_to_end(take())
        elif word == "END" and position < len(tokens) and tokens[position] == "LIBRARY":
            take()
        elif word == "MACRO":
            name = take()
            macro = {"name": name, "class": None, "size": None, "pins": {}, "obs": []}
            while True:
                word = take()
                if word == "END":
                    if take() != name:
                        raise Unreadable("MACRO %s ends with another name" % name)
                    break
                if word == "PIN":
                    pin_name = take()
                    pin = {"direction": "", "use": "", "shapes": []}
                    while True:
                        word = take()
                        if word == "END":
                            if take() != pin_name:
                                raise Unreadable("PIN %s ends with another name" % pin_name)
                            break
                        if word == "PORT":
                            shapes(pin["shapes"])
                            continue
                        words = statement()
                        if word == "DIRECTION":
                            pin["direction"] = words[0]
                        elif word == "USE":
                            pin["use"] = words[0]
                        elif not (word in ("SHAPE", "PROPERTY", "TAPERRULE", "MUSTJOIN", "NETEXPR")
                                  or word.startswith("ANTENNA")):
                            raise Unreadable("%s %s in PIN %s" % (word, " ".join(words), pin_name))
                    macro["pins"][pin_name] = pin
                elif word == "OBS":
                    shapes(macro["obs"])
                else:
                    words = statement()
                    if word == "CLASS":
                        macro["class"] = " ".join(words)
                    elif word == "SIZE":
                        if len(words) != 3 or words[1] != "BY":
                            raise Unreadable("SIZE %s" % " ".join(words))
                        macro["size"] = (float(words[0]), float(words[2]))
                    elif word not in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"):
                        raise Unreadable("%s %s in MACRO %s" % (word, " ".join(words), name))
        else:
            raise Unreadable("statement %s outside a MACRO" % word)
    if macro is None:
        raise Unreadable("no MACRO")
    return macro


def union_area(boxes):
    xs = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = -math.inf
        for low, high in spans:
            if high > top:
                covered += high - max(low, top)
                top = high
        area += covered * (right - left)
    return area


# Liberty

def read_liberty(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    tokens = []
    line = 1
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+|\n', text):
        word = match.group(0)
        if word == "\n":
            line += 1
        else:
            tokens.append((word, line))
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unreadable("%s ends inside a group" % path)
        position += 1
        return tokens[position - 1][0]

    def unquote(word):
        return word[1:-1] if word.startswith('"') else word

    def group(kind, arguments):
        node = {"kind": kind, "args": arguments, "attrs": {}, "complex": {}, "groups": []}
        while True:
            word = take()
            if word == "}":
                return node
            here = tokens[position - 1][1]
            following = take()
            if following == ":":
                node["attrs"][word] = unquote(take())
                if peek() == ";":
                    take()
            elif following == "(":
                values = []
                while True:
                    value = take()
                    if value == ")":
                        break
                    if value != ",":
                        values.append(unquote(value))
                if peek() == "{":
                    take()
                    node["groups"].append(group(word, values))
                else:
                    node["complex"].setdefault(word, []).append(values)
                    if peek() == ";":
                        take()
            else:
                raise Unreadable("%s line %d: %s %s" % (path, here, word, following))

    if take() != "library" or take() != "(":
        raise Unreadable("%s does not open with a library group" % path)
    name = [unquote(take())]
    if take() != ")" or take() != "{":
        raise Unreadable("%s: library header unread" % path)
    library = group("library", name)
    if position != len(tokens):
        raise Unreadable("%s line %d: text after the library group" % (path, tokens[position][1]))
    return library


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table_value(table, templates, load):
    # delay tables are taken at the budgeted load; any other axis, and every constraint table, at its worst
    rows = [numbers(entry) for row in table["complex"].get("values", []) for entry in row]
    if not rows:
        raise Unreadable("a %s table without values" % table["kind"])
    template = templates.get(table["args"][0], {}) if table["args"] else {}
    variables = [template.get("variable_1"), template.get("variable_2")]
    indices = []
    for key in ("index_1", "index_2"):
        index = table["complex"].get(key) or template.get(key)
        indices.append(numbers(index[0][0]) if index else None)
    if load is not None and "total_output_net_capacitance" in variables:
        if variables[0] == "total_output_net_capacitance" and len(rows) == 1:
            samples = [interpolate(indices[0], rows[0], load)]
        elif variables[0] == "total_output_net_capacitance":
            samples = [interpolate(indices[0], [row[column] for row in rows], load) for column in range(len(rows[0]))]
        else:
            samples = [interpolate(indices[1], row, load) for row in rows]
    else:
        samples = [value for row in rows for value in row]
    return max(samples), min(samples)


def interpolate(points, values, x):
    if len(points) != len(values):
        raise Unreadable("a table whose index and values differ in length")
    if len(points) == 1:
        return values[0]
    index = 1
    while index < len(points) - 1 and points[index] < x:
        index += 1
    x0, x1 = points[index - 1], points[index]
    y0, y1 = values[index - 1], values[index]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def liberty_pins(library):
    cells = [node for node in library["groups"] if node["kind"] == "cell" and node["args"] == [DESIGN]]
    if len(cells) != 1:
        raise Unreadable("no cell %s" % DESIGN)
    cell = cells[0]
    types = {node["args"][0]: node["attrs"] for node in library["groups"] if node["kind"] == "type"}
    pins = {}
    for node in cell["groups"]:
        if node["kind"] == "pin":
            pins[node["args"][0]] = node
        elif node["kind"] == "bus":
            members = [member for member in node["groups"] if member["kind"] == "pin"]
            shared = [member for member in node["groups"] if member["kind"] == "timing"]
            if not members:
                kind = types.get(node["attrs"].get("bus_type"), {})
                if "bit_from" not in kind:
                    raise Unreadable("bus %s has neither bits nor a type" % node["args"][0])
                low, high = sorted((int(kind["bit_from"]), int(kind["bit_to"])))
                members = [{"kind": "pin", "args": ["%s[%d]" % (node["args"][0], bit)], "attrs": dict(node["attrs"]),
                            "complex": {}, "groups": []} for bit in range(low, high + 1)]
            for member in members:
                member["attrs"].setdefault("direction", node["attrs"].get("direction"))
                member["groups"] = member["groups"] + shared
                pins[member["args"][0]] = member
    return cell, pins


# constraints, evaluated as Tcl with the timer's commands stubbed

STUBS = r"""
rename proc tcl_proc
rename source tcl_source
set ::budgets {}
set ::skipped {}
set ::periods {}
set ::uncertainty {}
set ::load {}
tcl_proc port_budget {pattern clock delay} { lappend ::budgets [list $pattern $clock $delay] }
tcl_proc proc {name arguments body} {
  if {$name eq "port_budget"} { return }
  uplevel 1 [list tcl_proc $name $arguments $body]
}
tcl_proc source {path} {
  if {[string match constraints/* $path]} {
    uplevel #0 [list tcl_source $path]
  } else {
    lappend ::skipped $path
  }
}
tcl_proc create_clock {args} {
  dict set ::periods [lindex $args [expr {[lsearch $args -name] + 1}]] [lindex $args [expr {[lsearch $args -period] + 1}]]
}
tcl_proc set_clock_uncertainty {args} {
  foreach kind {-setup -hold} {
    set at [lsearch $args $kind]
    if {$at >= 0} { dict set ::uncertainty [string range $kind 1 end] [lindex $args [expr {$at + 1}]] }
  }
}
tcl_proc set_load {value args} { set ::load $value }
foreach command {set_timing_derate get_lib_cells set_driving_cell all_inputs all_outputs all_clocks get_clocks
                 get_ports set_case_analysis set_max_delay set_false_path set_input_delay set_output_delay
                 set_propagated_clock set_clock_latency} {
  tcl_proc $command {args} {}
}
"""


def read_constraints():
    tcl = tkinter.Tcl()
    tcl.eval("cd {%s}" % ROOT)
    tcl.eval(STUBS)
    tcl.eval("tcl_source constraints/ipf_func.sdc")
    budgets = []
    for entry in tcl.splitlist(tcl.eval("set ::budgets")):
        pattern, clock, delay = tcl.splitlist(entry)
        budgets.append((list(tcl.splitlist(pattern)), clock, float(delay)))
    periods = {key: float(value) for key, value in zip(*[iter(tcl.splitlist(tcl.eval("set ::periods")))] * 2)}
    uncertainty = {key: float(value) for key, value in zip(*[iter(tcl.splitlist(tcl.eval("set ::uncertainty")))] * 2)}
    load = tcl.eval("set ::load")
    variables = {}
    for name in tcl.splitlist(tcl.eval("info globals *_budget")):
        variables[name] = float(tcl.eval("set ::%s" % name))
    skipped = list(tcl.splitlist(tcl.eval("set ::skipped")))
    return budgets, periods, uncertainty, float(load) if load else None, variables, skipped


def budget_of(name, budgets):
    found = None
    for patterns, clock, delay in budgets:
        if any(glob_match(pattern, name) for pattern in patterns):
            found = (clock, delay)
    return found


# sign-off's mean clock arrival at the port registers, and the register farthest from it

def signoff_latency(report):
    latency = {}
    for item in report.get("checks", {}).get("clocks", {}).get("items", []):
        parts = item.get("name", "").split("/")
        if len(parts) != 4 or parts[0] != "port_skew" or parts[1] != SIGNOFF_MODE:
            continue
        mean = re.search(r"mean (-?[\d.]+)", item.get("text", ""))
        farthest = re.search(r", (\S+) at (-?[\d.]+), mean", item.get("text", ""))
        if mean is None or farthest is None:
            raise Unreadable("clocks item %s: %s" % (item["name"], item.get("text")))
        latency[(parts[2], parts[3])] = (1e3 * float(mean.group(1)), 1e3 * float(farthest.group(2)), farthest.group(1))
    return latency


if len(sys.argv) not in (3, 4):
    print("read_views: FAIL, usage: read_views.py VIEWS_FOLDER REPORT.txt [SIGNOFF_REPORT_JSON]")
    sys.exit(1)
views, report_path = sys.argv[1], sys.argv[2]
if len(sys.argv) == 4:
    signoff_candidates = [sys.argv[3]]
else:
    signoff_candidates = [os.path.join(views, os.pardir, "report.json"),
                          os.path.join(views, os.pardir, os.pardir, "signoff", "report.json")]

say("Hand-off views read back from %s" % os.path.abspath(views))
if os.path.isdir(views):
    for entry in sorted(os.listdir(views)):
        say("  %-16s %12d bytes" % (entry, os.path.getsize(os.path.join(views, entry))))
else:
    flag("no views folder %s" % views)
say()

# LEF
lef_path = os.path.join(views, DESIGN + ".lef")
lef_pins = {}
say("LEF (%s)" % lef_path)
try:
    macro = read_lef(lef_path)
except (OSError, Unreadable, ValueError, IndexError) as error:
    flag("LEF unread: %s" % error)
    macro = None
if macro is not None:
    lef_pins = macro["pins"]
    if macro["size"] is None:
        flag("LEF gives no SIZE")
        width = height = None
    else:
        width, height = macro["size"]
        say("  macro %s, class %s, %.3f x %.3f um" % (macro["name"], macro["class"], width, height))
    if macro["class"] != "BLOCK":
        flag("class %s, not BLOCK" % macro["class"])
    if width is not None:
        per_side = {side: {} for side in EXPECTED_SIDES}
        per_group = {}
        off_edge = []
        wrong_side = []
        supplies = []
        tolerance = 0.0005
        for name, pin in sorted(lef_pins.items()):
            group = group_of(name, pin["use"])
            if not pin["shapes"]:
                flag("pin %s has no shape" % name)
                continue
            touched = set()
            for layer, x1, y1, x2, y2 in pin["shapes"]:
                if x1 <= tolerance:
                    touched.add("west")
                if x2 >= width - tolerance:
                    touched.add("east")
                if y1 <= tolerance:
                    touched.add("south")
                if y2 >= height - tolerance:
                    touched.add("north")
            layers = sorted({shape[0] for shape in pin["shapes"]})
            if group == "supplies":
                supplies.append((name, pin))
                side = "inside"
            elif len(touched) == 1:
                side = touched.pop()
                per_side[side][",".join(layers)] = per_side[side].get(",".join(layers), 0) + 1
                wanted = side_wanted(name)
                if wanted != side:
                    wrong_side.append("%s on %s, wanted %s" % (name, side, wanted))
            elif not touched:
                side = "off edge"
                layer, x1, y1, x2, y2 = pin["shapes"][0]
                off_edge.append("%s (%s %.3f %.3f %.3f %.3f)" % (name, layer, x1, y1, x2, y2))
            else:
                side = "corner"
                off_edge.append("%s touches %s" % (name, " and ".join(sorted(touched))))
            entry = per_group.setdefault(group, {})
            entry[side] = entry.get(side, 0) + 1

        say("  signal pins per side, against the architecture's pin count:")
        for side, wanted in EXPECTED_SIDES.items():
            count = sum(per_side[side].values())
            layers = ", ".join("%d on %s" % (number, layer) for layer, number in sorted(per_side[side].items()))
            say("    %-6s %4d (architecture %d)  %s" % (side, count, wanted, layers))
            if count != wanted:
                flag("%d pins on the %s edge, the architecture has %d" % (count, side, wanted))
        say("  pins per group and side:")
        for group in GROUPS + ("other",):
            if group in per_group:
                say("    %-18s %s" % (group, ", ".join("%d %s" % (number, side)
                                                        for side, number in sorted(per_group[group].items()))))
        if "other" in per_group:
            flag("%d pins belong to no interface group" % sum(per_group["other"].values()))
        for text in off_edge:
            flag("pin not on one edge: %s" % text)
        for text in wrong_side:
            flag("pin on the wrong edge: %s" % text)
        if not off_edge and not wrong_side:
            say("  every signal pin lies on one edge, the edge of its interface")

        # fill bus: bit i at one height on both edges
        same = 0
        bands = {}
        for bit in range(600):
            inside = lef_pins.get("fbus_in[%d]" % bit)
            outside = lef_pins.get("fbus_out[%d]" % bit)
            if inside is None or outside is None or not inside["shapes"] or not outside["shapes"]:
                continue
            first, second = inside["shapes"][0], outside["shapes"][0]
            if abs((first[2] + first[4]) - (second[2] + second[4])) < 2e-3 and first[0] == second[0]:
                same += 1
            band = "0 to 299" if bit < 300 else "300 to 599"
            low, high = bands.get(band, (math.inf, -math.inf))
            bands[band] = (min(low, first[2]), max(high, first[4]))
        say("  fill bus: %d of 600 bits have fbus_in and fbus_out at one height on one layer; bits %s" % (
            same, ", ".join("%s span y %.3f to %.3f um" % (band, low, high) for band, (low, high) in sorted(bands.items()))))
        if same != 600:
            flag("%d fill-bus bits differ in height or layer between the edges" % (600 - same))

        # supply pins
        for name, pin in supplies:
            layers = sorted({shape[0] for shape in pin["shapes"]})
            sizes = sorted({"%.3g x %.3g" % (shape[3] - shape[1], shape[4] - shape[2]) for shape in pin["shapes"]})
            say("  supply %s (%s): %d shapes on %s, each %s um" % (name, pin["use"], len(pin["shapes"]),
                                                                   ",".join(layers), ", ".join(sizes)))
            centres = sorted(((shape[1] + shape[3]) / 2.0, (shape[2] + shape[4]) / 2.0) for shape in pin["shapes"])
            say("    centred at %s" % " ".join("(%.1f, %.1f)" % centre for centre in centres))

        # obstructions
        say("  obstructions, share of the %.0f um2 outline covered:" % (width * height))
        obstruction_layers = {}
        for layer, x1, y1, x2, y2 in macro["obs"]:
            obstruction_layers.setdefault(layer, []).append((max(0.0, x1), max(0.0, y1), min(width, x2), min(height, y2)))
        for index in range(1, 10):
            layer = "M%d" % index
            boxes = obstruction_layers.get(layer, [])
            share = union_area(boxes) / (width * height) if boxes else 0.0
            pins_inside = sum(1 for pin in lef_pins.values() for shape in pin["shapes"] if shape[0] == layer)
            text = "    %-3s %6.2f%% in %d shapes, open %.1f um2" % (layer, 100.0 * share, len(boxes),
                                                                    (1.0 - share) * width * height)
            if pins_inside:
                text += "; %d pin shapes on this layer" % pins_inside
            say(text)
            if index <= 7 and share < 0.999:
                flag("%s is obstructed over only %.2f%% of the block" % (layer, 100.0 * share))
        others = sorted(layer for layer in obstruction_layers if not re.fullmatch(r"M\d", layer))
        if others:
            say("    also obstructed: %s" % ", ".join(others))
        open_top = [layer for layer in ("M8", "M9")
                    if union_area(obstruction_layers.get(layer, [])) < 0.999 * width * height]
        if open_top:
            say("  %s leave room for the chip's straps over the block" % " and ".join(open_top))
        else:
            say("  M8 and M9 are obstructed over the whole block, so the chip reaches the mesh only through the "
                "supply pin shapes and can route no strap of its own across the block")
say()

# netlist ports
netlist_ports = set()
netlist_path = os.path.join(views, DESIGN + ".v")
try:
    with open(netlist_path) as stream:
        inside = False
        for line in stream:
            if re.match(r"\s*module\s+%s\b" % DESIGN, line):
                inside = True
            elif inside and re.match(r"\s*(wire|assign|endmodule)\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
            if inside and match:
                if match.group(2):
                    low, high = sorted((int(match.group(3)), int(match.group(4))))
                    netlist_ports.update("%s[%d]" % (match.group(5), bit) for bit in range(low, high + 1))
                else:
                    netlist_ports.add(match.group(5))
except OSError as error:
    flag("netlist unread: %s" % error)
if netlist_ports:
    say("Netlist (%s): %d port bits in module %s" % (netlist_path, len(netlist_ports), DESIGN))
    signal_pins = {name for name, pin in lef_pins.items() if group_of(name, pin["use"]) != "supplies"}
    if lef_pins and signal_pins != netlist_ports:
        flag("LEF and netlist ports differ: %s" % ", ".join(sorted(signal_pins ^ netlist_ports)[:10]))
    elif lef_pins:
        say("  the LEF's signal pins and the netlist's ports are the same %d" % len(netlist_ports))
else:
    flag("no port declarations read from %s" % netlist_path)
say()

# constraints
say("Port budgets (constraints/ipf_func.sdc with constraints/ipf_ports.sdc, ipf_clocks.sdc, ipf_exceptions.sdc)")
try:
    budgets, periods, uncertainty, load, budget_values, skipped = read_constraints()
except (tkinter.TclError, ValueError) as error:
    flag("constraints unread: %s" % error)
    budgets, periods, uncertainty, load, budget_values, skipped = [], {}, {}, None, {}, []
if budgets:
    say("  %s" % ", ".join("%s %.0f ps" % (name, value) for name, value in sorted(budget_values.items())))
    say("  periods %s; uncertainty setup %.0f ps, hold %.0f ps; output load %s fF; %d port_budget calls" % (
        ", ".join("%s %.0f ps" % item for item in sorted(periods.items())), uncertainty.get("setup", math.nan),
        uncertainty.get("hold", math.nan), load, len(budgets)))
    if skipped:
        say("  not read: %s (the timer's own procedures)" % ", ".join(skipped))
    if load is None or "setup" not in uncertainty or "hold" not in uncertainty:
        flag("the constraints give no output load or no uncertainty")
        load = None
else:
    flag("no port budget read from the constraints")
say()

# sign-off report
signoff_report = None
latency = {}
for candidate in signoff_candidates:
    if os.path.exists(candidate):
        try:
            with open(candidate) as stream:
                signoff_report = json.load(stream)
            latency = signoff_latency(signoff_report)
            say("Sign-off report (%s): port-register clock arrival, mode %s" % (os.path.abspath(candidate), SIGNOFF_MODE))
            for (corner, clock), (mean, farthest, register) in sorted(latency.items()):
                say("  %s %-7s mean %.1f ps, farthest from it %.1f ps (%s)" % (corner, clock, mean, farthest, register))
        except (OSError, ValueError, Unreadable) as error:
            flag("sign-off report %s unread: %s" % (candidate, error))
        break
if signoff_report is None:
    flag("no sign-off report at %s" % " or ".join(signoff_candidates))
elif not latency:
    flag("the sign-off report's clocks check gives no port-register arrival")
say()

# Liberty, one corner at a time
liberty_names = {}
for corner, signoff_corner in LIBERTY_CORNERS:
    path = os.path.join(views, "%s_%s.lib" % (DESIGN, corner))
    if not os.path.exists(path):
        if corner in REQUIRED_CORNERS:
            flag("no %s Liberty %s" % (corner, path))
        continue
    say("Liberty %s (%s), against sign-off's %s arrival" % (corner, path, signoff_corner))
    try:
        library = read_liberty(path)
        cell, pins = liberty_pins(library)
    except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
        flag("%s Liberty unread: %s" % (corner, error))
        say()
        continue
    liberty_names[corner] = set(pins) - {"VDD", "VSS"}
    time_unit = library["attrs"].get("time_unit")
    load_unit = library["complex"].get("capacitive_load_unit", [[None, None]])[0]
    if time_unit != "1ps" or load_unit[1] not in ("fF", "ff"):
        flag("%s Liberty units %s and %s, the reader takes ps and fF" % (corner, time_unit, load_unit))
        say()
        continue
    templates = {node["args"][0]: dict(node["attrs"], **{key: value for key, value in node["complex"].items()})
                 for node in library["groups"] if node["kind"] == "lu_table_template"}
    say("  nominal %s V, %s C; cell area %s um2" % (library["attrs"].get("nom_voltage"),
                                                  library["attrs"].get("nom_temperature"), cell["attrs"].get("area")))
    clocks = {name for name, pin in pins.items() if pin["attrs"].get("clock") == "true"}
    for name in sorted(clocks):
        say("  clock pin %s: %s fF" % (name, pins[name]["attrs"].get("capacitance")))

    # arcs per pin
    worst = {}
    untimed = []
    feedthrough = []
    tree = {}
    odd_types = {}
    for name, pin in sorted(pins.items()):
        if name in ("VDD", "VSS"):
            continue
        direction = pin["attrs"].get("direction")
        group = group_of(name)
        timings = [node for node in pin["groups"] if node["kind"] == "timing"]
        if not timings and name not in clocks:
            untimed.append(name)
        for timing in timings:
            kind = timing["attrs"].get("timing_type", "combinational")
            related = timing["attrs"].get("related_pin", "")
            tables = {node["kind"]: node for node in timing["groups"]}
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                tree[(name, kind)] = {edge: table_value(tables[edge], templates, None)[0]
                                      for edge in ("cell_rise", "cell_fall") if edge in tables}
                continue
            if direction == "output" and related not in clocks:
                feedthrough.append("%s to %s (%s)" % (related, name, kind))
                continue
            if kind in ("setup_rising", "recovery_rising"):
                role = "setup"
            elif kind in ("hold_rising", "removal_rising"):
                role = "hold"
            elif kind == "rising_edge" and direction == "output":
                role = "output"
            else:
                odd_types[kind] = odd_types.get(kind, 0) + 1
                continue
            edges = ("rise_constraint", "fall_constraint") if role != "output" else ("cell_rise", "cell_fall")
            values = [table_value(tables[edge], templates, load) for edge in edges if edge in tables]
            if not values:
                flag("%s: a %s arc without tables" % (name, kind))
                continue
            high = max(value[0] for value in values)
            low = min(value[1] for value in values)
            key = (group, related, role)
            entry = worst.setdefault(key, {"max": (-math.inf, ""), "min": (math.inf, ""), "pins": set()})
            entry["pins"].add(name)
            if high > entry["max"][0]:
                entry["max"] = (high, name)
            if low < entry["min"][0]:
                entry["min"] = (low, name)

    # latency: the model's clock tree path against sign-off's port-register arrival
    for clock in sorted(clocks):
        shortest = tree.get((clock, "min_clock_tree_path"), {})
        longest = tree.get((clock, "max_clock_tree_path"), {})
        if "cell_rise" not in shortest or "cell_rise" not in longest:
            flag("the %s model carries no clock tree path for %s" % (corner, clock))
            continue
        text = "  %s latency in the model: rising edge %.1f to %.1f ps, falling edge %.1f to %.1f ps" % (
            clock, shortest["cell_rise"], longest["cell_rise"], shortest.get("cell_fall", math.nan),
            longest.get("cell_fall", math.nan))
        say(text)
        if (signoff_corner, clock) not in latency:
            flag("no sign-off arrival for %s at %s" % (clock, signoff_corner))
            continue
        mean, farthest, register = latency[(signoff_corner, clock)]
        low, high = shortest["cell_rise"], longest["cell_rise"]
        placed = ["%s %.1f ps %s" % (what, value, "inside" if low <= value <= high else "%.1f ps %s" % (
            value - high if value > high else low - value, "above" if value > high else "below"))
            for what, value in (("mean", mean), ("farthest", farthest))]
        say("    sign-off %s port registers against the model's rising range: %s" % (signoff_corner, ", ".join(placed)))
        if not (low <= mean <= high and low <= farthest <= high):
            say("    not judged: sign-off's arrival counts from the outside driver's input, the model's from the pin")

    # budgets per group: the budget counts from sign-off's mean arrival at the port registers
    say("  port groups in ps; a margin is the cycle less the budget, sign-off's mean latency, the model's figure and")
    say("  the uncertainty, which the model leaves out as it does the 5% OCV derate and the outside driver:")
    for (group, related, role), entry in sorted(worst.items()):
        period = periods.get(related)
        arrival = latency.get((signoff_corner, related), (None, None))[0]
        owners = sorted(entry["pins"], key=bit_key)
        clocks_of_group = {budget_of(name, budgets) for name in owners}
        if len(clocks_of_group) != 1 or None in clocks_of_group:
            flag("%s %s pins have no single budget: %s" % (group, role, clocks_of_group))
            continue
        budget_clock, budget = clocks_of_group.pop()
        if budget_clock != related:
            flag("%s: the model times against %s, the budget against %s" % (group, related, budget_clock))
            continue
        label = "    %-18s %-7s %3d %-6s" % (group, related, len(owners), role)
        if group == "clocks and resets":
            say("%s worst %.1f (%s); asynchronous, bounded by set_max_delay, not held to a budget" % (
                label, entry["max"][0], entry["max"][1]))
            continue
        if arrival is None:
            say("%s not judged, no sign-off arrival" % label)
            continue
        if period is None or load is None:
            flag("%s %s: no period or load to judge against" % (group, role))
            continue
        if role == "setup":
            margin = period - uncertainty["setup"] - arrival - budget - entry["max"][0]
            text = "%s setup %.1f (%s), budget %.0f: margin %.1f" % (label, entry["max"][0], entry["max"][1], budget, margin)
        elif role == "hold":
            margin = arrival - uncertainty["hold"] - entry["max"][0]
            text = "%s hold %.1f (%s), min delay 0: margin %.1f" % (label, entry["max"][0], entry["max"][1], margin)
        else:
            margin = period + arrival - budget - uncertainty["setup"] - entry["max"][0]
            hold_margin = entry["min"][0] - arrival - uncertainty["hold"]
            text = "%s clock to output %.1f (%s) at %.0f fF, budget %.0f: margin %.1f; fastest %.1f (%s): hold margin %.1f" % (
                label, entry["max"][0], entry["max"][1], load, budget, margin, entry["min"][0], entry["min"][1], hold_margin)
            if hold_margin < 0:
                say(text)
                flag("%s %s: %s outputs can change %.1f ps before the hold requirement" % (corner, group, related, -hold_margin))
                continue
        say(text)
        if margin < 0:
            flag("%s %s %s: %.1f ps over the budget" % (corner, group, role, -margin))
    if untimed:
        say("  pins without any arc: %s" % ", ".join(untimed))
    for kind, number in sorted(odd_types.items()):
        flag("%s: %d arcs of type %s, which the reader does not judge" % (corner, number, kind))
    if feedthrough:
        for text in feedthrough[:10]:
            flag("%s: arc from an input to an output, %s" % (corner, text))
    else:
        fill_related = {node["attrs"].get("related_pin") for name, pin in pins.items() if name.startswith("fbus_out")
                        for node in pin["groups"] if node["kind"] == "timing"}
        say("  no arc from an input to an output; fbus_out arcs start at %s only" % ", ".join(sorted(fill_related)))
    say()

# the views must name the same ports
if lef_pins and liberty_names:
    signal_pins = {name for name, pin in lef_pins.items() if group_of(name, pin["use"]) != "supplies"}
    for corner, names in sorted(liberty_names.items()):
        if names != signal_pins:
            flag("LEF and %s Liberty pins differ: %s" % (corner, ", ".join(sorted(names ^ signal_pins)[:10])))
    say("Ports: LEF %d signal pins, %s" % (len(signal_pins), ", ".join("%s Liberty %d" % (corner, len(names))
                                                                     for corner, names in sorted(liberty_names.items()))))
read_files = {DESIGN + ".lef", DESIGN + ".v"} | {"%s_%s.lib" % (DESIGN, corner) for corner, _ in LIBERTY_CORNERS}
unread = sorted(set(os.listdir(views)) - read_files) if os.path.isdir(views) else []
if unread:
    say("Not read: %s" % ", ".join(unread))

verdict = "FAIL, %d finding%s" % (len(findings), "" if len(findings) == 1 else "s") if findings else "pass"
say()
say("read_views: %s" % verdict)
try:
    with open(report_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
except OSError as error:
    print("read_views: FAIL, report not written (%s)" % error)
    sys.exit(1)
for text in findings:
    print("read_views: finding, %s" % text)
print("read_views: %s; report %s" % (verdict, report_path))
sys.exit(1 if findings else 0)
