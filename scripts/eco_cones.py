#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_PINS = {"SE", "SI"}
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
FAMILY = re.compile(r"x[0-9]+(p[0-9]+)?f?(DC)?_ASAP7_75t_(R|L|SL)$")
SIGNATURE_BITS = 8192
BLOCK_BITS = 512


def odb_name(token):
    # escaped Verilog names keep their brackets escaped in the database, bit selects do not
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def base_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


def family(master):
    return FAMILY.sub("", master)


# liberty: directions, output functions and which cells hold state
class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle.read())

    def read(self, text):
        starts = [match for match in re.finditer(r'\bcell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = {"pins": {}, "functions": {}, "sequential": False}
            cell["sequential"] = bool(re.search(r"\b(ff|latch|statetable)\s*\(|state_function", body))
            groups = list(re.finditer(r'\b(pin|bus)\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{', body))
            for position, group in enumerate(groups):
                stop = groups[position + 1].start() if position + 1 < len(groups) else len(body)
                part = body[group.end():stop]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", part)
                if direction:
                    cell["pins"][group.group(2)] = direction.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', part)
                if function:
                    cell["functions"][group.group(2)] = function.group(1)
            self.cells[match.group(1)] = cell


class CellFunction:
    def __init__(self, cell):
        self.inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
        self.outputs = {}
        for pin, text in cell["functions"].items():
            expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
            for name in sorted(self.inputs, key=len, reverse=True):
                expression = re.sub(r"\b%s\b" % re.escape(name), "v_%s" % name, expression)
            if re.search(r"\b(?!v_)[A-Za-z_]\w*", expression):
                raise ValueError("function of %s not understood: %s" % (pin, text))
            self.outputs[pin] = compile(expression.strip(), pin, "eval")
        self.tables = {}
        self.groups = {}
        count = len(self.inputs)
        width = 1 << count
        mask = (1 << width) - 1
        patterns = {}
        for position, name in enumerate(self.inputs):
            bits = 0
            for row in range(width):
                if (row >> position) & 1:
                    bits |= 1 << row
            patterns[name] = bits
        for pin in self.outputs:
            self.tables[pin] = self.evaluate(pin, patterns, mask)
            self.groups[pin] = self.symmetric_groups(pin, patterns, mask)

    def evaluate(self, pin, values, mask):
        scope = {"v_" + name: values[name] for name in self.inputs}
        return eval(self.outputs[pin], {}, scope) & mask

    def symmetric_groups(self, pin, patterns, mask):
        table = self.tables[pin]
        groups = []
        for name in self.inputs:
            for group in groups:
                swapped = dict(patterns)
                swapped[name], swapped[group[0]] = patterns[group[0]], patterns[name]
                if self.evaluate(pin, swapped, mask) == table:
                    group.append(name)
                    break
            else:
                groups.append([name])
        return groups


# flat netlist as synthesis and the router write it
class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(Path(path).read_text())

    def read(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statements = self.statements(text)
        buses = {}
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                match = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
                names = [name.strip() for name in match.group(5).split(",") if name.strip()]
                for name in names:
                    name = odb_name(name)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = ["%s[%d]" % (name, bit) for bit in range(max(high, low), min(high, low) - 1, -1)]
                        buses[name] = bits
                    else:
                        bits = [name]
                    if match.group(1) != "wire":
                        for bit in bits:
                            self.ports[bit] = match.group(1)
            elif words[0] == "assign":
                match = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
                left = self.expand(match.group(1), buses)
                right = self.expand(match.group(2), buses)
                for target, source in zip(left, right):
                    name = "assign_%s" % target
                    self.instances[name] = {"master": "assign", "pins": {"A": source, "Y": target}}
            elif words[0] in ("module", "endmodule"):
                continue
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise ValueError("statement not understood in %s: %s" % (self.path, statement[:80]))
                master, name, body = match.group(1), odb_name(match.group(2)), match.group(3)
                pins = {}
                for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body, re.S):
                    bits = self.expand(value, buses)
                    if len(bits) == 1 and not value.strip().startswith("{"):
                        pins[pin] = bits[0]
                    else:
                        for position, bit in enumerate(bits):
                            pins["%s[%d]" % (pin, len(bits) - 1 - position)] = bit
                self.instances[name] = {"master": master, "pins": pins}
        for name, instance in self.instances.items():
            for pin, net in instance["pins"].items():
                if net is None:
                    continue
                if self.direction(instance["master"], pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))

    @staticmethod
    def statements(text):
        statements = []
        current = []
        for character in text:
            if character == ";":
                statements.append("".join(current).strip())
                current = []
            else:
                current.append(character)
        return statements

    @staticmethod
    def expand(value, buses):
        value = value.strip()
        if not value:
            return [None]
        if value.startswith("{"):
            bits = []
            for part in re.findall(r"\\\S+|[^,\s{}]+", value[1:-1]):
                bits.extend(Netlist.expand(part, buses))
            return bits
        constant = re.fullmatch(r"(\d+)'b([01]+)", value)
        if constant:
            return ["1'b%s" % bit for bit in constant.group(2)]
        if value.startswith("\\"):
            return [odb_name(value)]
        select = re.fullmatch(r"(\S+?)\s*\[\s*(\d+)\s*\]", value)
        if select:
            return ["%s[%s]" % (select.group(1), select.group(2))]
        if value in buses:
            return list(buses[value])
        return [value]

    def direction(self, master, pin):
        if master == "assign":
            return "output" if pin == "Y" else "input"
        cell = self.library.cells.get(master)
        if cell is None:
            raise ValueError("no Liberty view of %s" % master)
        bus = pin.split("[")[0]
        return cell["pins"].get(pin, cell["pins"].get(bus, "input"))

    def kind(self, name):
        if name == "port":
            return "port"
        master = self.instances[name]["master"]
        if master == "assign":
            return "buffer"
        cell = self.library.cells.get(master)
        if cell is None:
            return "physical"
        if cell["sequential"] or not cell["functions"]:
            return "state"
        if master.startswith("TIEHI"):
            return "one"
        if master.startswith("TIELO"):
            return "zero"
        return "logic"


# structural keys of nets: buffers are transparent, inverter pairs cancel, sizes and threshold
# voltages do not count, and the inputs of symmetric pins are taken in sorted order
class Structure:
    def __init__(self, netlist, functions, inverted):
        self.netlist = netlist
        self.functions = functions
        self.inverted = inverted
        self.keys = {}

    def digest(self, *parts):
        return hashlib.blake2b(repr(parts).encode(), digest_size=12).hexdigest()

    def invert(self, key):
        if key in self.inverted:
            return self.inverted[key]
        result = self.digest("not", key)
        self.inverted[result] = key
        self.inverted[key] = result
        return result

    def key(self, net):
        if net in self.keys:
            return self.keys[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            pending = self.pending_inputs(current)
            if pending:
                stack.extend(pending)
                continue
            self.keys[current] = self.compute(current)
            stack.pop()
        return self.keys[net]

    def pending_inputs(self, net):
        source = self.source(net)
        if source is None or source[0] != "logic":
            return []
        _, name, pin = source
        instance = self.netlist.instances[name]
        return [instance["pins"].get(input_pin) for input_pin in self.inputs_of(instance)
                if instance["pins"].get(input_pin) is not None and instance["pins"].get(input_pin) not in self.keys]

    def inputs_of(self, instance):
        if instance["master"] == "assign":
            return ["A"]
        return self.functions[instance["master"]].inputs

    def source(self, net):
        if net is None:
            return ("open",)
        if net.startswith("1'b"):
            return ("constant", net[3:])
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("open", net)
        name, pin = driver
        kind = self.netlist.kind(name)
        if kind == "port":
            return ("port", pin)
        if kind in ("one", "zero"):
            return ("constant", "1" if kind == "one" else "0")
        if kind == "state":
            return ("state", name, pin)
        return ("logic", name, pin)

    def compute(self, net):
        source = self.source(net)
        if source[0] == "port":
            return self.digest("port", source[1])
        if source[0] == "constant":
            return self.digest("constant", source[1])
        if source[0] == "open":
            return self.digest("open")
        if source[0] == "state":
            _, name, pin = source
            return self.digest("state", base_name(name), pin)
        _, name, pin = source
        instance = self.netlist.instances[name]
        if instance["master"] == "assign":
            return self.keys[instance["pins"]["A"]]
        function = self.functions[instance["master"]]
        table = function.tables[pin]
        inputs = {input_pin: self.keys[instance["pins"][input_pin]] if instance["pins"].get(input_pin) is not None
                  else self.digest("open") for input_pin in function.inputs}
        if len(function.inputs) == 1:
            if table == 0b10:
                return inputs[function.inputs[0]]
            if table == 0b01:
                return self.invert(inputs[function.inputs[0]])
        groups = tuple(tuple(sorted(inputs[member] for member in group)) for group in function.groups[pin])
        return self.digest("logic", len(function.inputs), table, groups)


# functional signatures from random values at every start point, to tell real changes from restructured cones
class Simulation:
    def __init__(self, netlist, functions, seed_values):
        self.netlist = netlist
        self.functions = functions
        self.seed_values = seed_values
        self.values = {}
        self.mask = (1 << SIGNATURE_BITS) - 1

    def start_value(self, key):
        # blocks of even and of skewed values, so that carries, compares and rare enables also get exercised
        if key not in self.seed_values:
            draw = random.Random(key)
            value = 0
            for block in range(SIGNATURE_BITS // BLOCK_BITS):
                words = [draw.getrandbits(BLOCK_BITS) for _ in range(4)]
                skew = "even" if block < 4 else draw.choice(("rare", "low", "high", "frequent"))
                if skew == "even":
                    bits = words[0]
                elif skew == "rare":
                    bits = words[0] & words[1] & words[2] & words[3]
                elif skew == "low":
                    bits = words[0] & words[1]
                elif skew == "high":
                    bits = words[0] | words[1]
                else:
                    bits = words[0] | words[1] | words[2] | words[3]
                value |= bits << (block * BLOCK_BITS)
            self.seed_values[key] = value
        return self.seed_values[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            needed = []
            source = self.leaf(current)
            if source is None:
                name, pin = self.netlist.driver[current]
                instance = self.netlist.instances[name]
                inputs = ["A"] if instance["master"] == "assign" else self.functions[instance["master"]].inputs
                needed = [instance["pins"].get(input_pin) for input_pin in inputs
                          if instance["pins"].get(input_pin) is not None and instance["pins"].get(input_pin) not in self.values]
            if needed:
                stack.extend(needed)
                continue
            self.values[current] = source if source is not None else self.gate(current)
            stack.pop()
        return self.values[net]

    def leaf(self, net):
        if net is None:
            return 0
        if net.startswith("1'b"):
            return self.mask if net[3:] == "1" else 0
        driver = self.netlist.driver.get(net)
        if driver is None:
            return 0
        name, pin = driver
        kind = self.netlist.kind(name)
        if kind == "port":
            return 0 if pin == "scan_en" else self.start_value("port " + pin)
        if kind == "one":
            return self.mask
        if kind == "zero":
            return 0
        if kind == "state":
            return self.start_value("state %s %s" % (base_name(name), pin))
        return None

    def gate(self, net):
        name, pin = self.netlist.driver[net]
        instance = self.netlist.instances[name]
        if instance["master"] == "assign":
            return self.values[instance["pins"]["A"]]
        function = self.functions[instance["master"]]
        values = {input_pin: self.values.get(instance["pins"].get(input_pin), 0) for input_pin in function.inputs}
        return function.evaluate(pin, values, self.mask)


def endpoints(netlist):
    # register and macro inputs but the scan pins, and output ports; each by the register's name without its
    # type suffix, since registers keep their names from one synthesis to the next
    points = {}
    for name, instance in netlist.instances.items():
        if instance["master"] == "assign" or netlist.kind(name) != "state":
            continue
        scan = instance["master"].startswith("SDF")
        for pin, net in instance["pins"].items():
            if netlist.direction(instance["master"], pin) == "output":
                continue
            if scan and pin in SCAN_PINS:
                continue
            points[("pin", base_name(name), pin)] = (name, pin, net)
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port)] = ("port", port, port)
    return points


# placement of the routed database, from its DEF
def read_placement(path):
    places = {}
    masters = {}
    pins = {}
    units = 1000
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "PINS":
                section = "pins"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                section = None
            elif section == "components" and words[0] == "-":
                name, master = words[1], words[2]
                masters[name] = master
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[name] = (int(match.group(1)) / units, int(match.group(2)) / units)
            elif section == "pins" and words[0] == "-":
                current = words[1]
            elif section == "pins" and "PLACED" in words or section == "pins" and "FIXED" in words:
                match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                if match:
                    pins[current] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return places, masters, pins


class Patch:
    def __init__(self, args):
        self.library = Library(args.liberty)
        self.functions = {}
        for master, cell in self.library.cells.items():
            if cell["functions"] and not cell["sequential"]:
                self.functions[master] = CellFunction(cell)
        self.old = Netlist(args.frozen, self.library)
        self.new = Netlist(args.patched, self.library)
        self.layout = Netlist(args.layout, self.library)
        self.layout_bases = {base_name(name): name for name in self.layout.instances}
        self.places, self.masters, self.pin_places = read_placement(args.def_file)
        inverted = {}
        self.old_keys = Structure(self.old, self.functions, inverted)
        self.new_keys = Structure(self.new, self.functions, inverted)
        self.layout_keys = Structure(self.layout, self.functions, inverted)
        seeds = {}
        self.old_values = Simulation(self.old, self.functions, seeds)
        self.new_values = Simulation(self.new, self.functions, seeds)
        self.layout_values = Simulation(self.layout, self.functions, seeds)
        self.spare_radius = args.spare_radius
        self.nets_of_new = {}

    # Changed end points are those whose cone computes another function over the same start points, or that only
    # the patched netlist has. Synthesis restructures cones that did not change, so structure alone flags thousands.
    # Random values catch every change that a random state shows; one that they miss fails the equivalence check.
    def compare(self):
        old_points = endpoints(self.old)
        new_points = endpoints(self.new)
        self.changed = []
        self.added = []
        self.dropped = sorted(set(old_points) - set(new_points))
        self.restructured = 0
        for key in sorted(new_points):
            name, pin, net = new_points[key]
            if key not in old_points:
                self.added.append(key)
                self.changed.append(key)
                continue
            old_net = old_points[key][2]
            if self.new_values.value(net) != self.old_values.value(old_net):
                self.changed.append(key)
            elif self.new_keys.key(net) != self.old_keys.key(old_net):
                self.restructured += 1
        self.new_points = new_points
        self.layout_points = endpoints(self.layout)

    def build_index(self):
        # every net of the layout by structure and by signature, the unbuffered driver first and a port's own net
        # last; a signature counts only where it is well mixed, since nearly constant nets match by chance
        self.index = defaultdict(list)
        self.signatures = defaultdict(list)
        self.clock_nets = set()
        for name, instance in self.layout.instances.items():
            if instance["master"] != "assign" and self.layout.kind(name) == "state":
                net = instance["pins"].get("CLK")
                if net:
                    self.clock_nets.add(net)
        for net in list(self.layout.driver):
            if net in self.clock_nets:
                continue
            driver = self.layout.driver[net]
            if driver[0] == "port":
                rank = 2
            else:
                function = self.functions.get(self.layout.instances[driver[0]]["master"])
                rank = 1 if function and len(function.inputs) == 1 and function.tables[driver[1]] == 0b10 else 0
            self.index[self.layout_keys.key(net)].append((rank, net))
            value = self.layout_values.value(net)
            if self.mixed(value):
                self.signatures[value].append((rank, net))
        for table in (self.index, self.signatures):
            for key in table:
                table[key].sort()

    @staticmethod
    def mixed(value):
        ones = bin(value).count("1")
        return SIGNATURE_BITS // 16 < ones < SIGNATURE_BITS - SIGNATURE_BITS // 16

    def generate(self):
        self.build_index()
        self.cells = {}
        self.nets = {}
        self.reused = set()
        self.new_registers = {}
        # an end point whose layout cone already computes the new function stays as it is
        self.already = []
        self.patched = []
        for key in self.changed:
            name, pin, net = self.new_points[key]
            layout = self.layout_points.get(key)
            if layout and layout[2] is not None and self.layout_values.value(layout[2]) == self.new_values.value(net):
                self.already.append(key)
            else:
                self.patched.append(key)
        for key in list(self.patched):
            name, pin, net = self.new_points[key]
            if key[0] == "pin" and self.layout_instance(key[1]) is None:
                self.register(name)
                if pin == "CLK":
                    self.patched.remove(key)
            elif key[0] == "pin" and pin in ("CLK", "GCLK"):
                raise SystemExit("the clock of %s changes, which this flow does not patch" % name)
        self.sinks = []
        for key in self.patched:
            name, pin, net = self.new_points[key]
            source = self.realize(net)
            self.sinks.append((key, source))
        new_bases = {base_name(name) for name in self.new.instances}
        self.dropped_registers = sorted({self.layout_instance(key[1]) for key in self.dropped
                                         if key[0] == "pin" and key[1] not in new_bases
                                         and self.layout_instance(key[1]) is not None})
        self.estimate_places()
        self.assign_spares()

    def layout_instance(self, base):
        return self.layout_bases.get(base)

    def register(self, name):
        if name in self.new_registers:
            return self.new_registers[name]
        instance = self.new.instances[name]
        match = re.fullmatch(r"DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)", instance["master"])
        if not match:
            raise SystemExit("new register %s is a %s, which has no scan twin" % (name, instance["master"]))
        output = "eco_net_%d" % len(self.nets)
        self.nets[output] = {"driver": (name, "QN")}
        self.new_registers[name] = {"master": "SDFHx%s_ASAP7_75t_%s" % match.groups(), "output": output,
                                    "clock_key": self.new_keys.key(instance["pins"]["CLK"])}
        return self.new_registers[name]

    def realize(self, net):
        # a net of the new netlist in the layout: an existing net of the same structure or signature, its
        # complement through a new inverter, else a copy of its driver
        if net in self.nets_of_new:
            return self.nets_of_new[net]
        candidates = self.index.get(self.new_keys.key(net))
        value = self.new_values.value(net)
        if not candidates and self.mixed(value):
            candidates = self.signatures.get(value)
        if candidates:
            result = ("layout", candidates[0][1])
            self.reused.add(candidates[0][1])
            self.nets_of_new[net] = result
            return result
        inverted = self.signatures.get(~value & self.new_values.mask) if self.mixed(value) else None
        if inverted:
            self.reused.add(inverted[0][1])
            cell = self.copy_cell(("inverter", inverted[0][1]), "INVx1_ASAP7_75t_R", {}, "Y",
                                  {"A": ("layout", inverted[0][1])})
            result = ("new", cell["outputs"]["Y"])
            self.nets_of_new[net] = result
            return result
        source = self.new_keys.source(net)
        if source[0] == "state":
            _, name, pin = source
            if name in self.new_registers:
                result = ("new", self.new_registers[name]["output"])
            else:
                layout_name = self.layout_instance(base_name(name))
                if layout_name is None:
                    raise SystemExit("start point %s is in neither layout nor patch" % name)
                result = ("pin", layout_name, pin)
            self.nets_of_new[net] = result
            return result
        if source[0] in ("port", "open"):
            raise SystemExit("net %s of the patched netlist has no place in the layout" % net)
        driver = self.new.driver.get(net)
        if source[0] == "constant":
            master = "TIEHIx1_ASAP7_75t_R" if source[1] == "1" else "TIELOx1_ASAP7_75t_R"
            pin = "H" if source[1] == "1" else "L"
            cell = self.copy_cell(("constant", source[1], net), master, {}, pin)
        else:
            name, pin = driver
            instance = self.new.instances[name]
            cell = self.copy_cell(name, instance["master"], instance["pins"], pin)
        result = ("new", cell["outputs"][pin])
        self.nets_of_new[net] = result
        return result

    def copy_cell(self, origin, master, pins, output_pin, sources=None):
        if origin in self.cells:
            return self.cells[origin]
        name = "eco_cell_%d" % len(self.cells)
        cell = {"name": name, "master": master, "inputs": {}, "outputs": {}, "origin": origin}
        self.cells[origin] = cell
        if master == "assign":
            raise SystemExit("an assignment in the cone of the patched netlist is not copied")
        function = self.functions[master]
        for pin in function.outputs:
            if pin == output_pin or pins.get(pin) is not None and pins.get(pin) in self.new.loads:
                output = "eco_net_%d" % len(self.nets)
                self.nets[output] = {"driver": (name, pin)}
                cell["outputs"][pin] = output
                if pins.get(pin) is not None:
                    self.nets_of_new[pins[pin]] = ("new", output)
        for pin in function.inputs:
            if sources:
                cell["inputs"][pin] = sources[pin]
            else:
                cell["inputs"][pin] = self.realize(pins[pin]) if pins.get(pin) is not None else None
        return cell

    # places: each new cell at the mean of what it connects to, new cells included, in a few rounds
    def anchor(self, source):
        kind = source[0]
        if kind == "layout":
            driver = self.layout.driver.get(source[1])
            if driver and driver[0] == "port":
                return self.pin_places.get(source[1])
            return self.places.get(driver[0]) if driver else None
        if kind == "pin":
            return self.places.get(source[1])
        return None

    def estimate_places(self):
        links = defaultdict(list)
        fixed = defaultdict(list)
        owner = {}
        for cell in self.cells.values():
            for output in cell["outputs"].values():
                owner[output] = cell["name"]
        for name, register in self.new_registers.items():
            owner[register["output"]] = name
        by_name = {cell["name"]: cell for cell in self.cells.values()}
        for cell in self.cells.values():
            for source in cell["inputs"].values():
                if source is None:
                    continue
                if source[0] == "new":
                    links[cell["name"]].append(owner[source[1]])
                    links[owner[source[1]]].append(cell["name"])
                else:
                    place = self.anchor(source)
                    if place:
                        fixed[cell["name"]].append(place)
        for key, source in self.sinks:
            sink_name = self.sink_owner(key)
            sink_place = self.places.get(sink_name) if sink_name else self.pin_places.get(key[-1])
            if source[0] == "new":
                if key[0] == "pin" and self.layout_instance(key[1]) is None:
                    links[owner[source[1]]].append(self.new_points[key][0])
                    links[self.new_points[key][0]].append(owner[source[1]])
                elif sink_place:
                    fixed[owner[source[1]]].append(sink_place)
        movable = list(by_name) + list(self.new_registers)
        everything = [place for places in fixed.values() for place in places]
        centre = (sum(x for x, y in everything) / len(everything), sum(y for x, y in everything) / len(everything)) \
            if everything else (0.0, 0.0)
        self.estimates = {name: centre for name in movable}
        for _ in range(60):
            for name in movable:
                points = fixed[name] + [self.estimates[other] for other in links[name]]
                if points:
                    self.estimates[name] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    def sink_owner(self, key):
        if key[0] == "pin":
            return self.layout_instance(key[1])
        return None

    def assign_spares(self):
        spares = []
        for name, master in self.masters.items():
            if re.fullmatch(r"spare_\d+_\d+", name):
                spares.append((name, master))
        self.spares_used = {}
        free = {name: master for name, master in spares}
        for cell in sorted(self.cells.values(), key=lambda cell: cell["name"]):
            place = self.estimates[cell["name"]]
            best = None
            for name, master in free.items():
                if family(master) != family(cell["master"]):
                    continue
                if set(self.library.cells[master]["pins"]) != set(self.library.cells[cell["master"]]["pins"]):
                    continue
                spot = self.places[name]
                distance = abs(spot[0] - place[0]) + abs(spot[1] - place[1])
                if distance <= self.spare_radius and (best is None or distance < best[0]):
                    best = (distance, name)
            if best:
                cell["spare"] = best[1]
                self.spares_used[best[1]] = cell["name"]
                del free[best[1]]

    # the edit script, in the procedures of flow/eco/edit.tcl
    def net_reference(self, source):
        if source is None:
            return "{}"
        if source[0] == "layout":
            return "[eco_net {%s}]" % source[1]
        if source[0] == "pin":
            return "[eco_output_net {%s} %s]" % (source[1], source[2])
        return "[eco_net {%s}]" % source[1]

    def write_tcl(self, path):
        lines = []
        names = {}
        for cell in self.cells.values():
            names[cell["name"]] = cell.get("spare", cell["name"])

        lines.append("# new nets")
        for net in self.nets:
            lines.append("eco_new_net {%s}" % net)
        lines.append("")

        lines.append("# new registers, each on the clock leaf, scan enable and chain of its nearest like register")
        for name, register in sorted(self.new_registers.items()):
            x, y = self.estimates[name]
            neighbour = self.nearest_register(register["clock_key"], (x, y))
            lines.append("eco_register {%s} %s %.3f %.3f {%s} {%s}" % (name, register["master"], x, y, neighbour,
                                                                      register["output"]))
        lines.append("")

        lines.append("# copied cells, spares first")
        for cell in sorted(self.cells.values(), key=lambda cell: (not cell.get("spare"), cell["name"])):
            x, y = self.estimates[cell["name"]]
            if cell.get("spare"):
                lines.append("eco_use_spare {%s}" % cell["spare"])
            else:
                lines.append("eco_cell {%s} %s %.3f %.3f" % (cell["name"], cell["master"], x, y))
            instance = names[cell["name"]]
            for pin, output in sorted(cell["outputs"].items()):
                lines.append("eco_connect {%s} %s [eco_net {%s}]" % (instance, pin, output))
            for pin, source in sorted(cell["inputs"].items()):
                if source is not None:
                    lines.append("eco_connect {%s} %s %s" % (instance, pin, self.net_reference(source)))
        lines.append("")

        lines.append("# registers that the patched netlist no longer has")
        for name in self.dropped_registers:
            lines.append("eco_drop_register {%s}" % name)
        lines.append("")

        lines.append("# changed end points take their new cones")
        for key, source in self.sinks:
            reference = self.net_reference(source)
            if key[0] == "port":
                lines.append("eco_port_sink {%s} %s" % (key[1], reference))
                continue
            register = self.layout_instance(key[1])
            if register is None:
                register = self.new_points[key][0]
            lines.append("eco_sink {%s} %s %s" % (register, key[2], reference))
        lines.append("")
        Path(path).write_text("\n".join(lines) + "\n")

    def nearest_register(self, clock_key, place):
        best = None
        for name, instance in self.layout.instances.items():
            if not instance["master"].startswith("SDFH"):
                continue
            if self.layout_keys.key(instance["pins"].get("CLK")) != clock_key:
                continue
            spot = self.places.get(name)
            if spot is None:
                continue
            distance = abs(spot[0] - place[0]) + abs(spot[1] - place[1])
            if best is None or distance < best[0]:
                best = (distance, name)
        if best is None:
            raise SystemExit("no register of the same clock in the layout")
        return best[1]

    def write_report(self, path):
        def label(key):
            return key[1] if key[0] == "port" else "%s/%s" % (key[1], key[2])

        lines = ["cone comparison of %s and %s" % (self.old.path, self.new.path), ""]
        by_register = defaultdict(list)
        for key in self.changed:
            by_register[label(key).rsplit("/", 1)[0]].append(key)
        lines.append("changed end points: %d, of %d registers and ports" % (len(self.changed), len(by_register)))
        for register in sorted(by_register):
            keys = by_register[register]
            note = " (new)" if any(key in self.added for key in keys) else ""
            pins = ",".join(key[2] if key[0] == "pin" else "port" for key in keys)
            lines.append("  %-60s %s%s" % (register, pins, note))
        lines.append("end points of the same function but another structure, left as they are: %d" % self.restructured)
        lines.append("end points that only the frozen netlist has: %d" % len(self.dropped))
        for key in self.dropped:
            lines.append("  " + label(key))
        lines.append("end points whose layout cone computes the new function already: %d" % len(self.already))
        for key in self.already:
            lines.append("  " + label(key))
        lines.append("")
        lines.append("registers taken out, since the patched netlist has none of their name: %d"
                     % len(self.dropped_registers))
        for name in self.dropped_registers:
            lines.append("  " + name)
        lines.append("new registers: %d" % len(self.new_registers))
        for name in sorted(self.new_registers):
            lines.append("  " + name)
        lines.append("copied cells: %d, %d of them spares" % (len(self.cells), len(self.spares_used)))
        usage = defaultdict(int)
        for cell in self.cells.values():
            usage[family(cell["master"])] += 1
        lines.append("  " + " ".join("%s %d" % (name, count) for name, count in sorted(usage.items())))
        for spare, cell in sorted(self.spares_used.items()):
            lines.append("  spare %s serves as %s" % (spare, cell))
        lines.append("layout nets read by the new cones: %d" % len(self.reused))
        Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spare-radius", type=float, default=15.0, help="microns")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    patch = Patch(args)
    patch.compare()
    if not patch.changed:
        raise SystemExit("the two netlists have the same cones: nothing to patch")
    patch.generate()
    patch.write_tcl(args.tcl)
    patch.write_report(args.report)
    print(Path(args.report).read_text(), end="")


if __name__ == "__main__":
    main()
