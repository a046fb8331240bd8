#!/usr/bin/env python3
# ============================================================================
# equiv_points.py
# Next-state proof of listed registers
# ============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import threading
import time

# Functional mode, as the sign-off configuration holds it
HELD = {"scan_en": 0}
MACROS = ["fakeram_256x128", "fakeregfile_32x46", "fakeregfile_64x64"]
SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]*_$")


class CheckError(Exception):
    pass


# ============================================================================
# And-inverter graph
# ============================================================================

class Graph:
    def __init__(self):
        self.left = [None]
        self.right = [None]
        self.names = [None]
        self.inputs = {}
        self.table = {}

    def node(self, left, right, name):
        self.left.append(left)
        self.right.append(right)
        self.names.append(name)
        return 2 * (len(self.left) - 1)

    def input(self, name):
        if name not in self.inputs:
            self.inputs[name] = self.node(None, None, name)
        return self.inputs[name]

    def conj(self, a, b):
        if a < b:
            a, b = b, a
        if b == 0 or a == b ^ 1:
            return 0
        if b == 1 or a == b:
            return a
        key = (a, b)
        if key not in self.table:
            self.table[key] = self.node(a, b, None)
        return self.table[key]

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))

    def mux(self, select, low, high):
        return self.disj(self.conj(select ^ 1, low), self.conj(select, high))

    def cone(self, literal):
        seen = set()
        stack = [literal >> 1]
        while stack:
            var = stack.pop()
            if var == 0 or var in seen:
                continue
            seen.add(var)
            if self.left[var] is not None:
                stack.append(self.left[var] >> 1)
                stack.append(self.right[var] >> 1)
        return sorted(seen)

    def evaluate(self, literal, values):
        result = {0: 0}
        for var in self.cone(literal):
            if self.left[var] is None:
                result[var] = values.get(self.names[var], 0)
            else:
                a, b = self.left[var], self.right[var]
                result[var] = (result[a >> 1] ^ (a & 1)) & (result[b >> 1] ^ (b & 1))
        return result[literal >> 1] ^ (literal & 1)

    # Binary AIGER of one output, inputs first, then the AND nodes in the
    # order they were made, which is already topological
    def write_aiger(self, literal, path):
        cone = self.cone(literal)
        inputs = [var for var in cone if self.left[var] is None]
        nodes = [var for var in cone if self.left[var] is not None]
        index = {0: 0}
        for number, var in enumerate(inputs + nodes, start=1):
            index[var] = number

        def lit(x):
            return 2 * index[x >> 1] + (x & 1)

        def varint(value):
            out = bytearray()
            while value >= 0x80:
                out.append((value & 0x7F) | 0x80)
                value >>= 7
            out.append(value)
            return out

        with open(path, "wb") as handle:
            total = len(inputs) + len(nodes)
            handle.write(f"aig {total} {len(inputs)} 0 1 {len(nodes)}\n{lit(literal)}\n".encode())
            for var in nodes:
                lhs = 2 * index[var]
                a, b = sorted((lit(self.left[var]), lit(self.right[var])), reverse=True)
                handle.write(varint(lhs - a) + varint(a - b))
            for number, var in enumerate(inputs):
                handle.write(f"i{number} {self.names[var]}\n".encode())
            handle.write(b"o0 miter\n")
        return [self.names[var] for var in inputs], len(nodes)


# ============================================================================
# Cell models
# ============================================================================

GATES = {
    "$_BUF_": lambda g, a: a["A"],
    "$_NOT_": lambda g, a: a["A"] ^ 1,
    "$_AND_": lambda g, a: g.conj(a["A"], a["B"]),
    "$_OR_": lambda g, a: g.disj(a["A"], a["B"]),
    "$_XOR_": lambda g, a: g.xor(a["A"], a["B"]),
    "$_NAND_": lambda g, a: g.conj(a["A"], a["B"]) ^ 1,
    "$_NOR_": lambda g, a: g.disj(a["A"], a["B"]) ^ 1,
    "$_XNOR_": lambda g, a: g.xor(a["A"], a["B"]) ^ 1,
    "$_ANDNOT_": lambda g, a: g.conj(a["A"], a["B"] ^ 1),
    "$_ORNOT_": lambda g, a: g.disj(a["A"], a["B"] ^ 1),
    "$_MUX_": lambda g, a: g.mux(a["S"], a["A"], a["B"]),
}


class Model:
    """Function of one library cell, as Yosys reads it from the Liberty file"""

    def __init__(self, name, module):
        self.name = name
        self.blackbox = "blackbox" in module.get("attributes", {})
        self.inputs = {}
        self.outputs = {}
        for port, entry in module["ports"].items():
            for index, bit in enumerate(entry["bits"]):
                target = self.inputs if entry["direction"] == "input" else self.outputs
                target[(port, index)] = bit
        self.pin_of = {bit: key for key, bit in self.inputs.items()}
        self.driver = {}
        self.unsupported = None
        flops = []
        for cell in module["cells"].values():
            kind = cell["type"]
            if kind in ("$_DFF_P_", "$_DFF_N_"):
                flops.append(cell)
                self.driver[cell["connections"]["Q"][0]] = ("state", None)
            elif kind in GATES:
                self.driver[cell["connections"]["Y"][0]] = (kind, cell["connections"])
            else:
                self.unsupported = kind
        # Liberty ff groups give one flip-flop for each of the two state
        # variables, both loaded from next_state, so they hold one state
        self.sequential = bool(flops)
        self.edge = None
        self.next_bit = None
        if flops:
            if len({(f["connections"]["D"][0], f["connections"]["C"][0], f["type"]) for f in flops}) != 1:
                self.unsupported = "several states"
            self.next_bit = flops[0]["connections"]["D"][0]
            self.edge = flops[0]["type"]

    def evaluate(self, graph, bit, pin_literal, state):
        if self.unsupported:
            raise CheckError(f"cell {self.name} has no usable model ({self.unsupported})")
        memo = {}

        def value(b):
            if b in ("0", "1"):
                return int(b)
            if b in memo:
                return memo[b]
            if b in self.pin_of:
                result = pin_literal(*self.pin_of[b])
            elif b in self.driver:
                kind, connections = self.driver[b]
                if kind == "state":
                    if state is None:
                        raise CheckError(f"next state of cell {self.name} depends on its own state")
                    result = state
                else:
                    result = GATES[kind](graph, {p: value(c[0]) for p, c in connections.items() if p != "Y"})
            else:
                raise CheckError(f"cell {self.name} has no function for bit {b}")
            memo[b] = result
            return result

        return value(bit)


def load_models(modules):
    return {name: Model(name, module) for name, module in modules.items()}


# ============================================================================
# Netlist
# ============================================================================

def base_name(name):
    return SUFFIX.sub("", name.lstrip("\\").replace("\\", ""))


def bit_names(name, entry):
    width = len(entry["bits"])
    if width == 1 and "offset" not in entry:
        return [name]
    offset = entry.get("offset", 0)
    if entry.get("upto"):
        return [f"{name}[{offset + width - 1 - i}]" for i in range(width)]
    return [f"{name}[{offset + i}]" for i in range(width)]


class Netlist:
    def __init__(self, label, path, top, graph):
        self.label = label
        self.graph = graph
        with open(path) as handle:
            design = json.load(handle)["modules"]
        if top not in design:
            raise CheckError(f"{label}: no module {top} in {path}")
        self.models = load_models(design)
        module = design[top]
        self.netnames = module["netnames"]
        self.ports = {}
        for port, entry in module["ports"].items():
            if entry["direction"] == "input":
                for bit, name in zip(entry["bits"], bit_names(port, entry)):
                    self.ports[bit] = name
        self.cells = module["cells"]
        self.driver = {}
        self.unknown = {}
        self.shorted = set()
        self.registers = {}
        for cell_name, cell in self.cells.items():
            model = self.models.get(cell["type"])
            if model is None:
                for bits in cell["connections"].values():
                    for bit in bits:
                        self.unknown[bit] = cell["type"]
                continue
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if (port, index) in model.outputs:
                        if bit in self.driver:
                            self.shorted.add(bit)
                        self.driver[bit] = (cell_name, port, index)
            if model.sequential:
                self.registers.setdefault(base_name(cell_name), []).append(cell_name)
        self.memo = {}
        self.cone_cells = set()

    def net_name(self, bit):
        for name, entry in self.netnames.items():
            if bit in entry["bits"]:
                return f"{name}[{entry['bits'].index(bit)}]" if len(entry["bits"]) > 1 else name
        return str(bit)

    def literal(self, bit):
        if bit in ("0", "1"):
            return int(bit)
        if bit in self.memo:
            return self.memo[bit]
        if bit in self.shorted or (bit in self.ports and bit in self.driver):
            raise CheckError(f"{self.label}: net {self.net_name(bit)} has several drivers")
        if bit in self.ports:
            name = self.ports[bit]
            result = HELD[name] if name in HELD else self.graph.input(f"port:{name}")
        elif bit in self.driver:
            cell_name, port, index = self.driver[bit]
            cell = self.cells[cell_name]
            model = self.models[cell["type"]]
            self.cone_cells.add(cell_name)
            if model.blackbox and cell["type"] not in MACROS:
                raise CheckError(f"{self.label}: net {self.net_name(bit)} is driven by {cell['type']}, which has no function")
            if model.blackbox:
                result = self.graph.input(f"macro:{base_name(cell_name)}/{port}[{index}]")
            elif model.sequential:
                state = self.graph.input(f"state:{self.state_name(cell_name)}")
                result = model.evaluate(self.graph, model.outputs[(port, index)], self.no_pins(cell), state)
            else:
                result = model.evaluate(self.graph, model.outputs[(port, index)], self.pin_literal(cell), None)
        elif bit == "x":
            raise CheckError(f"{self.label}: undefined constant in the cone")
        elif bit in self.unknown:
            raise CheckError(f"{self.label}: net {self.net_name(bit)} is driven by {self.unknown[bit]}, which has no model")
        else:
            raise CheckError(f"{self.label}: net {self.net_name(bit)} has no driver")
        self.memo[bit] = result
        return result

    def pin_literal(self, cell):
        def pin(port, index):
            if port not in cell["connections"]:
                raise CheckError(f"{self.label}: pin {port} of a {cell['type']} is unconnected")
            return self.literal(cell["connections"][port][index])
        return pin

    def no_pins(self, cell):
        def pin(port, index):
            raise CheckError(f"{self.label}: output of a {cell['type']} depends on its pin {port}")
        return pin

    def state_name(self, cell_name):
        name = base_name(cell_name)
        if len(self.registers[name]) > 1:
            raise CheckError(f"{self.label}: registers {' '.join(self.registers[name])} share the name {name}")
        return name

    def next_state(self, name):
        if name not in self.registers:
            return None, f"no such register in the {self.label} netlist"
        cell_name = self.registers[name][0]
        self.state_name(cell_name)
        cell = self.cells[cell_name]
        model = self.models[cell["type"]]
        self.cone_cells = set()
        literal = model.evaluate(self.graph, model.next_bit, self.pin_literal(cell), None)
        return literal, (cell["type"], model.edge, len(self.cone_cells))


# ============================================================================
# Tool runs
# ============================================================================

def run(command, log, limit=None):
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            return "timeout"
    return status


def write_netlist(odb, path, work):
    if os.path.exists(path):
        os.remove(path)
    script = os.path.join(work, "netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\n")
        handle.write(f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {path}\n")
    status = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script], os.path.join(work, "netlist.log"))
    if status != 0 or not os.path.getsize(path):
        raise CheckError(f"openroad could not write the netlist of {odb} (see {work}/netlist.log)")


def read_script(flow_home, flavors, netlist, top, json_path):
    library = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    lines = []
    for flavor in flavors:
        files = sorted(glob.glob(f"{library}/asap7sc7p5t_*_{flavor}_SS_nldm_*.lib.gz"))
        files += sorted(glob.glob(f"{library}/asap7sc7p5t_SEQ_{flavor}_SS_nldm_*.lib"))
        if not files:
            raise CheckError(f"no {flavor} libraries in {library}")
        lines += [f"read_liberty -ignore_miss_func {file}" for file in files]
        # The clock gate has no function in its Liberty view, so it is read
        # as a box, which fails the check if it ever reaches a cone
        lines += [f"read_liberty -lib -ignore_redef {file}" for file in files if "_SEQ_" in file]
    lines += [f"read_liberty -lib {library}/{macro}.lib" for macro in MACROS]
    lines += [f"read_verilog {netlist}", f"hierarchy -check -top {top}", "attrmap -remove src -remove hdlname",
              f"write_json {json_path}"]
    return "\n".join(lines) + "\n"


def read_netlists(netlists, args):
    jobs = []
    for label, netlist in netlists:
        script = os.path.join(args.work, f"{label}.ys")
        json_path = os.path.join(args.work, f"{label}.json")
        with open(script, "w") as handle:
            handle.write(read_script(args.flow_home, args.flavors.split(), netlist, args.top, json_path))
        log = open(os.path.join(args.work, f"{label}_yosys.log"), "w")
        jobs.append((label, json_path, log, subprocess.Popen(["yosys", "-q", "-s", script], stdout=log, stderr=subprocess.STDOUT)))
    for label, json_path, log, process in jobs:
        status = process.wait()
        log.close()
        if status != 0:
            raise CheckError(f"yosys could not read the {label} netlist (see {args.work}/{label}_yosys.log)")
    return {label: json_path for label, json_path, _, _ in jobs}


# ============================================================================
# Proof of one miter
# ============================================================================

def prove(graph, name, miter, work, seconds, conflicts):
    if miter in (0, 1):
        return ("pass", "structurally equal") if miter == 0 else ("fail", "next states are complementary")
    stem = os.path.join(work, re.sub(r"[^A-Za-z0-9_.]", "_", name))
    if os.path.exists(stem + ".cex"):
        os.remove(stem + ".cex")
    inputs, nodes = graph.write_aiger(miter, stem + ".aig")
    print(f"  {name}: miter of {nodes} AND nodes over {len(inputs)} free variables")
    script = f"&r {stem}.aig; &put; &cec -m -C {conflicts} -T {seconds}; write_cex -n {stem}.cex"
    started = time.time()
    status = run(["yosys-abc", "-c", script], stem + ".log", seconds + 120)
    elapsed = time.time() - started
    if status == "timeout":
        return "fail", f"no result within {seconds} s"
    with open(stem + ".log") as handle:
        text = handle.read()
    if status != 0:
        return "fail", f"ABC stopped with status {status} (see {stem}.log)"
    if "Networks are equivalent" in text:
        return "pass", f"{elapsed:.1f} s"
    if "Networks are NOT EQUIVALENT" in text:
        values = read_cex(stem + ".cex", inputs)
        if graph.evaluate(miter, values) != 1:
            return "fail", f"counterexample from ABC does not hold in the miter (see {stem}.cex)"
        return "cex", values
    return "fail", f"undecided after {elapsed:.1f} s (see {stem}.log)"


def read_cex(path, inputs):
    values = {}
    with open(path) as handle:
        for line in handle:
            if "@0=" in line:
                name, value = line.strip().rsplit("@0=", 1)
                values[name] = int(value)
    if set(values) != set(inputs):
        raise CheckError(f"counterexample in {path} gives {len(values)} of {len(inputs)} values")
    return values


# ============================================================================
# Register list
# ============================================================================

def read_points(path):
    registers = []
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = re.fullmatch(r"undecided registers\s+(.+)", line.strip())
            if not match:
                raise CheckError(f"unparsed line in {path}: {line.strip()}")
            registers += match.group(1).split()
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points")
    parser.add_argument("--registers", nargs="*", default=[])
    parser.add_argument("--reference", required=True)
    parser.add_argument("--odb")
    parser.add_argument("--netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="bwc")
    parser.add_argument("--flavors", default="LVT SLVT")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--seconds", type=int, default=1800)
    parser.add_argument("--conflicts", type=int, default=1000000)
    args = parser.parse_args()

    try:
        registers = list(args.registers)
        if args.points:
            registers += read_points(args.points)
        if not registers:
            raise CheckError("no registers to prove")
        if bool(args.odb) == bool(args.netlist):
            raise CheckError("give exactly one of --odb and --netlist")
        os.makedirs(args.work, exist_ok=True)
        for path in [args.reference, args.odb or args.netlist]:
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
    except (CheckError, OSError) as error:
        print(f"equiv points: cannot run: {error}")
        return 2

    proved = 0
    try:
        netlist = args.netlist
        if args.odb:
            netlist = os.path.join(args.work, "implementation.v")
            write_netlist(args.odb, netlist, args.work)
        paths = read_netlists([("reference", args.reference), ("implementation", netlist)], args)

        # Next states of both netlists in one graph
        graph = Graph()
        next_states = {name: {} for name in registers}
        for label in ("reference", "implementation"):
            design = Netlist(label, paths[label], args.top, graph)
            for name in registers:
                try:
                    next_states[name][label] = design.next_state(name)
                except CheckError as error:
                    next_states[name][label] = (None, str(error))
            del design

        for name in registers:
            (gold, gold_info), (gate, gate_info) = next_states[name]["reference"], next_states[name]["implementation"]
            if gold is None or gate is None:
                print(f"FAIL {name} {gold_info if gold is None else gate_info}")
                continue
            gold_inputs = {graph.names[var] for var in graph.cone(gold) if graph.left[var] is None}
            gate_inputs = {graph.names[var] for var in graph.cone(gate) if graph.left[var] is None}
            print(f"  {name}: reference {gold_info[0]} with {gold_info[2]} cells in its cone, "
                  f"implementation {gate_info[0]} with {gate_info[2]}")
            print(f"  {name}: {len(gold_inputs & gate_inputs)} free variables in both cones, "
                  f"{len(gold_inputs - gate_inputs)} in the reference only, {len(gate_inputs - gold_inputs)} "
                  f"in the implementation only")
            if gold_info[1] != gate_info[1]:
                print(f"FAIL {name} clock edges differ ({gold_info[1]}, {gate_info[1]})")
                continue
            verdict, detail = prove(graph, name, graph.xor(gold, gate), args.work, args.seconds, args.conflicts)
            if verdict == "pass":
                proved += 1
                print(f"PASS {name} proved equal ({detail})")
            elif verdict == "cex":
                ones = sorted(key for key, value in detail.items() if value)
                values = f"{len(ones)} of {len(detail)} free variables at 1" if ones else "every free variable at 0"
                listed = f": {' '.join(ones[:8])}{' ...' if len(ones) > 8 else ''}" if ones else ""
                print(f"FAIL {name} counterexample: next state {graph.evaluate(gold, detail)} in the reference, "
                      f"{graph.evaluate(gate, detail)} in the implementation, with {values}{listed}")
            else:
                print(f"FAIL {name} {detail}")
    except Exception as error:
        print(f"FAIL {' '.join(registers)} {type(error).__name__}: {error}")
        proved = 0

    print(f"equiv points: {proved} of {len(registers)} proved")
    return 0 if proved == len(registers) else 1


if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = []
    worker = threading.Thread(target=lambda: outcome.append(main()))
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 3)
