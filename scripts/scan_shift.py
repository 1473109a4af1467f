#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py: scan chain trace and shift simulation of a netlist
# ----------------------------------------------------------------------------
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

CHAIN_COUNT = 6
CLOCK_PORTS = ("clk", "ring_clk")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;",
                      re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")

SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
CLOCK_GATE = re.compile(r"^ICG")
INVERTER = re.compile(r"^(INV|CKINV)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")


# ============================================================================
# Netlist reading
# ============================================================================
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        self.inputs = set()
        self.outputs = set()
        for direction, high, low, name in PORT.findall(text):
            bits = [name] if high == "" else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)

        # cell name, master and pin to net; loads of each net as (cell, pin)
        self.master = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            name = name.strip()
            self.master[name] = master
            pins = {}
            for pin, net in PIN.findall(body):
                net = net.strip()
                if net == "" or net.startswith("{"):
                    continue
                pins[pin] = net
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in ("Q", "QN", "Y", "GCLK", "CON", "SN", "H", "L"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


# ============================================================================
# Chain trace
# ============================================================================
# The chain's next element behind a net: a scan flop's SI, a lockup latch's
# D or a scan output, reached through buffers and inverters. Returns the
# members found, each with the inversion on its way.
def scan_loads(netlist, net, inverted=False, seen=None):
    seen = set() if seen is None else seen
    if net in seen:
        return []
    seen.add(net)
    found = []
    if net in netlist.outputs and net.startswith("scan_out["):
        found.append(("port", net, inverted))
    for cell, pin in netlist.loads.get(net, []):
        master = netlist.master[cell]
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", cell, inverted))
        elif LATCH.match(master) and pin == "D":
            found.append(("latch", cell, inverted))
        elif REPEATER.match(master) and pin == "A":
            output = netlist.pins[cell].get("Y")
            if output:
                found.extend(scan_loads(netlist, output, inverted ^ bool(INVERTER.match(master)), seen))
    return found


# The clock port behind a clock pin, through the tree and its clock gates.
def clock_domain(netlist, net, cache):
    path = []
    domain = None
    while net is not None:
        if net in cache:
            domain = cache[net]
            break
        if net in netlist.inputs:
            domain = net
            break
        path.append(net)
        cell, pin = netlist.driver.get(net, (None, None))
        if cell is None:
            break
        master = netlist.master[cell]
        if CLOCK_GATE.match(master):
            net = netlist.pins[cell].get("CLK")
        elif REPEATER.match(master):
            net = netlist.pins[cell].get("A")
        else:
            break
    for step in path:
        cache[step] = domain
    return domain


def trace(netlist):
    failures = []
    clock_cache = {}
    flops = {name for name, master in netlist.master.items() if SCAN_FLOP.match(master)}
    domains = {name: clock_domain(netlist, netlist.pins[name].get("CLK"), clock_cache) for name in flops}
    for name, domain in sorted(domains.items()):
        if domain not in CLOCK_PORTS:
            failures.append(f"scan flop {name} has no clock from {' or '.join(CLOCK_PORTS)}")

    chains = []
    on_chain = set()
    for index in range(CHAIN_COUNT):
        scan_in = f"scan_in[{index}]"
        members = []
        inversions = 0
        end = None
        net = scan_in
        previous_domain = None
        latched = False
        latches = []
        while True:
            found = scan_loads(netlist, net)
            if len(found) != 1:
                where = members[-1] if members else scan_in
                if not found:
                    failures.append(f"chain {index} breaks after {where} (position {len(members)})")
                else:
                    names = ", ".join(item[1] for item in found)
                    failures.append(f"chain {index} forks after {where} into {names}")
                break
            kind, name, inverted = found[0]
            inversions += inverted
            if kind == "port":
                end = name
                break
            if name in on_chain:
                failures.append(f"chain {index} meets {name} a second time")
                break
            on_chain.add(name)
            if kind == "latch":
                latched = True
                latches.append(name)
                net = netlist.pins[name].get("Q")
                continue
            domain = domains[name]
            if previous_domain is not None and domain != previous_domain and not latched:
                failures.append(f"chain {index} passes from {previous_domain} to {domain} "
                                f"at {name} without a lockup latch")
            previous_domain = domain
            latched = False
            members.append(name)
            inversions += 1
            net = netlist.pins[name].get("QN")
        if end is not None and end != f"scan_out[{index}]":
            failures.append(f"chain {index} ends at {end}, not at scan_out[{index}]")
        chains.append({"index": index, "flops": members, "inverted": inversions % 2,
                       "end": end, "latches": latches, "domains": [domains[name] for name in members]})

    missing = flops - on_chain
    if missing:
        failures.append(f"{len(missing)} of {len(flops)} scan flops are on no chain "
                        f"(first {sorted(missing)[0]})")
    return chains, flops, failures


# ============================================================================
# Simulation inputs
# ============================================================================
# Kit models of every cell that the netlist uses. The kit gives RVT models
# alone; LVT and SLVT cells get renamed copies, as their function is the same.
def write_cell_models(netlist, kit_folder, macro_files, path):
    modules = {}
    primitives = {}
    for name in sorted(os.listdir(kit_folder)):
        if not name.startswith("asap7sc7p5t_"):
            continue
        with open(os.path.join(kit_folder, name)) as handle:
            text = handle.read()
        for block in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules[block.group(1)] = block.group(0)
        for block in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives[block.group(1)] = block.group(0)

    macros = set()
    for name in macro_files:
        with open(name) as handle:
            macros.update(re.findall(r"^module\s+(\w+)", handle.read(), re.M))

    missing = []
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        handle.write("\n\n".join(primitives.values()) + "\n\n")
        for master in sorted(set(netlist.master.values())):
            if master in macros:
                continue
            model = VT.sub("_ASAP7_75t_R", master)
            if model not in modules:
                missing.append(master)
                continue
            text = modules[model].replace(model, master)
            # The clock tree has no delay here, so a flop deeper in the tree
            # could take its neighbour's new bit on the same edge. A 50 ps
            # clock-to-output delay on every register rules that race out.
            if re.match(r"^(SDF|DFF|DHL|DLL)", master):
                text = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", r"buf #(0.05) (\1,", text)
            handle.write(f"`celldefine\n{text}\n`endcelldefine\n\n")
    return missing


def write_chain_header(chains, extra, path):
    lengths = [max(len(chain["flops"]), 1) for chain in chains]
    cycles = max(lengths) + extra
    with open(path, "w") as handle:
        handle.write(f"localparam int CHAINS             = {len(chains)};\n")
        handle.write(f"localparam int CYCLES             = {cycles};\n")
        handle.write(f"localparam int LENGTH   [CHAINS]  = '{{{', '.join(map(str, lengths))}}};\n")
        inverted = ", ".join(str(chain["inverted"]) for chain in chains)
        handle.write(f"localparam bit INVERTED [CHAINS]  = '{{{inverted}}};\n")
    return cycles


# ============================================================================
# Report
# ============================================================================
def print_chains(chains):
    print(f"{'chain':<6} {'end':<12} {'flops':>6} {'ring_clk':>9} {'clk':>6} {'lockup':>7} {'inverted':>9}")
    for chain in chains:
        print(f"{chain['index']:<6} {chain['end'] or 'none':<12} {len(chain['flops']):>6} "
              f"{chain['domains'].count('ring_clk'):>9} {chain['domains'].count('clk'):>6} "
              f"{len(chain['latches']):>7} {'yes' if chain['inverted'] else 'no':>9}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command that takes a file list and a top module")
    parser.add_argument("--cells", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macros", default="rtl/macros")
    parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--extra", type=int, default=100)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    out = os.path.abspath(arguments.out)

    # Chains
    start = time.time()
    netlist = Netlist(arguments.netlist)
    chains, flops, failures = trace(netlist)
    print(f"netlist {arguments.netlist}: {len(netlist.master)} cells, {len(flops)} scan flops, "
          f"traced in {time.time() - start:.1f} s")
    print_chains(chains)
    for failure in failures:
        print(f"FAIL  {failure}")

    # Bench inputs
    macro_files = sorted(os.path.abspath(os.path.join(arguments.macros, name))
                         for name in os.listdir(arguments.macros) if name.endswith(".sv"))
    missing = write_cell_models(netlist, arguments.cells, macro_files, os.path.join(out, "cells.v"))
    if missing:
        print(f"FAIL  no simulation model for {', '.join(missing)}")
        return 1
    cycles = write_chain_header(chains, arguments.extra, os.path.join(out, "scan_chains.svh"))
    with open(os.path.join(out, "files.f"), "w") as handle:
        handle.write(f"-I {out}\n{out}/cells.v\n")
        handle.write("".join(f"{name}\n" for name in macro_files))
        handle.write(f"{os.path.abspath(arguments.netlist)}\n{os.path.abspath(arguments.bench)}\n")

    # Shift
    start = time.time()
    log_path = os.path.join(out, "shift.log")
    with open(log_path, "w") as log:
        command = shlex.split(arguments.simulator) + [os.path.join(out, "files.f"), "scan_shift_tb"]
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    with open(log_path) as handle:
        lines = [line.rstrip() for line in handle if re.match(r"^(PASS|FAIL|ERROR|\s+scan_out)", line)]
    print(f"shift of {cycles} cycles simulated in {elapsed:.0f} s (log {log_path})")
    if not lines:
        with open(log_path) as handle:
            lines = handle.read().splitlines()[-20:]
    print("\n".join(lines))
    passed = sum(1 for line in lines if line.startswith("PASS  chain"))

    if failures or result.returncode != 0 or passed != len(chains):
        print(f"FAIL  scan shift: {passed} of {len(chains)} chains shift correctly, "
              f"{len(failures)} faults in the trace, simulator exit {result.returncode}")
        return 1
    print(f"PASS  scan shift: {len(chains)} chains, {len(flops)} scan flops, {cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
