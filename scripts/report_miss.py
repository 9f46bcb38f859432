#!/usr/bin/env python3
import fnmatch
import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: report_miss.py REPORT CHECK:PATTERN...")
    with open(sys.argv[1]) as handle:
        checks = json.load(handle)["checks"]
    # a missing report or check, or a pattern that selects nothing, is an error, so a caller never reads it as met
    missed = False
    for selector in sys.argv[2:]:
        check, pattern = selector.split(":", 1)
        selected = [item for item in checks[check]["items"] if fnmatch.fnmatchcase(item["name"], pattern)]
        if not selected:
            sys.exit(f"report_miss: {selector} selects no item of {sys.argv[1]}")
        missed |= any(item["status"] != "pass" for item in selected)
    print("miss" if missed else "met")


main()
