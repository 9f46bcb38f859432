#!/usr/bin/env python3
import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
PERCENT = re.compile(r"(at most\s*|limit\s*)?(-?\d+(?:\.\d+)?)\s*%")
MILLIVOLTS = re.compile(r"(-?\d+(?:\.\d+)?)\s*mV")


class ReportError(Exception):
    pass


def lookup(node, *keys):
    path = []
    for key in keys:
        path.append(str(key))
        if not isinstance(node, dict) or key not in node:
            raise ReportError("no key " + ".".join(path))
        node = node[key]
    return node


def rail_drop(items, rail, where):
    named = [item for item in items if isinstance(item, dict)
             and (item.get("name") == rail or str(item.get("name", "")).endswith("/" + rail))]
    if len(named) != 1:
        seen = ", ".join(str(item.get("name")) for item in items if isinstance(item, dict))
        raise ReportError(f"{where}: {len(named)} items name {rail} (items: {seen or 'none'})")
    item = named[0]
    text = lookup(item, "text")
    status = lookup(item, "status")

    # the limit is quoted in the same text, so only an unqualified percentage is the drop
    drops = [float(value) for qualifier, value in PERCENT.findall(text) if not qualifier]
    if len(drops) != 1:
        raise ReportError(f"{where}: cannot read one drop in percent from item {item['name']}: {text!r}")
    millivolts = MILLIVOLTS.findall(text)
    return drops[0], (float(millivolts[0]) if len(millivolts) == 1 else None), status


def read_level(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"{level}: cannot read {path}: {error}")

    where = f"{level} ({path})"
    if "ir" in report.get("not_run", []):
        raise ReportError(f"{where}: the ir check was not run")
    try:
        check = lookup(report, "checks", "ir")
        worst = float(lookup(check, "figures", "ir_drop_pct", "value"))
        lookup(check, "figures", "ir_drop_mv", "value")
        items = lookup(check, "items")
        status = lookup(check, "status")
    except ReportError as error:
        raise ReportError(f"{where}: {error}")
    if not isinstance(items, list):
        raise ReportError(f"{where}: checks.ir.items is not a list")

    rails = {rail: rail_drop(items, rail, where) for rail in RAILS}

    # the rail items must agree with the check's own worst figure
    highest = max(drop for drop, _, _ in rails.values())
    if abs(highest - worst) > max(0.01, 0.01 * worst):
        raise ReportError(f"{where}: the worst rail reads {highest}% but ir_drop_pct is {worst}%")
    return rails, status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice-budget", type=float, required=True)
    parser.add_argument("--top-budget", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True)
    arguments = parser.parse_args()

    levels = (("qru_slice", arguments.slice, arguments.slice_budget),
              ("qru_top", arguments.top, arguments.top_budget))
    drops = {}
    try:
        for level, path, budget in levels:
            rails, status = read_level(path, level)
            drops[level] = rails
            for rail, (drop, millivolts, item_status) in rails.items():
                volts = f", {millivolts:g} mV" if millivolts is not None else ""
                verdict = "within" if drop <= budget else "over"
                print(f"ir-split: {level:<9} {rail} {drop:.3f}%{volts}, {verdict} its own {budget:.1f}% "
                      f"(signoff ir {status}, item {item_status})")
    except ReportError as error:
        print(f"ir-split: FAIL {error}")
        return 1

    failed = False
    for rail in RAILS:
        slice_drop = drops["qru_slice"][rail][0]
        top_drop = drops["qru_top"][rail][0]
        total = slice_drop + top_drop
        if total > arguments.limit:
            failed = True
            print(f"ir-split: FAIL {rail} slice {slice_drop:.3f}% + top {top_drop:.3f}% = {total:.3f}% "
                  f"is over {arguments.limit:g}%")
        else:
            print(f"ir-split: pass {rail} slice {slice_drop:.3f}% + top {top_drop:.3f}% = {total:.3f}% "
                  f"(at most {arguments.limit:g}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
