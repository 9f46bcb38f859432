#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
ICG_MODEL = os.path.join(ROOT, "scripts", "reset_check", "icg_model.v")

LIBRARY_GROUPS = [
    "AO_{vt}VT_TT_nldm_211120.lib.gz",
    "INVBUF_{vt}VT_TT_nldm_220122.lib.gz",
    "OA_{vt}VT_TT_nldm_211120.lib.gz",
    "SIMPLE_{vt}VT_TT_nldm_211120.lib.gz",
    "SEQ_{vt}VT_TT_nldm_220123.lib",
]
THRESHOLDS = ["L", "R", "SL"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
DECLARATION = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)")


class ModelError(Exception):
    pass


def library_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ModelError("FLOW_HOME is not set")
    directory = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            path = os.path.join(directory, "asap7sc7p5t_" + group.format(vt=vt))
            if not os.path.isfile(path):
                raise ModelError(f"{path} is missing")
            files.append(path)
    return files


def netlist_cells(paths):
    used = set()
    defined = set()
    connected = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                head = re.match(r"^\s*module\s+(\S+?)\s*[(;]", line)
                if head:
                    defined.add(head.group(1))
                    continue
                found = INSTANCE.match(line)
                if not found or found.group(1) in DECLARATION:
                    continue
                used.add(found.group(1))
                if not re.match(r"^\s*\)\s*;", found.group(3)):
                    connected.add(found.group(1))
    return used, defined, connected


def clock_gates(files):
    gates = set()
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(found.start(), found.group(1)) for found in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if "clock_gating_integrated_cell" not in body:
                continue
            pins = set(re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
            if not {"CLK", "ENA", "SE", "GCLK"} <= pins:
                raise ModelError(f"clock gate {name} lacks one of CLK, ENA, SE and GCLK")
            gates.add(name)
    return gates


def yosys_models(files, work):
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}\n" for path in files)
    script += f"write_verilog -noattr {os.path.join(work, 'liberty_cells.v')}\n"
    script_path = os.path.join(work, "liberty_cells.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    log = os.path.join(work, "liberty_cells.log")
    status = subprocess.run(["yosys", "-q", "-l", log, "-s", script_path],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=600).returncode
    if status != 0:
        raise ModelError(f"yosys exited with {status}, see {log}")
    with open(os.path.join(work, "liberty_cells.v")) as handle:
        text = handle.read()
    modules = {}
    for block in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule\s*$", text, re.S | re.M):
        modules[block.group(1)] = block.group(0)
    return modules


def write_models(netlists, output, work, skip=()):
    for path in netlists:
        if not os.path.isfile(path):
            raise ModelError(f"{path} is missing")
    used, defined, connected = netlist_cells(netlists)
    needed = sorted(used - defined - set(skip))
    files = library_files()
    modules = yosys_models(files, work)
    gates = clock_gates(files)
    with open(ICG_MODEL) as handle:
        gate_model = handle.read()

    text = []
    for cell in needed:
        if cell in gates:
            text.append(re.sub(r"\bmodule\s+\w+", f"module {cell}", gate_model, count=1))
        elif cell in modules:
            text.append(modules[cell] + "\n")
        elif PHYSICAL.match(cell) and cell not in connected:
            text.append(f"module {cell} ();\nendmodule\n")
        else:
            raise ModelError(f"no model for cell {cell}")
    with open(output, "w") as handle:
        handle.write("\n".join(text))
    return needed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip", action="append", default=[])
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    work = os.path.dirname(os.path.abspath(arguments.out))
    try:
        cells = write_models(arguments.netlists, arguments.out, work, arguments.skip)
    except (ModelError, OSError, subprocess.SubprocessError) as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 1
    print(f"cell_models: {len(cells)} cell types written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
