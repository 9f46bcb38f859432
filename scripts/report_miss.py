#!/usr/bin/env python3
import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: report_miss.py REPORT CHECK:PREFIX...")
    with open(sys.argv[1]) as handle:
        checks = json.load(handle)["checks"]
    # a missing report or check raises, so a caller never reads it as met
    missed = False
    for selector in sys.argv[2:]:
        check, prefix = selector.split(":", 1)
        items = checks[check]["items"]
        missed |= any(item["name"].startswith(prefix) and item["status"] != "pass" for item in items)
    print("miss" if missed else "met")


main()
