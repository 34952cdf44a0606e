#!/usr/bin/env python3
import argparse
import collections
import json
import subprocess
import sys
from pathlib import Path

# flops of the word-level netlist, and the ports besides D that their next state reads
FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe"}
CONTROL_PORTS = ("EN", "SRST", "ARST")

# pins of the memory macros that decide a write
MEMORY_WRITE_PINS = {"ce_in", "we_in", "addr_in", "wd_in", "wen_in", "waddr_in", "wdata_in", "wmask_in"}

# state and input bits up to which a next state is tried exhaustively
ENUMERATION_LIMIT = 10

# cells whose output bit i reads input bit i alone
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}


def read_design(arguments):
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    options = ["--ignore-assertions", "--no-implicit-memories", "--top", arguments.top]
    options += [f"-D{define}" for define in arguments.define]
    options += [f"--blackboxed-module {box}" for box in arguments.blackbox]
    script = [f"read_liberty -lib {lib}" for lib in arguments.lib]
    script += [
        f"read_slang {' '.join(options)} {' '.join(arguments.files)}",
        f"tee -q -o {work}/drivers.txt select -list c:$driver$*",
        "proc",
        "flatten",
        "opt",
        f"write_json {work}/netlist.json",
    ]
    (work / "read.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/yosys.log", "-s", f"{work}/read.ys"],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"yosys failed, see {work}/yosys.log")

    # the reader names each flop's driver cell after the variable it drives
    variables = {line.split("/$driver$", 1)[-1] for line in (work / "drivers.txt").read_text().split()}
    return json.loads((work / "netlist.json").read_text())["modules"][arguments.top], variables


def t_not(a):
    return None if a is None else 1 - a


def t_and(values):
    values = list(values)
    return 0 if 0 in values else (1 if None not in values else None)


def t_or(values):
    values = list(values)
    return 1 if 1 in values else (0 if None not in values else None)


def t_merge(values):
    values = set(values)
    return values.pop() if len(values) == 1 else None


class Design:
    def __init__(self, module, variables):
        self.cells = module["cells"]
        self.variables = variables
        for name, cell in self.cells.items():
            kind = cell["type"]
            stateful = any(word in kind for word in ("dff", "latch", "mem", "$sr", "$ff"))
            if kind.startswith("$") and kind not in FLOPS and stateful:
                sys.exit(f"FAIL: {name} is a {kind}, which this check does not read")
        self.names = collections.defaultdict(list)
        for net, entry in module["netnames"].items():
            if not entry["hide_name"]:
                for bit in entry["bits"]:
                    self.names[bit].append(net)

        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (name, port, index)

        # clock gates: black boxes that drive a flop's clock, with the pins that enable them
        clocks = set()
        for cell in self.cells.values():
            for port, bits in cell["connections"].items():
                if port == "CLK" and cell["type"] in FLOPS or port.lower().endswith("clk") and cell["type"][0] != "$":
                    clocks.add(bits[0])
        self.gate_clock = {}
        self.gate_enables = {}
        for bit in sorted(clocks, key=str):
            while bit in self.driver and not self.cells[self.driver[bit][0]]["type"].startswith("$"):
                name = self.driver[bit][0]
                cell = self.cells[name]
                inputs = {port: bits for port, bits in cell["connections"].items()
                          if cell["port_directions"][port] == "input"}
                clock = next(bits[0] for port, bits in inputs.items() if port.upper().startswith("CLK"))
                self.gate_clock[bit] = clock
                self.gate_enables[bit] = [bits[0] for port, bits in inputs.items() if bits[0] != clock]
                clocks.add(clock)
                bit = clock
        self.clocks = clocks
        self.gate_cells = {self.driver[bit][0] for bit in self.gate_clock}
        self.ports = module["ports"]

        # reset terms: outputs of flops with an asynchronous clear, named by their synchronizer
        self.terms = {}
        for cell in self.cells.values():
            if cell["type"] in ("$adff", "$adffe"):
                for bit in cell["connections"]["Q"]:
                    register = self.register(bit)
                    self.terms[bit] = register.rsplit(".", 1)[0] if "." in register else register
        self.cones = {}
        self.values = {}

    def register(self, bit):
        names = self.names.get(bit, [])
        for net in sorted(names):
            if net in self.variables:
                return net
        return min(names, key=lambda net: (net.count("."), net), default=f"bit {bit}")

    def sources(self, name, port, index):
        cell = self.cells[name]
        connections = cell["connections"]
        width = len(connections[port])
        if cell["type"] in BITWISE:
            found = []
            for source in ("A", "B"):
                bits = connections.get(source, [])
                found += [bits[index]] if len(bits) == width else bits
            return found
        if cell["type"] in ("$mux", "$pmux"):
            return [connections["A"][index]] + connections["B"][index::width] + connections["S"]
        return [bit for source, bits in connections.items()
                if cell["port_directions"][source] == "input" for bit in bits]

    # reset terms in the combinational fan-in of a bit
    def cone(self, bit):
        if isinstance(bit, str):
            return frozenset()
        if bit in self.terms:
            return frozenset([self.terms[bit]])
        if bit in self.cones:
            return self.cones[bit]
        self.cones[bit] = frozenset()
        found = frozenset()
        if bit in self.driver:
            name, port, index = self.driver[bit]
            if self.cells[name]["type"].startswith("$") and self.cells[name]["type"] not in FLOPS:
                for source in self.sources(name, port, index):
                    found |= self.cone(source)
        self.cones[bit] = found
        return found

    def gating_cone(self, clock):
        found = frozenset()
        while clock in self.gate_clock:
            for enable in self.gate_enables[clock]:
                found |= self.cone(enable)
            clock = self.gate_clock[clock]
        return found

    # three-valued value of a bit with one term asserted, the others released, and all other state unknown
    def value(self, bit, fixed, memo):
        if isinstance(bit, str):
            return {"0": 0, "1": 1}.get(bit)
        if bit in fixed:
            return fixed[bit]
        if bit in memo:
            return memo[bit]
        memo[bit] = None
        result = None
        if bit in self.driver:
            name, port, index = self.driver[bit]
            result = self.evaluate(self.cells[name], index, lambda source: self.value(source, fixed, memo))
        memo[bit] = result
        return result

    def evaluate(self, cell, index, get):
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell.get("parameters", {})

        def operand(port, position):
            bits = connections[port]
            if position < len(bits):
                return get(bits[position])
            return get(bits[-1]) if int(parameters.get(f"{port}_SIGNED", "0"), 2) else 0

        def bools(port):
            return t_or(get(bit) for bit in connections[port])

        if kind in ("$not", "$pos", "$buf"):
            a = operand("A", index)
            return t_not(a) if kind == "$not" else a
        if kind in ("$and", "$or", "$xor", "$xnor"):
            a, b = operand("A", index), operand("B", index)
            if kind == "$and":
                return t_and([a, b])
            if kind == "$or":
                return t_or([a, b])
            if a is None or b is None:
                return None
            return a ^ b if kind == "$xor" else 1 - (a ^ b)
        if kind == "$mux":
            select = get(connections["S"][0])
            inputs = [get(connections["A"][index]), get(connections["B"][index])]
            return t_merge(inputs) if select is None else inputs[select]
        if kind == "$pmux":
            width = len(connections["Y"])
            selects = [get(bit) for bit in connections["S"]]
            if selects.count(1) > 1:
                return None
            choices = [get(connections["B"][k * width + index]) for k, select in enumerate(selects) if select != 0]
            if 1 not in selects:
                choices.append(get(connections["A"][index]))
            return t_merge(choices)
        if index > 0 and kind in ("$logic_not", "$logic_and", "$logic_or", "$reduce_and", "$reduce_or",
                                  "$reduce_bool", "$eq", "$ne"):
            return 0
        if kind == "$logic_not":
            return t_not(bools("A"))
        if kind in ("$reduce_or", "$reduce_bool"):
            return bools("A")
        if kind == "$reduce_and":
            return t_and(get(bit) for bit in connections["A"])
        if kind == "$logic_and":
            return t_and([bools("A"), bools("B")])
        if kind == "$logic_or":
            return t_or([bools("A"), bools("B")])
        if kind in ("$eq", "$ne"):
            width = max(len(connections["A"]), len(connections["B"]))
            pairs = [(operand("A", k), operand("B", k)) for k in range(width)]
            if any(a is not None and b is not None and a != b for a, b in pairs):
                equal = 0
            elif all(a is not None and b is not None for a, b in pairs):
                equal = 1
            else:
                equal = None
            return equal if kind == "$eq" else t_not(equal)
        return None

    # next state of flop bit index, or None where it is not known
    def next_state(self, cell, index, get):
        connections = cell["connections"]
        parameters = cell["parameters"]

        def active(port):
            level = get(connections[port][0])
            return None if level is None else int(level == int(parameters[f"{port}_POLARITY"], 2))

        def reset_value(port):
            return {"0": 0, "1": 1}.get(parameters[f"{port}_VALUE"][::-1][index])

        held = get(connections["Q"][index])
        loaded = get(connections["D"][index])
        clock = connections["CLK"][0]
        edge = 1
        while clock in self.gate_clock:
            edge = t_and([edge, t_or(get(enable) for enable in self.gate_enables[clock])])
            clock = self.gate_clock[clock]

        def hold_or(state, enable):
            return state if enable == 1 else (held if enable == 0 else t_merge([state, held]))

        def reset_or(state, port):
            level = active(port)
            return reset_value(port) if level == 1 else (state if level == 0 else t_merge([reset_value(port), state]))

        kind = cell["type"]
        enable = active("EN") if "EN" in connections else 1
        if kind == "$sdffce":
            state = hold_or(reset_or(loaded, "SRST"), enable)
        else:
            state = hold_or(loaded, enable)
            if "SRST" in connections:
                state = reset_or(state, "SRST")
        state = hold_or(state, edge)
        if "ARST" in connections:
            state = reset_or(state, "ARST")
        return state

    # the state and inputs that a flop bit's next state reads, or None past the limit
    def leaves(self, cell, index, fixed, limit):
        connections = cell["connections"]
        pending = [connections["Q"][index], connections["D"][index]]
        pending += [bit for port in CONTROL_PORTS for bit in connections.get(port, [])]
        clock = connections["CLK"][0]
        while clock in self.gate_clock:
            pending += self.gate_enables[clock]
            clock = self.gate_clock[clock]
        found = set()
        seen = set()
        while pending:
            bit = pending.pop()
            if isinstance(bit, str) or bit in fixed or bit in seen:
                continue
            seen.add(bit)
            name = self.driver.get(bit, (None,))[0]
            if name and self.cells[name]["type"].startswith("$") and self.cells[name]["type"] not in FLOPS:
                pending += self.sources(*self.driver[bit])
            else:
                found.add(bit)
                if len(found) > limit:
                    return None
        return sorted(found)

    # the term clears the bit when, while it is asserted and the other terms are released, the bit's next
    # state is one constant; three-valued evaluation decides most bits, and a small cone is then tried
    # with every value of its state and inputs
    def clears(self, cell, index, term):
        fixed = {bit: int(name != term) for bit, name in self.terms.items()}
        memo = self.values.setdefault(term, {})
        if self.next_state(cell, index, lambda bit: self.value(bit, fixed, memo)) is not None:
            return True
        leaves = self.leaves(cell, index, fixed, ENUMERATION_LIMIT)
        if leaves is None:
            return False
        outcomes = set()
        for number in range(1 << len(leaves)):
            trial = dict(fixed)
            trial.update({bit: (number >> position) & 1 for position, bit in enumerate(leaves)})
            trial_memo = {}
            outcomes.add(self.next_state(cell, index, lambda bit: self.value(bit, trial, trial_memo)))
            if None in outcomes or len(outcomes) > 1:
                return False
        return True

    # a term sampled as it is, or inverted, by a register of its own gives the synchronous view
    def samples(self, cell, index, term):
        bit = cell["connections"]["D"][index]
        if bit in self.driver and self.cells[self.driver[bit][0]]["type"] in ("$not", "$logic_not"):
            bit = self.cells[self.driver[bit][0]]["connections"]["A"]
            bit = bit[0] if len(bit) == 1 else None
        others = self.gating_cone(cell["connections"]["CLK"][0])
        for port in ("EN", "SRST"):
            for source in cell["connections"].get(port, []):
                others |= self.cone(source)
        return self.terms.get(bit) == term and term not in others

    def crossings(self):
        for name, cell in sorted(self.cells.items()):
            connections = cell["connections"]
            if cell["type"] in FLOPS:
                shared = self.gating_cone(connections["CLK"][0])
                for port in CONTROL_PORTS:
                    for bit in connections.get(port, []):
                        shared |= self.cone(bit)
                for index, bit in enumerate(connections["Q"]):
                    for term in sorted(shared | self.cone(connections["D"][index])):
                        if not self.samples(cell, index, term) and not self.clears(cell, index, term):
                            yield self.register(bit), term
            elif MEMORY_WRITE_PINS & set(connections):
                found = frozenset()
                for port, bits in connections.items():
                    if port in MEMORY_WRITE_PINS:
                        for bit in bits:
                            found |= self.cone(bit)
                    elif bits[0] in self.clocks:
                        found |= self.gating_cone(bits[0])
                for term in sorted(found):
                    yield name, term
            elif not cell["type"].startswith("$") and name not in self.gate_cells:
                # a hardened block registers its inputs under resets of its own
                for port, bits in connections.items():
                    if cell["port_directions"][port] == "input" and bits[0] not in self.clocks:
                        for term in sorted(frozenset().union(*(self.cone(bit) for bit in bits))):
                            yield f"{name}.{port}", term

        # outputs are registered outside under other resets
        for port, entry in sorted(self.ports.items()):
            if entry["direction"] == "output":
                for term in sorted(frozenset().union(*(self.cone(bit) for bit in entry["bits"]))):
                    yield f"output {port}", term


def main():
    parser = argparse.ArgumentParser(description="reset synchronizer outputs that reach state they do not clear")
    parser.add_argument("--top", required=True)
    parser.add_argument("--label")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    label = arguments.label or arguments.top

    sys.setrecursionlimit(100000)
    design = Design(*read_design(arguments))
    synchronizers = sorted(set(design.terms.values()))
    if not synchronizers:
        print(f"FAIL {label}: no reset synchronizer found")
        return 1
    print(f"{label}: reset terms of {', '.join(synchronizers)}")

    violations = sorted(set(design.crossings()))
    for register, term in violations:
        print(f"violation: {register} reads {term}")
    if violations:
        print(f"FAIL {label}: {len(violations)} violation{'s' if len(violations) > 1 else ''}")
        return 1
    print(f"PASS {label}: no violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
