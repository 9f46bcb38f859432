#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)

import cell_models  # noqa: E402

EXTRA_CYCLES = 64
SHIFT_HALF_NS = 5.0
DESIGNS = {"qru_slice": "designs/qru_slice.json", "qru_top": "designs/qru_top.json"}
SLICE_CHAINS_AT_TOP = 16


class FlushError(Exception):
    pass


class ChainBroken(FlushError):
    pass


# chain files

def read_chains(path):
    if not os.path.isfile(path):
        raise FlushError(f"{path} is missing")
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4 or not fields[3].isdigit() or int(fields[3]) < 1:
                raise FlushError(f"{path}:{number}: cannot read '{line.strip()}'")
            chains.append({"scan_in": fields[0], "scan_out": fields[1], "clock": fields[2], "length": int(fields[3])})
    if not chains:
        raise FlushError(f"{path} lists no chain")
    return chains


def bit_of(port):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if not found:
        raise FlushError(f"port {port} is not a bit of a bus")
    return found.group(1), int(found.group(2))


# netlist reading

def module_text(path, name):
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"^module\s+{name}\s*\(.*?^endmodule", text, re.S | re.M)
    if not found:
        raise FlushError(f"{path} has no module {name}")
    return found.group(0)


def module_ports(text):
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if name:
                ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    if not ports:
        raise FlushError("no port declarations found")
    return ports


def split_bits(expression, width_of):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise FlushError(f"cannot read connection {expression}")
        bits = []
        for part in re.findall(r"\\\S+|[^,\s{}]+", expression[1:-1]):
            bits += split_bits(part, width_of)
        return bits
    ranged = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+):(\d+)\]", expression)
    if ranged:
        name, msb, lsb = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    if re.fullmatch(r"[A-Za-z_]\w*", expression) and width_of(expression):
        msb, lsb = width_of(expression)
        step = -1 if msb >= lsb else 1
        return [f"{expression}[{index}]" for index in range(msb, lsb + step, step)]
    return [expression.rstrip()]


def parse_instances(text, width_of):
    body = re.sub(r"//[^\n]*", "", text)
    instances = []
    for found in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, pins = found.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
            connections[pin] = split_bits(expression, width_of) if expression.strip() else []
        instances.append((cell, name.strip(), connections))
    aliases = re.findall(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", body, re.M)
    return instances, aliases


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        net = net.strip()
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def trace_top_chains(top_netlist, slice_netlist, slice_chains):
    top = module_text(top_netlist, "qru_top")
    top_ports = module_ports(top)
    slice_ports = module_ports(module_text(slice_netlist, "qru_slice"))
    bus = {name: (msb, lsb) for name, (_, msb, lsb) in top_ports.items() if msb is not None}
    instances, aliases = parse_instances(top, lambda name: bus.get(name))

    nets = Nets()
    for left, right in aliases:
        nets.join(left, right)

    slice_length = {bit_of(chain["scan_in"])[1]: chain for chain in slice_chains}
    slice_in_msb, slice_in_lsb = slice_ports["scan_in"][1:]
    slice_out_msb, slice_out_lsb = slice_ports["scan_out"][1:]

    # one step along a chain: load pin, output net, flops, inversions, slice chain
    steps = {}
    for cell, name, connections in instances:
        def single(pin):
            bits = connections.get(pin, [])
            return nets.find(bits[0]) if len(bits) == 1 else None

        if cell == "qru_slice":
            inputs = connections.get("scan_in", [])
            outputs = connections.get("scan_out", [])
            if len(inputs) != abs(slice_in_msb - slice_in_lsb) + 1 or len(outputs) != len(inputs):
                raise FlushError(f"cannot read the scan pins of {name}")
            for position, net in enumerate(inputs):
                index = slice_in_msb - position if slice_in_msb >= slice_in_lsb else slice_in_msb + position
                out_position = slice_out_msb - index if slice_out_msb >= slice_out_lsb else index - slice_out_msb
                if index not in slice_length:
                    continue
                chain = slice_length[index]
                step = (nets.find(outputs[out_position]), chain["length"], 0, f"{name} {chain['scan_in']}")
                steps.setdefault(nets.find(net), []).append(step)
        elif re.match(r"SDFH", cell) and single("SI") and single("QN"):
            steps.setdefault(single("SI"), []).append((single("QN"), 1, 0, None))
        elif re.match(r"(BUF|HB)\w*_ASAP7", cell) and single("A") and single("Y"):
            steps.setdefault(single("A"), []).append((single("Y"), 0, 0, None))
        elif re.match(r"INV\w*_ASAP7", cell) and single("A") and single("Y"):
            steps.setdefault(single("A"), []).append((single("Y"), 0, 1, None))

    msb, lsb = bus["scan_out"]
    ends = {nets.find(f"scan_out[{index}]"): index for index in range(min(msb, lsb), max(msb, lsb) + 1)}
    traced = {}
    for index in range(SLICE_CHAINS_AT_TOP):
        found = []
        search = [(nets.find(f"scan_in[{index}]"), 0, 0, [], set())]
        while search:
            net, flops, inversions, slices, seen = search.pop()
            if net in ends:
                found.append((ends[net], flops, inversions, slices))
                continue
            for following, count, invert, through in steps.get(net, []):
                if following in seen:
                    continue
                search.append((following, flops + count, inversions + invert,
                               slices + ([through] if through else []), seen | {following}))
        through_slice = [path for path in found if path[3]]
        if len(through_slice) == 1:
            traced[index] = through_slice[0]
        elif len(through_slice) > 1:
            raise ChainBroken(f"scan_in[{index}] reaches more than one scan output through a slice")
    return traced


def compose_top_chains(top_netlist, slice_netlist, slice_chains, top_chains):
    traced = trace_top_chains(top_netlist, slice_netlist, slice_chains)
    chains = []
    for index in range(SLICE_CHAINS_AT_TOP):
        if index not in traced:
            raise ChainBroken(f"scan_in[{index}] reaches no scan output through a slice")
        out_index, flops, inversions, slices = traced[index]
        chains.append({"scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{out_index}]", "clock": "clk",
                       "length": flops, "inversions": inversions, "through": ", ".join(slices)})
    for chain in top_chains:
        if bit_of(chain["scan_in"])[1] < SLICE_CHAINS_AT_TOP:
            raise FlushError(f"the top's chain file lists {chain['scan_in']}, which belongs to a slice")
        chains.append(dict(chain, inversions=0, through=""))
    return chains


def check_coverage(top, ports, chains):
    for port in ("scan_in", "scan_out"):
        _, msb, lsb = ports[port]
        bits = sorted(bit_of(chain[port])[1] for chain in chains)
        if bits != list(range(min(msb, lsb), max(msb, lsb) + 1)):
            raise FlushError(f"the chains of {top} do not use every bit of {port} exactly once")


# testbench

def testbench(top, ports, chains, design):
    clocks = {clock["port"] for clock in design["clocks"]}
    resets = [design["reset"]] + design.get("more_resets", [])
    inactive = {reset["port"]: ("1'b1" if reset["active"] == "low" else "1'b0") for reset in resets}
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    count = len(chains)

    def width(name):
        _, msb, lsb = ports[name]
        return 1 if msb is None else abs(msb - lsb) + 1

    connections = []
    for name, (direction, msb, lsb) in ports.items():
        if direction == "output":
            value = "scan_out" if name == "scan_out" else ""
        elif name in clocks:
            value = "shift_clock"
        elif name in inactive:
            value = inactive[name]
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        else:
            value = "'0"
        connections.append(f"    .{name} ({value})")
    for chain in chains:
        for port in (chain["scan_in"], chain["scan_out"]):
            bus_name, index = bit_of(port)
            if bus_name not in ports or index >= width(bus_name):
                raise FlushError(f"{top} has no port {port}")
        if chain["clock"] not in clocks:
            raise FlushError(f"chain {chain['scan_in']} names {chain['clock']}, which is not a clock of {top}")

    settings = "\n".join(
        f"    length[{index}] = {chain['length']};\n"
        f"    in_bit[{index}] = {bit_of(chain['scan_in'])[1]};\n"
        f"    out_bit[{index}] = {bit_of(chain['scan_out'])[1]};\n"
        f"    inverted[{index}] = {(chain['length'] + chain.get('inversions', 0)) % 2};"
        for index, chain in enumerate(chains))
    port_list = ",\n".join(connections)
    return f"""module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};

  logic shift_clock = 1'b0;
  logic [{width('scan_in') - 1}:0] scan_in = '0;
  wire [{width('scan_out') - 1}:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  logic [31:0] state [CHAINS];
  int length [CHAINS];
  int in_bit [CHAINS];
  int out_bit [CHAINS];
  int inverted [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int checked [CHAINS];
  int failed;

  {top} dut (
{port_list}
  );

  always #({SHIFT_HALF_NS}) shift_clock = ~shift_clock;

  // scan_in changes after the falling edge, scan_out is sampled 1 ns before the rising edge
  initial begin
{settings}

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5677 + 32'h9e37_79b9 * chain;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      checked[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        pattern[cycle][chain] = state[chain][0];
        scan_in[in_bit[chain]] = state[chain][0];
      end
      #({SHIFT_HALF_NS - 1.0});
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if ($isunknown(scan_out[out_bit[chain]])) begin
            unknowns[chain]++;
          end else if (scan_out[out_bit[chain]] !== (pattern[cycle - length[chain]][chain] ^ inverted[chain][0])) begin
            mismatches[chain]++;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d checked=%0d mismatches=%0d unknowns=%0d", chain, checked[chain], mismatches[chain], unknowns[chain]);
      if (mismatches[chain] != 0 || unknowns[chain] != 0) failed++;
    end
    $display("RESULT %s chains=%0d cycles=%0d", failed == 0 ? "PASS" : "FAIL", CHAINS, CYCLES);
    $finish;
  end

endmodule
"""


# simulation

def macro_models(names, work):
    models = []
    flow_home = os.environ.get("FLOW_HOME", "")
    for name in names:
        own = os.path.join(ROOT, "rtl", "macros", f"{name}.sv")
        kit = os.path.join(flow_home, "platforms", "asap7", "verilog", f"{name}.v")
        if os.path.isfile(own):
            models.append(own)
        elif flow_home and os.path.isfile(kit):
            # icarus rejects the edge-sensitive path without a data source in the kit's specify block
            with open(kit) as handle:
                text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", handle.read(), flags=re.S | re.M)
            copy = os.path.join(work, f"{name}.v")
            with open(copy, "w") as handle:
                handle.write(text)
            models.append(copy)
        else:
            raise FlushError(f"no model of {name}")
    return models


def run(command, log, timeout):
    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise FlushError(f"{command[0]} timed out after {timeout} s, see {log}")
    return status, time.monotonic() - start


def simulate(simulator, files, work, timeout):
    if simulator == "icarus":
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise FlushError(f"{tool} is not on PATH")
        image = os.path.join(work, "scan_flush.vvp")
        status, build = run(["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", image] + files,
                            os.path.join(work, "build.log"), timeout)
        if status != 0:
            raise FlushError(f"iverilog exited with {status}, see {work}/build.log")
        command = ["vvp", "-n", image]
    else:
        if shutil.which("verilator") is None:
            raise FlushError("verilator is not on PATH")
        objects = os.path.join(work, "obj_dir")
        shutil.rmtree(objects, ignore_errors=True)
        # the netlist is large and the run short, so the C++ is compiled without optimisation
        status, build = run(["verilator", "--binary", "--timing", "-j", "2", "--top-module", "scan_flush_tb",
                             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--Mdir", objects,
                             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                             "--x-assign", "unique", "--x-initial", "unique", "-o", "scan_flush"] + files,
                            os.path.join(work, "build.log"), timeout)
        if status != 0:
            raise FlushError(f"verilator exited with {status}, see {work}/build.log")
        binary = os.path.join(objects, "scan_flush")
        command = [binary, "+verilator+rand+reset+0"]

    # two-state runs start from zeros, ones and a random state, so that no chain output can hang on an unset flop
    starts = {"icarus": [("unknown", command)],
              "verilator": [("zeros", command), ("ones", command[:1] + ["+verilator+rand+reset+1"]),
                            ("random", command[:1] + ["+verilator+rand+reset+2", "+verilator+seed+7"])]}
    outputs = []
    seconds = 0.0
    for start, start_command in starts[simulator]:
        log = os.path.join(work, f"simulation_{start}.log")
        status, elapsed = run(start_command, log, timeout)
        seconds += elapsed
        if status != 0:
            raise FlushError(f"the simulation from {start} exited with {status}, see {log}")
        with open(log) as handle:
            outputs.append((start, log, handle.read().splitlines()))
    return outputs, build, seconds


def check_output(start, log, lines, chains, cycles):
    results = [line for line in lines if line.startswith("RESULT ")]
    rows = [re.fullmatch(r"CHAIN (\d+) checked=(\d+) mismatches=(\d+) unknowns=(\d+)", line)
            for line in lines if line.startswith("CHAIN ")]
    if len(results) != 1 or len(rows) != len(chains) or not all(rows):
        raise FlushError(f"the simulation ended early or printed unreadable results, see {log}")
    broken = []
    for chain, row in zip(chains, rows):
        checked, mismatches, unknowns = (int(value) for value in row.groups()[1:])
        if checked != cycles - chain["length"]:
            raise FlushError(f"{chain['scan_in']} was checked in {checked} cycles, not {cycles - chain['length']}")
        if mismatches or unknowns:
            through = f" through {chain['through']}" if chain.get("through") else ""
            broken.append(f"{chain['scan_in']} to {chain['scan_out']}{through}: {chain['length']} flops, from {start}, "
                          f"{mismatches} mismatches and {unknowns} unknown in {checked} cycles")
    if not broken and not results[0].startswith("RESULT PASS"):
        raise FlushError(f"the bench failed with no broken chain, see {log}")
    return broken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--expect-fault", action="store_true")
    arguments = parser.parse_args()

    label = "scan-flush-fault" if arguments.expect_fault else "scan-flush"
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    top = "qru_slice" if arguments.level == "slice" else "qru_top"
    try:
        slice_chains = read_chains(arguments.slice_chains)
        netlists = [arguments.slice_netlist]
        if arguments.level == "slice":
            chains = slice_chains
        else:
            if not arguments.top_netlist or not arguments.top_chains:
                raise FlushError("the top needs --top-netlist and --top-chains")
            chains = compose_top_chains(arguments.top_netlist, arguments.slice_netlist, slice_chains,
                                        read_chains(arguments.top_chains))
            netlists.insert(0, arguments.top_netlist)
        for path in netlists:
            if not os.path.isfile(path):
                raise FlushError(f"{path} is missing")

        with open(os.path.join(ROOT, DESIGNS[top])) as handle:
            design = json.load(handle)
        macros = [name for name in design["macros"] if name != "qru_slice"]
        if arguments.level == "top":
            with open(os.path.join(ROOT, DESIGNS["qru_slice"])) as handle:
                macros += [name for name in json.load(handle)["macros"] if name not in macros]
        cells = os.path.join(work, "cells.v")
        cell_models.write_models(netlists, cells, work, skip=macros)
        ports = module_ports(module_text(netlists[0], top))
        check_coverage(top, ports, chains)
        bench = os.path.join(work, "scan_flush_tb.sv")
        with open(bench, "w") as handle:
            handle.write(testbench(top, ports, chains, design))
        outputs, build, seconds = simulate(arguments.simulator,
                                           [bench, cells] + macro_models(macros, work) + netlists,
                                           work, arguments.timeout)
        cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
        broken = []
        for start, log, lines in outputs:
            broken += check_output(start, log, lines, chains, cycles)
        outcome = "broken" if broken else "pass"
        summary = (f"{len(chains)} chains, lengths {min(chain['length'] for chain in chains)} to "
                   f"{max(chain['length'] for chain in chains)}, {cycles} cycles, starts "
                   f"{', '.join(start for start, _, _ in outputs)}, "
                   f"{len(set(line.split(':')[0] for line in broken))} broken, "
                   f"build {build:.0f} s, simulation {seconds:.0f} s ({arguments.simulator})")
    except ChainBroken as error:
        outcome, summary, broken = "broken", str(error), []
    except (FlushError, cell_models.ModelError, OSError, KeyError, ValueError, subprocess.SubprocessError) as error:
        outcome, summary, broken = "error", str(error), []

    passed = outcome == ("broken" if arguments.expect_fault else "pass")
    print(f"{'PASS' if passed else 'FAIL'} {label} {top}: {summary}")
    for line in broken[:8]:
        print(f"    {line}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
