#!/usr/bin/env python3
import json
import os
import sys

# drops in percent of the supply for each level and rail, the supply in mV and each level's own limit
SUPPLY_MV = 700.0
LIMITS = {"qru_slice": 1, "qru_top": 2}
CASES = {
    "clean": {"qru_slice": {"VDD": 0.62, "VSS": 0.48}, "qru_top": {"VDD": 1.35, "VSS": 1.10}},
    "over": {"qru_slice": {"VDD": 1.40, "VSS": 0.48}, "qru_top": {"VDD": 2.10, "VSS": 1.10}},
    "missing": {"qru_slice": {"VDD": 0.62, "VSS": 0.48}, "qru_top": None},
}


def ir_check(drops, limit):
    items = []
    for rail, drop in drops.items():
        items.append({"name": f"drop/{rail}", "status": "pass" if drop <= limit else "fail",
                      "text": f"{drop:.5f} % (at most {limit}), {drop * SUPPLY_MV / 100:.3g} mV at _1234_ (10.0, 20.0)"})
    worst = max(drops.values())
    return {"status": "pass" if worst <= limit else "fail", "seconds": 1.0, "items": items,
            "figures": {"ir_drop_pct": {"value": worst, "recorded": True, "scale": None},
                        "ir_drop_mv": {"value": worst * SUPPLY_MV / 100, "recorded": True, "scale": None}},
            "notes": []}


def main():
    out_dir, case = sys.argv[1], sys.argv[2]
    for level, drops in CASES[case].items():
        checks = {"power": {"status": "pass", "seconds": 1.0, "items": [], "figures": {}, "notes": []}}
        if drops is not None:
            checks["ir"] = ir_check(drops, LIMITS[level])
        report = {"name": level, "top": level, "verdict": "FAIL", "not_run": [], "figures": {}, "checks": checks}
        os.makedirs(os.path.join(out_dir, level), exist_ok=True)
        with open(os.path.join(out_dir, level, "report.json"), "w") as handle:
            json.dump(report, handle, indent=1)


if __name__ == "__main__":
    main()
