import os
import re
import sys
from pathlib import Path

out = Path(sys.argv[1])
sessions = sys.argv[2:]
slices = os.environ.get("FLAT_SLICES", "").split()
failures = []
report = []


def fail(text):
    failures.append(text)


def read_lines(path):
    if not path.is_file():
        fail(f"{path} is missing")
        return []
    return path.read_text(errors="replace").splitlines()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
        return None


def label(group):
    return " ".join(group.rsplit("_", 1))


def worst_path(path, name):
    paths = []
    current = {}
    for line in read_lines(path):
        if match := re.match(r"^Startpoint: (\S+)", line):
            current = {"start": match[1]}
        elif match := re.match(r"^Endpoint: (\S+)", line):
            current["end"] = match[1]
        elif match := re.match(r"^Path Group: (.+)$", line):
            current["group"] = match[1].strip()
        elif match := re.match(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line):
            current["slack"] = float(match[1])
            if {"start", "end", "group"} <= current.keys():
                paths.append(current)
            else:
                fail(f"{name}: incomplete path in {path.name}")
            current = {}
    if not paths:
        fail(f"{name}: no path in {path.name}")
        return None
    return min(paths, key=lambda entry: entry["slack"])


def clock_blocks(path):
    blocks = {}
    clock = None
    for line in read_lines(path):
        if match := re.match(r"^Clock (\S+)$", line):
            clock = match[1]
            blocks[clock] = []
        elif clock is not None:
            blocks[clock].append(line)
    return blocks


def summarize(session):
    mode, corner = session.split("_", 1)
    name = f"{mode} {corner}"
    folder = out / session
    result = {"name": name}

    time_lines = read_lines(folder / "time.txt")
    if time_lines and (match := re.match(r"^([\d.]+) (\d+)$", time_lines[-1])):
        result["seconds"] = float(match[1])
        result["memory_gb"] = int(match[2]) / 1024 / 1024
    else:
        fail(f"{name}: no runtime recorded")

    exit_lines = read_lines(folder / "exit_code.txt")
    exit_code = exit_lines[0].strip() if exit_lines else "none"
    if exit_code == "124":
        fail(f"{name}: sta timed out")
    elif exit_code != "0":
        fail(f"{name}: sta exited with {exit_code}")

    log = read_lines(folder / "session.log")
    messages = [line for line in log if re.match(r"^(Error|Warning)\b", line)]
    for line in messages[:5]:
        fail(f"{name}: {line.strip()}")
    if len(messages) > 5:
        fail(f"{name}: {len(messages) - 5} further errors and warnings in session.log")
    if exit_code != "0":
        return result

    figures = {}
    latency = {}
    lines = read_lines(folder / "figures.txt")
    if not lines or lines[-1] != "complete":
        fail(f"{name}: figures.txt is incomplete")
        return result
    for line in lines[:-1]:
        fields = line.split() or [""]
        if fields[0] == "latency" and len(fields) == 7:
            clock, group = fields[1], fields[2]
            pins, reached = (int(field) if field.isdigit() else None for field in fields[3:5])
            if pins is None or reached is None:
                fail(f"{name}: unparsed figure line '{line}'")
                continue
            if reached < pins:
                fail(f"{name}: {pins - reached} of {pins} {label(group)} clock pins of {clock} have no arrival")
            low, high = (None, None) if reached == 0 else (number(field, name) for field in fields[5:])
            latency.setdefault(clock, {})[group] = (pins, reached, low, high)
        elif fields[0] == "unannotated_loaded_driver" and len(fields) == 2:
            fail(f"{name}: no parasitics for the loaded driver {fields[1]}")
        elif len(fields) == 2:
            figures[fields[0]] = fields[1]
        else:
            fail(f"{name}: unparsed figure line '{line}'")
    result["latency"] = latency

    for key in ("unannotated_loaded_drivers", "partially_unannotated_drivers", "unclocked_pins",
                "clock_pins_of_several_clocks"):
        if key not in figures:
            fail(f"{name}: no figure {key}")
        elif figures[key] != "0":
            fail(f"{name}: {key.replace('_', ' ')} {figures[key]}")
    if "unconstrained_endpoints" in figures:
        result["unconstrained"] = figures["unconstrained_endpoints"]
    else:
        fail(f"{name}: no figure unconstrained_endpoints")

    for check in ("setup", "hold"):
        keys = [f"{check}_worst_slack", f"{check}_tns", f"{check}_violating_endpoints"]
        if any(key not in figures for key in keys):
            fail(f"{name}: {check} figures missing")
            continue
        if figures[keys[0]] == "INF":
            fail(f"{name} {check}: no constrained path")
            continue
        worst, total, count = (number(figures[key], name) for key in keys)
        if None in (worst, total, count):
            continue
        result[check] = (worst, total, int(count))
        if worst < 0:
            fail(f"{name} {check}: worst slack {worst:.2f} ps, {int(count)} violating endpoints")
        path = worst_path(folder / f"paths_{check}.rpt", name)
        if path is not None:
            result[f"{check}_path"] = path
            if abs(path["slack"] - worst) > 0.02:
                fail(f"{name} {check}: worst reported path {path['slack']:.2f} ps against {worst:.2f} ps")

    groups = {group for clock in latency.values() for group in clock}
    expected = ["top_registers"] + [f"{item}_{kind}" for item in slices for kind in ("registers", "sram")]
    for group in expected:
        if group not in groups:
            fail(f"{name}: no clock pins of {label(group)}")

    # the timer's own latency report must span exactly what the groups span
    for clock, lines in clock_blocks(folder / "clock_latency.rpt").items():
        rise = False
        for line in lines:
            if line.strip() == "rise -> rise":
                rise = True
            elif rise and (match := re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", line)):
                low, high = float(match[1]), float(match[2])
                if clock not in latency:
                    fail(f"{name}: clock {clock} has no grouped clock pins")
                    break
                reached = [values for values in latency[clock].values() if values[1] > 0]
                if not reached or None in {value for values in reached for value in values[2:]}:
                    fail(f"{name}: clock {clock} has no clock pin with an arrival")
                    break
                group_low = min(values[2] for values in reached)
                group_high = max(values[3] for values in reached)
                if abs(group_low - low) > 0.02 or abs(group_high - high) > 0.02:
                    fail(f"{name}: clock {clock} groups span {group_low:.2f} to {group_high:.2f} ps, "
                         f"report_clock_latency {low:.2f} to {high:.2f} ps")
                break
        else:
            fail(f"{name}: no rise latency for clock {clock} in clock_latency.rpt")
    missing_clocks = set(latency) - set(clock_blocks(folder / "clock_latency.rpt"))
    for clock in sorted(missing_clocks):
        fail(f"{name}: clock {clock} missing from clock_latency.rpt")

    skew = {}
    for check in ("setup", "hold"):
        for clock, lines in clock_blocks(folder / f"clock_skew_{check}.rpt").items():
            values = [re.match(rf"^\s*(-?[\d.]+) {check} skew$", line) for line in lines]
            values = [float(match[1]) for match in values if match]
            if len(values) != 1:
                fail(f"{name}: unparsed {check} skew for clock {clock}")
            else:
                skew.setdefault(clock, {})[check] = values[0]
    result["skew"] = skew
    return result


for line in read_lines(out / "missing.txt") if (out / "missing.txt").exists() else []:
    fail(line)
if not sessions:
    fail("no session was run")

results = [summarize(session) for session in sessions] if not failures else []

report.append(f"flat timing of qru_top with {' '.join(slices)} as qru_slice netlists")
for variable in ("FLAT_TOP_NETLIST", "FLAT_SLICE_NETLIST", "FLAT_TOP_SPEF", "FLAT_SLICE_SPEF"):
    report.append(f"{variable.lower()[5:].replace('_', ' ')}: {os.environ.get(variable, 'unset')}")
report.append("")

report.append("slack in ps (worst slack, total negative slack, violating endpoints)")
for result in results:
    for check in ("setup", "hold"):
        if check in result:
            worst, total, count = result[check]
            report.append(f"{result['name']} {check}: WNS {worst:.2f}, TNS {total:.2f}, {count} violating")
report.append("")

report.append("worst paths")
for result in results:
    for check in ("setup", "hold"):
        if path := result.get(f"{check}_path"):
            report.append(f"{result['name']} {check}: {path['slack']:.2f} ps, {path['start']} to {path['end']} "
                          f"({path['group']})")
report.append("")

report.append("unconstrained endpoints")
for result in results:
    if "unconstrained" in result:
        report.append(f"{result['name']}: {result['unconstrained']}")
report.append("")

report.append("insertion delay in ps (clock pins, earliest early and latest late arrival)")
for result in results:
    for clock, groups in result.get("latency", {}).items():
        for group, (pins, reached, low, high) in sorted(groups.items()):
            span = f"{low:.2f} to {high:.2f}" if reached and None not in (low, high) else "no arrival"
            unreached = f", {pins - reached} without an arrival" if reached < pins else ""
            report.append(f"{result['name']} {clock} {label(group)}: {pins} pins{unreached}, {span}")
        spans = [values[2:] for values in groups.values() if values[1] and None not in values[2:]]
        skew = result.get("skew", {}).get(clock, {})
        pairs = [f"{check} pairs {value:.2f}" for check, value in skew.items()]
        if spans:
            pairs.insert(0, f"{max(high for _, high in spans) - min(low for low, _ in spans):.2f} across all groups")
        report.append(f"{result['name']} {clock} skew: {', '.join(pairs)}")
report.append("")

report.append("sessions")
for result in results:
    if "seconds" in result:
        report.append(f"{result['name']}: {result['seconds']:.0f} s, {result['memory_gb']:.2f} GB")
report.append("")

report.extend(f"FAIL {failure}" for failure in failures)
report.append(f"flat timing: {'FAIL' if failures else 'PASS'}")

text = "\n".join(report) + "\n"
(out / "summary.txt").write_text(text)
print(text, end="")
sys.exit(1 if failures else 0)
