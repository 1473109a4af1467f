#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal_map.py: changed cones of a resynthesized copy, mapped onto spares
# ----------------------------------------------------------------------------

import argparse
import glob
import gzip
import itertools
import json
import os
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SUFFIX = re.compile(r"_ASAP7_75t_[RLS]+$")
SPARE_KINDS = ["NAND2x1", "NOR2x1", "AND2x2", "OR2x2", "AOI21x1", "OAI21x1",
               "AO22x1", "INVx1", "BUFx4"]
CONSTANT_ZERO = "1'b0"
MAX_LEAVES = 4


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ============================================================================
# Liberty functions
# ============================================================================
def read_functions(lib_dir):
    functions = {}
    inputs = {}
    paths = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_RVT_SS_nldm_*.lib*")))
    if not paths:
        fail(f"no Liberty files in {lib_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell \((\w+)\) \{", text):
            kind = SUFFIX.sub("", match.group(1))
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\n\s*pin \((\w+)\) \{(.*?)\n\s*\}", body, re.S):
                name, pin_body = pin.group(1), pin.group(2)
                direction = re.search(r"direction : (\w+);", pin_body)
                function = re.search(r'\bfunction : "([^"]+)";', pin_body)
                pins[name] = (direction.group(1) if direction else "",
                              function.group(1) if function else None)
            inputs[kind] = [name for name, (direction, _) in pins.items() if direction == "input"]
            functions[kind] = {name: function for name, (direction, function) in pins.items()
                               if direction == "output" and function}
    return functions, inputs


COMPILED = {}


def compile_function(text):
    if text in COMPILED:
        return COMPILED[text]
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = f"lambda {', '.join(names)}: ({expression}) & MASK" if names else "lambda: 0"
    COMPILED[text] = (names, eval(code, {"MASK": MASK}))
    return COMPILED[text]


# ============================================================================
# Netlist
# ============================================================================
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.inputs, self.outputs = [], []
        for direction, width, names in re.findall(
                r"\n\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body):
            bits = [""]
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            for name in names.replace(",", " ").split():
                target = self.inputs if direction == "input" else self.outputs
                target.extend(name + bit for bit in bits)
        self.cells = {}
        statement = re.compile(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S)
        for match in statement.finditer(body):
            kind, name, pins = match.group(1), match.group(2), match.group(3)
            if kind in ("input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
                net = net.strip()
                if net:
                    connections[pin] = net.lstrip("\\")
            self.cells[name.lstrip("\\")] = (kind, connections)
        self.path = path


def cell_class(kind):
    base = SUFFIX.sub("", kind)
    if base.startswith(("DFFHQN", "SDFH")):
        return "flop"
    if base.startswith("DLL"):
        return "latch"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith("fakeram"):
        return "macro"
    if base.startswith("TIEHI"):
        return "one"
    if base.startswith("TIELO"):
        return "zero"
    return "logic"


class Model:
    """Bit-parallel simulation of a netlist, cut at registers and macros."""

    def __init__(self, netlist, library, seed_values):
        functions, self.pin_names = library
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        self.gates = []
        for name, (kind, pins) in netlist.cells.items():
            base = SUFFIX.sub("", kind)
            klass = cell_class(kind)
            outputs = functions.get(base, {})
            for pin, net in pins.items():
                if klass == "macro":
                    is_output = pin.startswith("rd_out")
                else:
                    is_output = pin in outputs or pin in ("QN", "Q", "GCLK")
                if is_output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if klass == "logic":
                for pin, text in outputs.items():
                    if pin in pins:
                        arguments, function = compile_function(text)
                        self.gates.append((name, pins[pin], tuple((a, pins.get(a)) for a in arguments), function))
        self.seed_values = seed_values
        self.order = self.topological()

    def leaf_value(self, net):
        if net in self.netlist.inputs:
            return 0 if net.startswith("scan_en") else self.seed_values(f"port:{net}")
        name, pin = self.driver[net]
        kind, _ = self.netlist.cells[name]
        klass = cell_class(kind)
        if klass == "one":
            return MASK
        if klass == "zero":
            return 0
        return self.seed_values(f"{klass}:{name}:{pin}" if klass == "macro" else f"{klass}:{name}")

    def topological(self):
        by_output = {gate[1]: gate for gate in self.gates}
        order, state = [], {}
        for gate in self.gates:
            stack = [(gate, 0)]
            while stack:
                current, index = stack.pop()
                output = current[1]
                if state.get(output) == 2:
                    continue
                state[output] = 1
                pending = None
                for _, net in current[2][index:]:
                    index += 1
                    if net in by_output and state.get(net) != 2:
                        if state.get(net) == 1:
                            fail(f"combinational loop through {net} in {self.netlist.path}")
                        pending = by_output[net]
                        break
                if pending:
                    stack.append((current, index))
                    stack.append((pending, 0))
                else:
                    state[output] = 2
                    order.append(current)
        return order

    def simulate(self, overrides=None):
        overrides = overrides or {}
        values = {}
        for net in self.netlist.inputs:
            values[net] = self.leaf_value(net)
        for net, (name, pin) in self.driver.items():
            kind, _ = self.netlist.cells[name]
            if cell_class(kind) != "logic":
                values[net] = self.leaf_value(net)
        values[CONSTANT_ZERO] = 0
        for name, output, arguments, function in self.order:
            key = (name, output)
            if key in overrides:
                values[output] = overrides[key](values)
                continue
            inputs = []
            for pin, net in arguments:
                override = overrides.get((name, pin))
                inputs.append(override(values) if override else values.get(net, 0))
            values[output] = function(*inputs)
        return values

    def clock_gates(self, clock_net):
        gates = []
        seen = 0
        while clock_net in self.driver and seen < 64:
            seen += 1
            name, _ = self.driver[clock_net]
            kind, pins = self.netlist.cells[name]
            base = SUFFIX.sub("", kind)
            if cell_class(kind) == "gate":
                gates.append(name)
                clock_net = pins.get("CLK")
            elif base.startswith(("BUF", "INV", "CKINV")):
                clock_net = pins.get("A")
            else:
                break
        return gates

    def pin_value(self, values, name, pin, overrides):
        override = overrides.get((name, pin)) if overrides else None
        if override:
            return override(values)
        return values.get(self.netlist.cells[name][1].get(pin), 0)

    def enable(self, values, gates, overrides=None):
        term = MASK
        for name in gates:
            term &= self.pin_value(values, name, "ENA", overrides) | self.pin_value(values, name, "SE", overrides)
        return term

    def point_list(self):
        """Every point by key, with its cell, its data pin and its clock gates."""
        points = {}
        for name, (kind, pins) in self.netlist.cells.items():
            klass = cell_class(kind)
            if klass == "flop":
                points[f"register {name}"] = (name, "D", self.clock_gates(pins.get("CLK")))
            elif klass == "macro":
                gates = self.clock_gates(pins.get("clk"))
                points[f"macro {name} clock"] = (name, None, gates)
                for pin in pins:
                    if pin != "clk" and not pin.startswith("rd_out"):
                        points[f"macro {name}/{pin}"] = (name, pin, gates)
        for port in self.netlist.outputs:
            if not port.startswith("scan_out"):
                points[f"output {port}"] = (None, port, [])
        return points

    def point_value(self, values, point, overrides=None):
        name, pin, gates = point
        if name is None:
            return values.get(pin, 0)
        enable = self.enable(values, gates, overrides)
        if pin is None:
            return enable
        data = self.pin_value(values, name, pin, overrides)
        kind, pins = self.netlist.cells[name]
        if cell_class(kind) == "flop":
            state = MASK ^ values.get(pins.get("QN"), 0)
            return (data & enable) | (state & (MASK ^ enable))
        return data & enable

    def points(self, values, overrides=None):
        if not hasattr(self, "point_table"):
            self.point_table = self.point_list()
        return {key: self.point_value(values, point, overrides) for key, point in self.point_table.items()}

def seeded(seed):
    cache = {}

    def value(key):
        if key not in cache:
            cache[key] = random.Random(f"{seed}:{key}").getrandbits(WIDTH)
        return cache[key]
    return value


# ============================================================================
# Cones
# ============================================================================
class Cones:
    """Fan-in and fan-out of the layout's logic, for the search."""

    def __init__(self, model):
        self.model = model
        self.gate_of = {gate[1]: gate for gate in model.order}
        self.position = {gate[0] + "/" + gate[1]: index for index, gate in enumerate(model.order)}
        self.sinks = {}
        for gate in model.order:
            for pin, net in gate[2]:
                self.sinks.setdefault(net, []).append((gate, pin))
        self.gate_points = {}
        for key, (name, pin, gates) in model.point_table.items():
            if name is None:
                self.gate_points.setdefault(("port", pin), set()).add(key)
                continue
            if pin is not None:
                self.gate_points.setdefault((name, pin), set()).add(key)
            for gate in gates:
                self.gate_points.setdefault((gate, "ENA"), set()).add(key)

    def point_pins(self, net):
        """Points that read a net directly, as (instance, pin) and their keys."""
        found = set()
        for name, pin in self.model.loads.get(net, []):
            found |= self.gate_points.get((name, pin), set())
        if net in self.model.netlist.outputs:
            found |= self.gate_points.get(("port", net), set())
        return found

    def reach(self, net, memo):
        """Points that a net reaches through logic."""
        if net in memo:
            return memo[net]
        memo[net] = set()
        found = set(self.point_pins(net))
        for gate, _ in self.sinks.get(net, []):
            found |= self.reach(gate[1], memo)
        memo[net] = found
        return found

    def fanin(self, net, depth):
        """Logic gates behind a net, up to a depth, nearest first."""
        found, frontier = [], [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                gate = self.gate_of.get(current)
                if gate and gate not in found:
                    found.append(gate)
                    following.extend(input_net for _, input_net in gate[2])
            frontier = following
        return found

    def downstream(self, gates):
        """Logic gates after the given ones, in evaluation order."""
        found, stack = {}, [gate[1] for gate in gates]
        while stack:
            net = stack.pop()
            for gate, _ in self.sinks.get(net, []):
                key = gate[0] + "/" + gate[1]
                if key not in found:
                    found[key] = gate
                    stack.append(gate[1])
        return [found[key] for key in sorted(found, key=self.position.get)]


# ============================================================================
# Search
# ============================================================================
OPERATIONS = {
    "and":  (lambda x, y: x & y, "{x} & {y}"),
    "andn": (lambda x, y: x & (MASK ^ y), "{x} & ~{y}"),
    "or":   (lambda x, y: x | y, "{x} | {y}"),
    "orn":  (lambda x, y: x | (MASK ^ y), "{x} | ~{y}"),
}


def leaf_key(model, net):
    if net in model.netlist.inputs:
        return f"port:{net}"
    if net not in model.driver:
        return None
    name, pin = model.driver[net]
    kind, _ = model.netlist.cells[name]
    klass = cell_class(kind)
    if klass in ("flop", "latch"):
        return f"{klass}:{name}"
    if klass == "macro":
        return f"macro:{name}:{pin}"
    return None


def leaves(cones, net, depth):
    found = []
    for gate in cones.fanin(net, depth):
        for _, input_net in gate[2]:
            if cones.model.driver.get(input_net) and input_net not in cones.gate_of or \
                    input_net in cones.model.netlist.inputs:
                found.append(input_net)
    if net not in cones.gate_of:
        found.append(net)
    return found


def point_nets(model, point):
    name, pin, gates = point
    nets = [] if name is None or pin is None else [model.netlist.cells[name][1].get(pin)]
    if name is None:
        nets.append(pin)
    nets.extend(model.netlist.cells[gate][1].get("ENA") for gate in gates)
    return [net for net in nets if net]


class Search:
    def __init__(self, layout, copy):
        self.layout, self.copy = layout, copy
        self.cones = Cones(layout)
        self.overrides = {}
        self.functions = []
        self.base = layout.simulate()
        self.copy_values = copy.simulate()
        self.target = copy.points(self.copy_values)
        self.refresh()
        by_key = {}
        for net in list(layout.driver) + layout.netlist.inputs:
            key = leaf_key(layout, net)
            if key:
                by_key[key] = net
        self.layout_net_of_key = by_key

    def refresh(self):
        self.values = self.layout.simulate(self.overrides)
        self.current = self.layout.points(self.values, self.overrides)

    def wrong(self):
        return {key for key, value in self.current.items() if key in self.target and value != self.target[key]}

    def new_leaves(self, wrong):
        """Leaves that the copy's cones of the wrong points read and the layout's do not."""
        copy_cones = Cones(self.copy) if not hasattr(self, "copy_cones") else self.copy_cones
        self.copy_cones = copy_cones
        copy_keys, layout_keys = [], set()
        for key in sorted(wrong):
            for net in point_nets(self.copy, self.copy.point_table[key]):
                for leaf in leaves(copy_cones, net, 8):
                    leaf_id = leaf_key(self.copy, leaf)
                    if leaf_id and leaf_id not in copy_keys:
                        copy_keys.append(leaf_id)
            for net in point_nets(self.layout, self.layout.point_table[key]):
                layout_keys |= {leaf_key(self.layout, leaf) for leaf in leaves(self.cones, net, 8)}
        fresh = [key for key in copy_keys if key not in layout_keys]
        return [self.layout_net_of_key[key] for key in fresh if key in self.layout_net_of_key]

    def evaluate(self, overrides, gates, keys):
        values = dict(self.values)
        order = {gate[0] + "/" + gate[1]: gate for gate in list(gates) + self.cones.downstream(gates)}
        for key in sorted(order, key=self.cones.position.get):
            name, output, arguments, function = order[key]
            inputs = [overrides[(name, pin)](values) if (name, pin) in overrides else values.get(net, 0)
                      for pin, net in arguments]
            values[output] = function(*inputs)
        return {key: self.layout.point_value(values, self.layout.point_table[key], overrides) for key in keys}

    def leaf_substitution(self):
        """Stage A: one input net of the wrong cones, and-ed or or-ed with a new leaf."""
        memo = {}
        while True:
            wrong = self.wrong()
            if not wrong:
                return
            fresh = self.new_leaves(wrong)
            groups = {}
            for key in sorted(wrong):
                point = self.layout.point_table[key]
                for net in point_nets(self.layout, point):
                    for gate in self.cones.fanin(net, 6):
                        if not self.cones.reach(gate[1], memo) <= wrong:
                            continue
                        for pin, input_net in gate[2]:
                            groups.setdefault(input_net, set()).add((gate, (gate[0], pin), None))
                name, pin, gates = point
                cells = self.layout.netlist.cells
                if name is not None and pin is not None and cell_class(cells[name][0]) == "flop":
                    groups.setdefault(cells[name][1].get(pin), set()).add((None, (name, pin), frozenset([key])))
                for gate in gates:
                    behind = self.cones.gate_points.get((gate, "ENA"), set())
                    if behind <= wrong:
                        groups.setdefault(cells[gate][1].get("ENA"), set()).add(
                            (None, (gate, "ENA"), frozenset(behind)))
            best = None
            for net, pins in sorted(groups.items()):
                gates = sorted({entry[0] for entry in pins if entry[0] is not None}, key=lambda g: g[0] + g[1])
                keys = set()
                for gate in gates:
                    keys |= self.cones.reach(gate[1], memo)
                for entry in pins:
                    if entry[0] is None:
                        keys |= entry[2]
                if not keys:
                    continue
                for leaf in fresh:
                    for operation, (function, _) in OPERATIONS.items():
                        trial = dict(self.overrides)
                        for entry in pins:
                            trial[entry[1]] = (lambda values, x=net, y=leaf, f=function:
                                               f(values.get(x, 0), values.get(y, 0)))
                        result = self.evaluate(trial, gates, keys)
                        fixed = sum(1 for key in keys if key in wrong and result[key] == self.target[key])
                        broken = sum(1 for key in keys if key not in wrong and key in self.target
                                     and result[key] != self.target[key])
                        score = (fixed, -len(pins))
                        if fixed and not broken and (best is None or score > best[0]):
                            best = (score, net, leaf, operation, pins, trial)
            if best is None:
                return
            _, net, leaf, operation, pins, trial = best
            moved = sorted(entry[1] for entry in pins)
            self.functions.append({"leaves": [net, leaf], "operation": operation,
                                   "table": truth_table(OPERATIONS[operation][0]), "pins": moved})
            self.overrides = trial
            self.refresh()
            print(f"stage A: {net} {operation} {leaf} on {len(moved)} pins, "
                  f"{len(self.wrong())} points left")


def truth_table(function):
    return [function(MASK if index & 1 else 0, MASK if index & 2 else 0) & 1 for index in range(4)]


def table_of(leaf_values, target, care):
    """Truth table of the target over the leaves where care is set, or None."""
    table = []
    for index in range(1 << len(leaf_values)):
        bits = care
        for position, value in enumerate(leaf_values):
            bits &= value if index >> position & 1 else MASK ^ value
        ones = target & bits
        if not bits:
            table.append(None)
        elif ones == bits:
            table.append(1)
        elif ones == 0:
            table.append(0)
        else:
            return None
    return table


def resubstitution(search):
    """Stage B: each point left gets a new function of at most four nets."""
    cones = search.cones
    for key in sorted(search.wrong()):
        name, pin, gates = search.layout.point_table[key]
        if name is None or pin is None or gates and any(
                search.layout.pin_value(search.values, gate, "ENA", search.overrides) !=
                search.copy.pin_value(search.copy_values, copy_gate, "ENA", None)
                for gate, copy_gate in zip(gates, search.copy.point_table[key][2])):
            continue
        copy_name, copy_pin, _ = search.copy.point_table[key]
        target = search.copy.pin_value(search.copy_values, copy_name, copy_pin, None)
        care = search.layout.enable(search.values, gates, search.overrides)
        old = search.layout.netlist.cells[name][1].get(pin)
        signature = {}
        for net, value in search.values.items():
            signature.setdefault(value, net)
        candidates = [old] + search.new_leaves({key})
        for net in leaves(search.copy_cones, search.copy.netlist.cells[copy_name][1].get(copy_pin), 3):
            value = search.copy_values.get(net, 0)
            match = signature.get(value) or signature.get(MASK ^ value)
            if match:
                candidates.append(match)
        for gate in cones.fanin(old, 3):
            candidates.extend(net for _, net in gate[2])
        candidates = list(dict.fromkeys(net for net in candidates if net in search.values))[:24]
        found = None
        for size in range(1, MAX_LEAVES + 1):
            for chosen in itertools.combinations(candidates, size):
                table = table_of([search.values[net] for net in chosen], target, care)
                if table is not None:
                    found = (list(chosen), table)
                    break
            if found:
                break
        if not found:
            continue
        chosen, table = found
        search.functions.append({"leaves": chosen, "operation": None, "table": table, "pins": [(name, pin)]})
        search.overrides[(name, pin)] = (lambda values, nets=tuple(chosen), rows=tuple(table):
                                         evaluate_table(values, nets, rows))
        search.refresh()
        print(f"stage B: {key} from {len(chosen)} nets, {len(search.wrong())} points left")


def evaluate_table(values, nets, rows):
    result = 0
    for index, row in enumerate(rows):
        if row:
            term = MASK
            for position, net in enumerate(nets):
                value = values.get(net, 0)
                term &= value if index >> position & 1 else MASK ^ value
            result |= term
    return result


# ============================================================================
# Files
# ============================================================================
def verilog_name(index):
    return f"leaf_{index}"


def write_functions(functions, path):
    leaf_nets = []
    for function in functions:
        for net in function["leaves"]:
            if net not in leaf_nets:
                leaf_nets.append(net)
    lines = ["// Functions of the metal-only change over nets of the layout,",
             "// written by eco/metal_map.py for synthesis onto the spare kinds.",
             "module eco_patch ("]
    ports = [verilog_name(index) for index in range(len(leaf_nets))] + \
            [f"function_{index}" for index in range(len(functions))]
    lines.append("  " + ",\n  ".join(ports))
    lines.append(");")
    for index, net in enumerate(leaf_nets):
        lines.append(f"  input  {verilog_name(index)};  // {net}")
    for index in range(len(functions)):
        lines.append(f"  output function_{index};")
    for index, function in enumerate(functions):
        names = [verilog_name(leaf_nets.index(net)) for net in function["leaves"]]
        terms = []
        for row, value in enumerate(function["table"]):
            if value:
                literals = [name if row >> position & 1 else f"~{name}" for position, name in enumerate(names)]
                terms.append("(" + " & ".join(literals) + ")")
        lines.append(f"  assign function_{index} = {' | '.join(terms) if terms else CONSTANT_ZERO};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return leaf_nets


def read_mapped(path):
    mapped = Netlist(path)
    with open(path) as handle:
        text = handle.read()
    assigns = {left.strip().lstrip("\\"): right.strip().lstrip("\\")
               for left, right in re.findall(r"\n\s*assign\s+(\S+)\s*=\s*([^;]+);", text)}
    return mapped, assigns


def assemble(plan, mapped, assigns):
    leaf_nets = plan["leaf_nets"]

    def layout_net(net):
        if net.startswith("leaf_"):
            return leaf_nets[int(net[5:])]
        if net.startswith("function_"):
            return f"eco_function_{net[9:]}"
        return "eco_" + re.sub(r"\W", "_", net).strip("_")

    gates = []
    for index, (name, (kind, pins)) in enumerate(sorted(mapped.cells.items())):
        base = SUFFIX.sub("", kind)
        if base not in SPARE_KINDS:
            fail(f"{name} is mapped onto {kind}, which is no spare kind")
        gates.append((f"eco_gate_{index}", f"{base}_ASAP7_75t_R",
                      {pin: layout_net(net) for pin, net in pins.items()}))
    outputs = {}
    for index in range(len(plan["functions"])):
        port = f"function_{index}"
        source = port
        while source in assigns:
            source = assigns[source]
        if source in ("1'b0", "1'b1"):
            fail(f"function {index} is the constant {source}")
        outputs[index] = layout_net(source)
        if not any(outputs[index] in pins.values() for _, _, pins in gates) and outputs[index] not in leaf_nets:
            fail(f"function {index} has no driver in the mapped netlist")
    moves = [(name, pin, outputs[index])
             for index, function in enumerate(plan["functions"]) for name, pin in function["pins"]]
    return gates, moves


def patched(netlist, gates, moves):
    copy = Netlist.__new__(Netlist)
    copy.inputs, copy.outputs, copy.path = netlist.inputs, netlist.outputs, netlist.path + " (patched)"
    copy.cells = {name: (kind, dict(pins)) for name, (kind, pins) in netlist.cells.items()}
    for name, kind, pins in gates:
        copy.cells[name] = (kind, dict(pins))
    for name, pin, net in moves:
        if name not in copy.cells or pin not in copy.cells[name][1]:
            fail(f"{name}/{pin} of the patch is not in the layout's netlist")
        copy.cells[name][1][pin] = net
    return copy


def compare(layout, copy, label):
    layout_values, copy_values = layout.simulate(), copy.simulate()
    layout.point_table, copy.point_table = layout.point_list(), copy.point_list()
    layout_points = layout.points(layout_values)
    copy_points = copy.points(copy_values)
    unmatched = sorted(key for key in layout_points if key not in copy_points)
    if unmatched:
        fail(f"{len(unmatched)} points of the layout have no counterpart in the copy, "
             f"first {unmatched[0]}")
    dead = sum(1 for key in copy_points if key not in layout_points)
    wrong = sorted(key for key in layout_points if layout_points[key] != copy_points[key])
    print(f"{label}: {len(layout_points)} points compared, {len(wrong)} differ, "
          f"{dead} points of the copy have no register in the layout")
    return wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["points", "assemble"])
    parser.add_argument("--layout", required=True)
    parser.add_argument("--copy", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stages", default="AB")
    arguments = parser.parse_args()
    library = read_functions(arguments.libs)
    layout_netlist = Netlist(arguments.layout)
    copy_netlist = Netlist(arguments.copy)

    if arguments.step == "points":
        layout = Model(layout_netlist, library, seeded(1))
        copy = Model(copy_netlist, library, seeded(1))
        changed = compare(layout, copy, "points")
        search = Search(layout, copy)
        if "A" in arguments.stages:
            search.leaf_substitution()
        if "B" in arguments.stages:
            resubstitution(search)
        left = sorted(search.wrong())
        for key in left:
            print(f"FAIL  {key}: no rewiring found")
        leaf_nets = write_functions(search.functions, os.path.join(arguments.out, "functions.v"))
        plan = {"changed": changed, "leaf_nets": leaf_nets, "functions": search.functions}
        with open(os.path.join(arguments.out, "plan.json"), "w") as handle:
            json.dump(plan, handle, indent=1)
        print(f"{len(changed)} points changed, {len(search.functions)} functions, "
              f"{sum(len(function['pins']) for function in search.functions)} pins moved")
        if left:
            fail(f"{len(left)} points left without a mapping")
        print("PASS  every changed point has a rewiring")
        return

    with open(os.path.join(arguments.out, "plan.json")) as handle:
        plan = json.load(handle)
    mapped, assigns = read_mapped(os.path.join(arguments.out, "mapped.v"))
    gates, moves = assemble(plan, mapped, assigns)
    with open(os.path.join(arguments.out, "patch.txt"), "w") as handle:
        handle.write("# Metal-only change: gates on spare cells and moved pins,\n")
        handle.write("# written by eco/metal_map.py from the mapped functions.\n")
        for name, kind, pins in gates:
            handle.write(f"gate {name} {kind} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())) + "\n")
        for name, pin, net in moves:
            handle.write(f"move {name} {pin} {net}\n")
    print(f"patch: {len(gates)} gates, {len(moves)} pins moved")
    layout = Model(patched(layout_netlist, gates, moves), library, seeded(2))
    copy = Model(copy_netlist, library, seeded(2))
    wrong = compare(layout, copy, "patched layout")
    for key in wrong[:20]:
        print(f"FAIL  {key} differs from the copy")
    if wrong:
        fail(f"the patched layout differs from the copy at {len(wrong)} points")
    print("PASS  the patched layout agrees with the copy at every point")


if __name__ == "__main__":
    main()
