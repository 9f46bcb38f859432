#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = re.compile(r"^(\s*SDFH\w+\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()(.*?)(\);)", re.S | re.M)
PIN = r"\.{pin}\s*\(((?:[^()]|\([^()]*\))*)\)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    flops = [found for found in FLOP.finditer(text) if re.search(PIN.format(pin="SI"), found.group(4))]
    if not flops:
        print(f"move_scan_input: {arguments.netlist} has no scan flop", file=sys.stderr)
        return 1

    # the flop halfway down the file takes its own D net as scan input, which breaks its chain there
    flop = flops[len(flops) // 2]
    pins = flop.group(4)
    scan_input = re.search(PIN.format(pin="SI"), pins)
    data = re.search(PIN.format(pin="D"), pins)
    if not data or data.group(1).strip() == scan_input.group(1).strip():
        print(f"move_scan_input: {flop.group(2)} has no other net to take", file=sys.stderr)
        return 1
    moved = pins[:scan_input.start(1)] + data.group(1) + pins[scan_input.end(1):]
    start = flop.start(4)
    text = text[:start] + moved + text[flop.end(4):]

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"move_scan_input: SI of {flop.group(2).strip()} moved from {scan_input.group(1).strip()} "
          f"to {data.group(1).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
