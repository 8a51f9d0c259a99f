#!/usr/bin/env python3
"""Compares two sides written by scripts/rc_correlation.tcl: global-route parasitics against extracted ones.

    rc_correlation.py ESTIMATE_DIR EXTRACTED_DIR EXTRACTED_SPEF [--worst 20] [--fit]

Prints the worst setup endpoints on the extracted side with both slacks, the nets' wire capacitance and resistance
summed by class (clock and signal), and the wire length by layer on both sides. With --fit it also fits each layer's
capacitance and resistance per um of global-route wire to the extracted nets, by least squares over the signal nets,
and the clock nets' alike. Fails (exit 1) when a file is missing or a line cannot be read.
"""
import argparse
import collections
import math
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def fail(reason):
    print(f"rc correlation: FAIL, {reason}")
    sys.exit(1)


def read_endpoints(path):
    slacks = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                parts = line.rstrip("\n").split("\t")
                if len(parts) != 2:
                    fail(f"{path}:{number} cannot be read")
                slacks[parts[0]] = float(parts[1])
    except OSError as error:
        fail(str(error))
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


def read_spef(path):
    """Each net's total capacitance in fF (ground and coupling) and summed resistance in ohm."""
    names = {}
    caps = {}
    ress = collections.defaultdict(float)
    c_scale = {"FF": 1.0, "PF": 1000.0}
    r_scale = {"OHM": 1.0, "KOHM": 1000.0}
    c_unit = r_unit = None
    net = None
    section = None
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * c_scale[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * r_scale[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET") and " " in line \
                    and line[1].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                parts = line.split()
                net = names.get(parts[1], parts[1].replace("\\", ""))
                caps[net] = float(parts[2]) * c_unit
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "res" and net is not None:
                parts = line.split()
                if len(parts) == 4:
                    ress[net] += float(parts[3]) * r_unit
    if c_unit is None or r_unit is None or not caps:
        fail(f"{path} has no units or no nets")
    return caps, ress


def read_wires(path):
    """Each net's wire length in um by layer, and its via count, from report_wire_length -verbose."""
    lengths = {}
    vias = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    header = None
    with handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "tool":
                header = parts
                continue
            if header is None or parts[0] not in ("grt:", "drt:"):
                continue
            if len(parts) != len(header):
                fail(f"{path}: cannot read '{line.strip()}'")
            row = dict(zip(header, parts))
            name = row["net"].replace("\\", "")
            lengths[name] = {layer: float(row[f"{layer}_wl"]) for layer in LAYERS if f"{layer}_wl" in row}
            vias[name] = (int(row["#vias"]), int(row["#pins"]))
    if not lengths:
        fail(f"{path} holds no net")
    return lengths, vias


def least_squares(rows, targets, columns):
    """Non-negative-free least squares by normal equations; rows are dicts of column to value."""
    size = len(columns)
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for row, target in zip(rows, targets):
        values = [row.get(column, 0.0) for column in columns]
        for i in range(size):
            if values[i] == 0.0:
                continue
            vector[i] += values[i] * target
            for j in range(size):
                matrix[i][j] += values[i] * values[j]
    used = [i for i in range(size) if matrix[i][i] > 0]
    reduced = [[matrix[i][j] for j in used] for i in used]
    rhs = [vector[i] for i in used]
    n = len(used)
    for k in range(n):
        pivot = max(range(k, n), key=lambda r: abs(reduced[r][k]))
        reduced[k], reduced[pivot] = reduced[pivot], reduced[k]
        rhs[k], rhs[pivot] = rhs[pivot], rhs[k]
        if abs(reduced[k][k]) < 1e-12:
            fail("the fit is singular")
        for r in range(k + 1, n):
            factor = reduced[r][k] / reduced[k][k]
            for c in range(k, n):
                reduced[r][c] -= factor * reduced[k][c]
            rhs[r] -= factor * rhs[k]
    solution = [0.0] * n
    for k in reversed(range(n)):
        solution[k] = (rhs[k] - sum(reduced[k][c] * solution[c] for c in range(k + 1, n))) / reduced[k][k]
    result = {column: None for column in columns}
    for index, i in enumerate(used):
        result[columns[i]] = solution[index]
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("spef")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--fit", action="store_true")
    parser.add_argument("--clock-nets", help="a file with the clock nets' names, one a line")
    parser.add_argument("--propose", help="the layer RC file of the estimate, to scale by the fit over all nets")
    arguments = parser.parse_args()

    estimate = read_endpoints(f"{arguments.estimate}/endpoints.tsv")
    extracted = read_endpoints(f"{arguments.extracted}/endpoints.tsv")
    worst = sorted(extracted, key=extracted.get)[: arguments.worst]
    print(f"worst {len(worst)} setup endpoints, extracted against global route (ps)")
    differences = []
    for pin in worst:
        if pin not in estimate:
            fail(f"{pin} has no slack on the global-route side")
        difference = extracted[pin] - estimate[pin]
        differences.append(difference)
        print(f"  {pin:60s} {estimate[pin]:8.1f} {extracted[pin]:8.1f} {difference:+8.1f}")
    print(f"  mean {sum(differences) / len(differences):+.1f} ps, largest "
          f"{max(differences, key=abs):+.1f} ps")
    common = [pin for pin in extracted if pin in estimate]
    shifts = sorted(extracted[pin] - estimate[pin] for pin in common)
    print(f"  all {len(common)} endpoints: median {shifts[len(shifts) // 2]:+.1f} ps, "
          f"10% {shifts[len(shifts) // 10]:+.1f} ps, 90% {shifts[9 * len(shifts) // 10]:+.1f} ps")

    est_caps, est_ress = read_spef(f"{arguments.estimate}/estimate.spef")
    ext_caps, ext_ress = read_spef(arguments.spef)
    gr_wires, gr_vias = read_wires(f"{arguments.estimate}/wires.txt")
    dr_wires, dr_vias = read_wires(f"{arguments.extracted}/wires.txt")
    clocks = set()
    if arguments.clock_nets:
        with open(arguments.clock_nets) as handle:
            clocks = {line.strip().replace("\\", "") for line in handle if line.strip()}
    classes = {"clock": [], "signal": []}
    for net in ext_caps:
        if net in est_caps and net in gr_wires and net in dr_wires:
            classes["clock" if net in clocks else "signal"].append(net)
    classes["all"] = classes["clock"] + classes["signal"]
    for name, nets in classes.items():
        if not nets:
            continue
        sums = [sum(table[net] for net in nets) for table in (est_caps, ext_caps, est_ress, ext_ress)]
        gr = sum(sum(gr_wires[net].values()) for net in nets)
        dr = sum(sum(dr_wires[net].values()) for net in nets)
        print(f"{name} nets: {len(nets)}; wire {gr:.0f} um at global route, {dr:.0f} um routed ({dr / gr:.3f}); "
              f"capacitance {sums[0]:.0f} fF estimated, {sums[1]:.0f} fF extracted ({sums[1] / sums[0]:.3f}); "
              f"resistance {sums[2] / 1000:.0f} kohm estimated, {sums[3] / 1000:.0f} kohm extracted "
              f"({sums[3] / max(sums[2], 1e-9):.3f})")
        print("  layer   global route um   routed um   ratio")
        for layer in LAYERS:
            g = sum(gr_wires[net].get(layer, 0.0) for net in nets)
            d = sum(dr_wires[net].get(layer, 0.0) for net in nets)
            if g or d:
                ratio = f"{d / g:.3f}" if g else "-"
                print(f"  {layer:6s} {g:14.0f} {d:12.0f}   {ratio}")
        if arguments.fit:
            columns = LAYERS + ["pins"]
            rows = []
            for net in nets:
                row = dict(gr_wires[net])
                row["pins"] = float(gr_vias[net][1])
                rows.append(row)
            fits = {}
            for label, table in (("capacitance fF", ext_caps), ("resistance ohm", ext_ress)):
                for side, values in (("extracted", table), ("estimated", est_caps if table is ext_caps else est_ress)):
                    fit = least_squares(rows, [values[net] for net in nets], columns)
                    fits[(label, side)] = fit
                    text = ", ".join(f"{column} {value:.4f}" for column, value in fit.items() if value is not None)
                    print(f"  fit of the {side} {label} per um of global-route wire and per pin: {text}")
            if arguments.propose and name == "all":
                kit = {}
                with open(arguments.propose) as handle:
                    for line in handle:
                        match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
                        if match:
                            kit[match.group(1)] = (float(match.group(2)), float(match.group(3)))
                print("  proposed layer RC, the kit's scaled by the extracted fit over the estimated one:")
                for layer in LAYERS:
                    if layer not in kit:
                        continue
                    ratios = []
                    for label in ("resistance ohm", "capacitance fF"):
                        extracted = fits[(label, "extracted")].get(layer)
                        estimated = fits[(label, "estimated")].get(layer)
                        ratios.append(extracted / estimated if extracted and estimated else 1.0)
                    print(f"  set_layer_rc -layer {layer} -resistance {kit[layer][0] * ratios[0]:.5E} "
                          f"-capacitance {kit[layer][1] * ratios[1]:.5E}   ;# R x{ratios[0]:.3f}, C x{ratios[1]:.3f}")


if __name__ == "__main__":
    main()
