#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE = 0.005
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FILL_BUS = "u_fill_bus."


class Failure(Exception):
    pass


def is_repeater(cell):
    return re.match(r"(BUF|INV|HB\d|CKINV)", cell) is not None


def read_instances(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}:1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: {len(fields)} fields, expected 6")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: a power figure is not a number")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise Failure(f"{path}:{number}: a power figure is not finite")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9) + 1e-15:
                raise Failure(f"{path}:{number}: total_w is not the sum of its parts")
            instances[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3)
    if not instances:
        raise Failure(f"{path} holds no instance")
    return instances


def read_figures(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path} has no figures table")
    wanted = ["power_mw", "macro_power_mw", "clock_power_mw", "internal_power_mw",
              "switching_power_mw", "leakage_power_mw"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} lacks {', '.join(missing)}")
    workload = ""
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            workload = item.get("text", "")
    return figures, workload


def read_macro_mw(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    try:
        limits = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    added = limits.get("power", {}).get("macro_mw", {})
    if not added:
        raise Failure(f"{path} has no [power] macro_mw")
    return added


def read_clock_ports(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    try:
        return [clock["port"] for clock in json.loads(path.read_text())["clocks"]]
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path} has no clock ports")


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    if not path.is_file():
        raise Failure(f"{path} is missing; the clock tree and the fill-bus tracks are traced on the netlist")
    text = path.read_text()
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    cells = {}
    pins = {}
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        name = plain(name)
        cells[name] = cell
        pins[name] = {pin: plain(net) for pin, net in connection.findall(body) if net.strip()}
    if not cells:
        raise Failure(f"{path} holds no instance")
    return cells, pins


# instances reached from the start nets through cells that pass a net on, forward or backward
def trace(cells, pins, start_nets, forward, through):
    loads = defaultdict(list)
    drivers = {}
    for name, connections in pins.items():
        passing = through(cells[name])
        if not passing:
            continue
        source, target = passing
        if source not in connections:
            continue
        loads[connections[source]].append((name, connections.get(target)))
        if target in connections:
            drivers[connections[target]] = (name, connections[source])
    reached = set()
    pending = list(start_nets)
    seen = set(pending)
    while pending:
        net = pending.pop()
        steps = loads.get(net, []) if forward else ([drivers[net]] if net in drivers else [])
        for name, next_net in steps:
            reached.add(name)
            if next_net is not None and next_net not in seen:
                seen.add(next_net)
                pending.append(next_net)
    return reached


def clock_passing(cell):
    if cell.startswith("ICG"):
        return ("CLK", "GCLK")
    if is_repeater(cell):
        return ("A", "Y")
    return None


def repeater_passing(cell):
    return ("A", "Y") if is_repeater(cell) else None


# a track repeater is reached both from a fill-bus start and from a fill-bus end, so the scan
# path's hold buffers and anything else hanging off a stage flop are left out
def fill_bus_tracks(cells, pins):
    starts = set()
    ends = set()
    for name, connections in pins.items():
        for net in connections.values():
            if net.startswith("fbus_in["):
                starts.add(net)
            if net.startswith("fbus_out["):
                ends.add(net)
        if name.startswith(FILL_BUS + "stage_"):
            if "QN" in connections:
                starts.add(connections["QN"])
            if "D" in connections:
                ends.add(connections["D"])
    if not starts or not ends:
        raise Failure("the netlist has no fill-bus ports or stage flops")
    downstream = trace(cells, pins, starts, True, repeater_passing)
    upstream = trace(cells, pins, ends, False, repeater_passing)
    return {name for name in downstream & upstream if not name.startswith(FILL_BUS)}


def main():
    parser = argparse.ArgumentParser(description="Power of the virus run by group.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("report", type=Path, nargs="?")
    parser.add_argument("--netlist", type=Path, help="final netlist (default: FOLDER/views/ipf.v)")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff" / "ipf.limits.toml")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    arguments = parser.parse_args()

    instances = read_instances(arguments.folder / "power" / "instances.tsv")
    figures, workload = read_figures(arguments.folder / "report.json")
    macro_mw = read_macro_mw(arguments.limits)
    clock_ports = read_clock_ports(arguments.design)
    cells, pins = read_netlist(arguments.netlist or arguments.folder / "views" / "ipf.v")

    # netlist against the power run
    for name, cell in cells.items():
        if name not in instances:
            raise Failure(f"netlist instance {name} is not in instances.tsv, which is cut short or from another run")
        if instances[name][0] != cell:
            raise Failure(f"{name} is {cell} in the netlist and {instances[name][0]} in instances.tsv")

    # classification
    clock_cells = trace(cells, pins, clock_ports, True, clock_passing)
    tracks = fill_bus_tracks(cells, pins)
    macros = sorted(name for name, row in instances.items()
                    if row[0] in macro_mw or row[0].startswith("fakeram"))
    if len(macros) != 9:
        raise Failure(f"{len(macros)} macros found, expected nine")

    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage) in instances.items():
        added = 0.0
        if name in macros:
            row = ("macros", name)
            added = float(macro_mw.get(cell, 0.0))
        elif name in clock_cells:
            row = ("clock tree", "clock gates" if cell.startswith("ICG") else "buffers and inverters")
        elif name.startswith(FILL_BUS):
            row = ("fill bus", "track drivers" if ".track_driver_" in name else "stage flops")
        elif name in tracks:
            row = ("fill bus", "track and port repeaters")
        elif name not in cells:
            row = ("rest of logic", "physical cells")
        elif re.match(r"(SDF|DFF|ASYNC|DHL|DLL)", cell):
            row = ("rest of logic", "registers")
        else:
            row = ("rest of logic", "other cells")
        entry = rows[row]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += added

    # totals and cross-checks
    total = sum(sum(entry[1:]) for entry in rows.values())
    signoff_total = figures["power_mw"]
    difference = (total - signoff_total) / signoff_total
    if abs(difference) > TOLERANCE:
        raise Failure(f"groups add up to {total:.3f} mW, sign-off's power_mw is {signoff_total:.3f} mW ({100 * difference:+.2f}%)")
    checks = []
    for group, figure in (("macros", "macro_power_mw"), ("clock tree", "clock_power_mw")):
        mine = sum(sum(entry[1:]) for key, entry in rows.items() if key[0] == group)
        offset = (mine - figures[figure]) / figures[figure]
        if abs(offset) > TOLERANCE:
            raise Failure(f"{group} come to {mine:.3f} mW, sign-off's {figure} is {figures[figure]:.3f} mW ({100 * offset:+.2f}%)")
        checks.append(f"{group}: {mine:.3f} mW, sign-off's {figure} {figures[figure]:.3f} mW ({100 * offset:+.2f}%)")
    for index, figure in ((1, "internal_power_mw"), (2, "switching_power_mw"), (3, "leakage_power_mw")):
        mine = sum(entry[index] for entry in rows.values())
        checks.append(f"{figure.replace('_mw', '')}: {mine:.3f} mW, sign-off {figures[figure]:.3f} mW")

    # table
    lines = [f"power by group: {arguments.folder}", f"sign-off: {workload}", ""]
    width = 46
    lines.append(f"{'group':<{width}} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'added':>7} {'total':>8}")
    for group in ("macros", "clock tree", "fill bus", "rest of logic"):
        keys = sorted(key for key in rows if key[0] == group)
        sums = [sum(rows[key][index] for key in keys) for index in range(5)]
        lines.append(f"{group:<{width}} {sums[0]:>7} {sums[1]:>9.3f} {sums[2]:>9.3f} {sums[3]:>8.3f} {sums[4]:>7.3f} {sum(sums[1:]):>8.3f}")
        for key in keys:
            entry = rows[key]
            label = f"  {key[1]} ({instances[key[1]][0]})" if group == "macros" else f"  {key[1]}"
            lines.append(f"{label:<{width}} {entry[0]:>7} {entry[1]:>9.3f} {entry[2]:>9.3f} {entry[3]:>8.3f} {entry[4]:>7.3f} {sum(entry[1:]):>8.3f}")
    lines.append("")

    # dynamic power by group, leakage apart
    lines.append(f"{'group, leakage apart':<{width}} {'mW':>8} {'share':>7}")
    leakage = sum(entry[3] for entry in rows.values())
    for group in ("macros", "clock tree", "fill bus", "rest of logic"):
        dynamic = sum(entry[1] + entry[2] + entry[4] for key, entry in rows.items() if key[0] == group)
        lines.append(f"{group:<{width}} {dynamic:>8.3f} {100 * dynamic / total:>6.1f}%")
    lines.append(f"{'leakage':<{width}} {leakage:>8.3f} {100 * leakage / total:>6.1f}%")
    lines.append(f"{'total':<{width}} {total:>8.3f}")
    lines.append(f"{'sign-off power_mw':<{width}} {signoff_total:>8.3f} {100 * difference:>+6.2f}%")
    lines.append("")
    lines.extend(checks)
    lines.append("register clock pins: not separable, their internal power is inside each register's figure")
    lines.append("power_groups: PASS")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        arguments.report.write_text(text)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_groups: FAIL, {failure}")
        sys.exit(1)
