#!/usr/bin/env python3
"""Figures of two flow folders side by side, from sign-off's report and the project's own logs.

usage: compare_runs.py BEFORE_FLOW_DIR AFTER_FLOW_DIR [ROUTE_LOG ...]
"""
import json
import re
import sys
from pathlib import Path

FIGURES = [
    ("setup, func SS (ps)", "setup_slack_func_SS_ns", 1000),
    ("hold, func SS (ps)", "hold_slack_func_SS_ns", 1000),
    ("hold, func TT (ps)", "hold_slack_func_TT_ns", 1000),
    ("hold, func FF (ps)", "hold_slack_func_FF_ns", 1000),
    ("setup, func TT (ps)", "setup_slack_func_TT_ns", 1000),
    ("setup, func FF (ps)", "setup_slack_func_FF_ns", 1000),
    ("clock skew (ps)", "clock_skew_ns", 1000),
    ("port-register skew, worst (ps)", "port_skew_ns", 1000),
    ("clock-pin slew, TT (ps)", "clock_slew_ps", 1),
    ("clock latency, SS (ps)", "clock_latency_ns", 1000),
    ("IR drop (%)", "ir_drop_pct", 1),
    ("utilization (%)", "utilisation_pct", 1),
    ("cell area (um2)", "cell_area_um2", 1),
    ("power at the virus (mW)", "power_mw", 1),
    ("synthesized cells", "synth_cells", 1),
    ("placed cells", "placed_cells", 1),
    ("wire length (um)", "wire_length_um", 1),
    ("vias", "vias", 1),
    ("router markers at sign-off", "router_violations", 1),
    ("DRC markers judged", "drc_violations", 1),
    ("DRC markers of stock rules", "drc_stock_markers", 1),
]


def report(flow_dir):
    path = Path(flow_dir) / "signoff" / "report.json"
    if not path.exists():
        sys.exit(f"compare_runs: no sign-off report {path}")
    return json.loads(path.read_text())


def item_text(data, check, name):
    for item in data["checks"].get(check, {}).get("items", []):
        if item["name"] == name:
            return item["text"]
    sys.exit(f"compare_runs: no item {check}/{name} in the report of {data['name']}")


def worst_slew(data, corner):
    text = item_text(data, "electrical", f"slew/func/{corner}")
    match = re.search(r"worst (\S+) ([0-9.]+) ns", text)
    if not match:
        sys.exit(f"compare_runs: unparsed slew item: {text}")
    return float(match.group(2)) * 1000


def own_line(flow_dir, step, pattern):
    path = Path(flow_dir) / "signoff_logs" / f"{step}.log"
    if not path.exists():
        sys.exit(f"compare_runs: no log {path}")
    for line in path.read_text().splitlines():
        match = re.search(pattern, line)
        if match:
            return match
    sys.exit(f"compare_runs: no line /{pattern}/ in {path}")


def route_time(log):
    times = re.findall(r"DRT-0267\] cpu time = \S+, elapsed time = (\d+):(\d+):(\d+)", Path(log).read_text())
    if not times:
        sys.exit(f"compare_runs: no router time in {log}")
    hours, minutes, seconds = (int(value) for value in times[-1])
    return f"{hours} h {minutes:02d} min {seconds:02d} s"


def row(label, before, after):
    if isinstance(before, float) or isinstance(after, float):
        difference = after - before
        print(f"{label:34s} {before:14.7g} {after:14.7g} {difference:+12.4g}")
    else:
        print(f"{label:34s} {str(before):>14s} {str(after):>14s}")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    before_dir, after_dir = sys.argv[1], sys.argv[2]
    before, after = report(before_dir), report(after_dir)
    print(f"{'figure':34s} {'before':>14s} {'after':>14s} {'difference':>12s}")
    print(f"{'sign-off verdict':34s} {before['verdict']:>14s} {after['verdict']:>14s}")
    for label, key, scale in FIGURES:
        if key not in before["figures"] or key not in after["figures"]:
            sys.exit(f"compare_runs: figure {key} missing")
        row(label, float(before["figures"][key]) * scale, float(after["figures"][key]) * scale)
    for corner in ("SS", "TT", "FF"):
        row(f"signal slew, worst {corner} (ps)", worst_slew(before, corner), worst_slew(after, corner))
    pattern = r"SLVT ([0-9.]+)% of (\d+) cells"
    first, second = own_line(before_dir, "vt_share", pattern), own_line(after_dir, "vt_share", pattern)
    row("SLVT share (%)", float(first.group(1)), float(second.group(1)))
    pattern = r"pass, ([0-9.]+) ps at the slow corner and ([0-9.]+) ps at the fast corner"
    first, second = own_line(before_dir, "clock_skew", pattern), own_line(after_dir, "clock_skew", pattern)
    row("own clock skew, SS (ps)", float(first.group(1)), float(second.group(1)))
    row("own clock skew, FF (ps)", float(first.group(2)), float(second.group(2)))
    if len(sys.argv) == 5:
        row("detailed routing time", route_time(sys.argv[3]), route_time(sys.argv[4]))


if __name__ == "__main__":
    main()
