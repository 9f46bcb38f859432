#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# run name: level, plusargs, least number of checked edges per counter
RUNS = {
    "top-ready-low": ("top", ["+out_ready=0"], {"core_edges": 3000, "apb_edges": 400}),
    "top-ready-high": ("top", ["+out_ready=1"], {"core_edges": 3000, "apb_edges": 400}),
    "slice-gate-open": ("slice", ["+enable_in_reset=1", "+slice_id=1"], {"edges": 800}),
    "slice-gate-closed": ("slice", ["+enable_in_reset=0", "+slice_id=2"], {"edges": 800}),
}

LEVELS = {
    "top": ("designs/qru_top.json", "top_reset_tb.sv", "top_reset_tb"),
    "slice": ("designs/qru_slice.json", "slice_reset_tb.sv", "slice_reset_tb"),
}

RESULT = re.compile(r"^RESULT (PASS|FAIL)((?: \w+=\d+)+)$")


class SetupError(Exception):
    pass


def source_files(design, rtl):
    with open(os.path.join(ROOT, design)) as handle:
        config = json.load(handle)
    files = []
    for pattern in config["files"]:
        if rtl != "rtl" and pattern.startswith("rtl/"):
            pattern = os.path.join(rtl, pattern[len("rtl/"):])
        matches = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not matches:
            raise SetupError(f"{pattern} matches no file")
        files += matches
    return files, config.get("macros", [])


def defines_module(text, name):
    return re.search(rf"^\s*module\s+{name}\b", text, re.M) is not None


def read_text(path):
    with open(path) as handle:
        return handle.read()


def macro_model(name, sources, rtl, work):
    if any(defines_module(read_text(path), name) for path in sources):
        return None
    own = os.path.join(ROOT, rtl, "macros", f"{name}.sv")
    if os.path.isfile(own):
        return own
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SetupError(f"FLOW_HOME is not set, so there is no model of {name}")
    kit = os.path.join(flow_home, "platforms", "asap7", "verilog", f"{name}.v")
    if not os.path.isfile(kit):
        raise SetupError(f"no model of {name}: {kit} is missing")

    # icarus rejects the edge-sensitive path without a data source in the kit's specify block
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", read_text(kit), flags=re.S | re.M)
    if not defines_module(text, name):
        raise SetupError(f"{kit} does not define {name}")
    copy = os.path.join(work, f"{name}.v")
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def compile_level(level, rtl, work, timeout):
    design, bench, top = LEVELS[level]
    sources, macros = source_files(design, rtl)
    models = [macro_model(name, sources, rtl, work) for name in macros]
    files = [os.path.join(HERE, bench), os.path.join(HERE, "icg_model.v")] + sources
    files += [model for model in models if model]
    for path in files:
        if not os.path.isfile(path):
            raise SetupError(f"{path} is missing")

    image = os.path.join(work, f"{level}.vvp")
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-I", HERE, "-s", top, "-o", image] + files
    log = os.path.join(work, f"{level}.compile.log")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise SetupError(f"iverilog timed out after {timeout} s, see {log}")
    if status != 0 or not os.path.isfile(image):
        with open(log) as handle:
            lines = [line.rstrip() for line in handle if "sorry: constant selects" not in line][1:]
        detail = "; ".join(lines[:3])
        raise SetupError(f"iverilog exited with {status}: {detail} (see {log})")
    return image


def run_case(name, image, work, timeout):
    level, plusargs, least = RUNS[name]
    log = os.path.join(work, f"{name}.log")
    command = ["vvp", "-n", image] + plusargs
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "error", f"timed out after {timeout} s", []
    seconds = time.monotonic() - start
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)

    lines = result.stdout.splitlines()
    found = [RESULT.match(line) for line in lines if line.startswith("RESULT")]
    if result.returncode != 0:
        return "error", f"vvp exited with {result.returncode}, see {log}", []
    if len(found) != 1 or found[0] is None:
        return "error", f"no result line, so the simulation ended early, see {log}", []
    verdict = found[0].group(1)
    counters = dict(item.split("=") for item in found[0].group(2).split())
    for counter, minimum in least.items():
        if int(counters.get(counter, "0")) < minimum:
            return "error", f"{counter} is {counters.get(counter, 'missing')}, below {minimum}, see {log}", []
    summary = " ".join(f"{key}={value}" for key, value in counters.items()) + f" in {seconds:.1f} s"
    messages = [line for line in lines if line.startswith("error at")]
    if verdict == "PASS" and not messages:
        return "pass", summary, []
    return "unknown", summary, messages[:4]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--work", required=True)
    parser.add_argument("--runs", default=",".join(RUNS))
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--expect-fault", action="store_true")
    arguments = parser.parse_args()

    names = [name for name in arguments.runs.split(",") if name]
    label = "reset-check-fault" if arguments.expect_fault else "reset-check"
    unknown = [name for name in names if name not in RUNS]
    if unknown or not names:
        print(f"FAIL {label}: unknown runs {unknown or 'none given'}")
        return 1

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    failed = 0
    images = {}
    for name in names:
        level = RUNS[name][0]
        try:
            for tool in ("iverilog", "vvp"):
                if shutil.which(tool) is None:
                    raise SetupError(f"{tool} is not on PATH")
            if level not in images:
                images[level] = compile_level(level, arguments.rtl, work, arguments.timeout)
            outcome, summary, messages = run_case(name, images[level], work, arguments.timeout)
        except (SetupError, OSError, KeyError, ValueError) as error:
            outcome, summary, messages = "error", str(error), []

        # a fault run passes only when the simulation ran to its end and saw unknown outputs
        passed = outcome == ("unknown" if arguments.expect_fault else "pass")
        if outcome == "unknown":
            summary = f"unknown or wrong outputs seen, {summary}"
        print(f"{'PASS' if passed else 'FAIL'} {label} {name}: {summary}")
        for message in messages:
            print(f"    {message}")
        failed += not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
