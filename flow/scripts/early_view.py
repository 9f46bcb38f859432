#!/usr/bin/env python3
"""Move each clock-to-output arc of a timing view from the late to the early arrival.

write_timing_model keeps only the late arrival at each output, and a level above derates that figure early for hold,
so a view of the corner where hold is judged overstates the earliest clock-to-output by the gap between the late and
early arrivals inside the block (the larger pin capacitances and slews of late analysis). The timing session measures
both arrivals at each output, with the model's own conditions, and lists them in a table:

    PORT  CLOCK_PORT  RISE_LATE  RISE_EARLY  FALL_LATE  FALL_EARLY     (ps, tab-separated, one line a port bit)

This script lowers the delay tables (cell_rise, cell_fall) of every rising_edge arc by the gap of its edge and rewrites
the view in place; each arc's related pin must be its row's clock port. Transition tables stay as written. It stops,
writing nothing, when the table and the view disagree: an arc without a row, a row without an arc, an arc from another
clock, a negative gap or an unread line.

usage: early_view.py VIEW.lib GAPS.tsv
"""
import re
import sys


def read_gaps(path):
    gaps = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: expected 6 fields, read {len(fields)}")
            port, clock = fields[0], fields[1]
            rise_late, rise_early, fall_late, fall_early = (float(value) for value in fields[2:])
            rise, fall = rise_late - rise_early, fall_late - fall_early
            if rise < 0 or fall < 0:
                sys.exit(f"{path}:{number}: {port} has an early arrival later than its late one")
            if port in gaps:
                sys.exit(f"{path}:{number}: {port} listed twice")
            gaps[port] = {"clock": clock, "cell_rise": rise, "cell_fall": fall}
    if not gaps:
        sys.exit(f"{path}: no port listed")
    return gaps


def shift_values(line, gap):
    match = re.fullmatch(r'(\s*values\(")([^"]*)("\);\s*)', line)
    if not match:
        return None
    numbers = [float(value) for value in match.group(2).split(",")]
    shifted = ",".join(f"{value - gap:.5f}" for value in numbers)
    return f"{match.group(1)}{shifted}{match.group(3)}"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    view_path, gaps_path = sys.argv[1:]
    gaps = read_gaps(gaps_path)
    with open(view_path) as view:
        lines = view.readlines()

    pin = None
    timing = None  # lines of the open timing group: related pin and type
    table = None
    moved = {}
    output = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        pin_match = re.fullmatch(r'pin\("([^"]+)"\) \{', stripped)
        if pin_match:
            pin = pin_match.group(1)
        elif stripped == "timing() {":
            timing = {"related": None, "type": None}
        elif timing is not None and stripped.startswith("related_pin"):
            timing["related"] = stripped.split(":", 1)[1].strip(' ";')
        elif timing is not None and stripped.startswith("timing_type"):
            timing["type"] = stripped.split(":", 1)[1].strip(' ";')
        elif timing is not None and re.fullmatch(r"(cell_rise|cell_fall)\(\w+\) \{", stripped):
            table = stripped.split("(", 1)[0]
        elif table is not None and stripped.startswith("values("):
            if timing["type"] == "rising_edge":
                if pin not in gaps:
                    sys.exit(f"{view_path}:{number}: {pin} has a clock-to-output arc and no row in {gaps_path}")
                if timing["related"] != gaps[pin]["clock"]:
                    sys.exit(f"{view_path}:{number}: {pin}'s arc is from {timing['related']}, its row from "
                             f"{gaps[pin]['clock']}")
                shifted = shift_values(line, gaps[pin][table])
                if shifted is None:
                    sys.exit(f"{view_path}:{number}: unread values line")
                line = shifted
                moved.setdefault(pin, set()).add(table)
            table = None
        output.append(line)

    unmoved = sorted(port for port in gaps if moved.get(port) != {"cell_rise", "cell_fall"})
    if unmoved:
        sys.exit(f"{view_path}: no rising and falling clock-to-output arcs for {len(unmoved)} listed ports, "
                 f"{unmoved[0]} first")
    with open(view_path, "w") as view:
        view.writelines(output)
    shifts = [gap[table] for gap in gaps.values() for table in ("cell_rise", "cell_fall")]
    largest, smallest = max(shifts), min(shifts)
    print(f"early view: {len(moved)} clock-to-output arcs of {view_path} moved by {smallest:.2f} to {largest:.2f} ps")


if __name__ == "__main__":
    main()
