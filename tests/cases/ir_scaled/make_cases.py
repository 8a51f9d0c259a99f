import json
import os

# writes the cases beside this file: a sign-off report and a 5 x 3 map of pins per rail, each with its hot spot at
# the die's centre; run from this folder with any Python 3
SUPPLY_V = 0.63
DIE = (260.0, 130.0)


def write_case(name, vdd_mv, vss_mv, status, reported_mv=None, supply_v=SUPPLY_V, broken=False):
    os.makedirs(os.path.join(name, "ir"), exist_ok=True)
    for net, worst in (("VDD", vdd_mv), ("VSS", vss_mv)):
        lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        number = 0
        for y in (10.0, 65.0, 120.0):
            for x in (10.0, 70.0, 130.0, 190.0, 250.0):
                distance = (abs(x - 130.0) + abs(y - 65.0)) / 185.0
                drop = worst if (x, y) == (130.0, 65.0) else worst * (0.3 + 0.7 * (1.0 - distance))
                volts = SUPPLY_V - drop / 1e3 if net == "VDD" else drop / 1e3
                lines.append("TAP_%d,%s,M1,%.4f,%.4f,%.6f" % (number, net, x, y, volts))
                number += 1
        if broken and net == "VSS":
            lines.insert(7, "TAP_99,VSS,M1,131.0000,")
        with open(os.path.join(name, "ir", "%s.voltage.csv" % net), "w") as stream:
            stream.write("\n".join(lines) + "\n")

    worst = reported_mv if reported_mv is not None else max(vdd_mv, vss_mv)
    pct = round(worst / (10.0 * supply_v), 4)
    items = [{"name": net, "status": "pass" if mv / (10.0 * SUPPLY_V) <= 2.4 else "fail",
              "text": "%.2f %% (at most 2.4)" % (mv / (10.0 * SUPPLY_V))} for net, mv in (("VDD", vdd_mv), ("VSS", vss_mv))]
    report = {
        "version": "1.6d", "name": "ipf", "top": "ipf", "verdict": "FAIL", "release": False, "not_run": [],
        "figures": {"die_width_um": DIE[0], "die_height_um": DIE[1], "ir_drop_pct": pct, "ir_drop_mv": worst},
        "checks": {
            "placement": {"status": "pass", "seconds": 1.0, "items": [], "notes": [],
                          "figures": {"die_width_um": {"value": DIE[0], "recorded": True, "scale": None},
                                      "die_height_um": {"value": DIE[1], "recorded": True, "scale": None}}},
            "ir": {"status": status, "seconds": 1.0, "items": items, "notes": [],
                   "figures": {"ir_drop_pct": {"value": pct, "recorded": True, "scale": None},
                               "ir_drop_mv": {"value": worst, "recorded": True, "scale": None}}},
        },
    }
    with open(os.path.join(name, "report.json"), "w") as stream:
        stream.write(json.dumps(report, indent=2) + "\n")


# within the limit, over it on VDD, a line cut short, a report that the maps don't match, and a report at 0.7 V
write_case("pass", 10.0, 9.5, "pass")
write_case("over", 17.0, 9.5, "fail")
write_case("unread", 10.0, 9.5, "pass", broken=True)
write_case("mismatch", 10.0, 9.5, "pass", reported_mv=12.0)
write_case("corner", 10.0, 9.5, "pass", supply_v=0.7)
