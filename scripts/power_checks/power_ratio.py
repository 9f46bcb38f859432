#!/usr/bin/env python3
import argparse
import sys

FIELDS = ("label", "activity", "annotated_pct", "parasitics", "slice_mw", "top_mw", "sram_mw")


def read_result(path):
    values = {}
    try:
        with open(path) as handle:
            for line in handle:
                key, _, value = line.strip().partition(" ")
                values[key] = value
    except OSError as error:
        raise SystemExit(f"idle-power: FAIL cannot read {path}: {error}")
    missing = [field for field in FIELDS if field not in values]
    if missing:
        raise SystemExit(f"idle-power: FAIL {path} lacks {', '.join(missing)}")
    try:
        for field in ("annotated_pct", "slice_mw", "top_mw", "sram_mw"):
            values[field] = float(values[field])
    except ValueError as error:
        raise SystemExit(f"idle-power: FAIL {path}: {error}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("idle")
    parser.add_argument("workload")
    parser.add_argument("--limit", type=float, required=True)
    arguments = parser.parse_args()

    idle = read_result(arguments.idle)
    workload = read_result(arguments.workload)
    for result in (idle, workload):
        print(f"idle-power: {result['label']:<8} slices {result['slice_mw']:.4f} mW, top {result['top_mw']:.4f} mW, "
              f"standard cells {result['slice_mw'] + result['top_mw']:.4f} mW, "
              f"{result['annotated_pct']:.2f}% of pins annotated ({result['activity']})")
    if idle["parasitics"] != "1" or workload["parasitics"] != "1":
        print("idle-power: note: without parasitics, an estimate from pin loads only")

    full = workload["slice_mw"] + workload["top_mw"]
    if full <= 0.0:
        print("idle-power: FAIL the workload shows no standard-cell power")
        return 1
    ratio = 100.0 * (idle["slice_mw"] + idle["top_mw"]) / full
    slice_ratio = 100.0 * idle["slice_mw"] / workload["slice_mw"] if workload["slice_mw"] > 0 else float("nan")
    top_ratio = 100.0 * idle["top_mw"] / workload["top_mw"] if workload["top_mw"] > 0 else float("nan")
    print(f"idle-power: idle against workload: slices {slice_ratio:.2f}%, top {top_ratio:.2f}%")
    if ratio > arguments.limit:
        print(f"idle-power: FAIL idle standard-cell power is {ratio:.2f}% of full load, over {arguments.limit:g}%")
        return 1
    print(f"idle-power: pass idle standard-cell power is {ratio:.2f}% of full load (at most {arguments.limit:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
