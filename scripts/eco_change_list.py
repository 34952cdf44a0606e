#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

FILL_MASTER = re.compile(r"(FILLER|DECAP)")
SPARE_NAME = re.compile(r"spare_\d+_\d+")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TOP_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
KEPT_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "BLOCKAGES", "SLOTS",
                 "FILLS", "GROUPS", "SCANCHAINS", "SPECIALNETS"}
PARSED_SECTIONS = {"COMPONENTS", "PINS", "NETS"}


class InputError(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError("cannot read the %s %s: %s" % (what, path, error.strerror))


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.header = []
        self.kept = defaultdict(list)
        self.cells = {}
        self.pins = {}
        self.nets = {}
        self.read(read_text(path, "DEF"))
        self.pin_nets = defaultdict(dict)
        for net, (connections, _, _) in self.nets.items():
            for instance, pin in connections:
                if instance not in self.cells and instance not in ("PIN", "*"):
                    raise InputError("%s: net %s names %s, which is no component" % (path, net, instance))
                self.pin_nets[instance][pin] = net

    def error(self, number, message, line=""):
        text = "%s:%d: %s" % (self.path, number, message)
        if line:
            text += ": " + line.strip()[:100]
        raise InputError(text)

    def read(self, text):
        lines = text.splitlines()
        section = None
        declared = 0
        statement = []
        start = 0
        count = 0
        ended = False
        for number, line in enumerate(lines, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if ended:
                self.error(number, "text after END DESIGN", line)

            # statements of a section that is read
            if section in PARSED_SECTIONS:
                if not statement and stripped == "END " + section:
                    if count != declared:
                        self.error(number, "%s declares %d statements and holds %d" % (section, declared, count))
                    section = None
                    continue
                if statement and stripped.startswith("- "):
                    self.error(start, "%s statement not understood, it ends without ';'" % section, " ".join(statement))
                if not statement and not stripped.startswith("- "):
                    self.error(number, "%s line not understood" % section, line)
                if not statement:
                    start = number
                statement.append(stripped)
                if stripped.endswith(";"):
                    self.statement(section, " ".join(statement), start)
                    statement = []
                    count += 1
                continue

            # sections kept as text, compared whole
            if section is not None:
                if stripped == "END " + section:
                    section = None
                else:
                    self.kept[section].append(" ".join(stripped.split()))
                continue

            words = stripped.split()
            keyword = words[0]
            if keyword in PARSED_SECTIONS or keyword in KEPT_SECTIONS:
                if keyword in PARSED_SECTIONS and (len(words) != 3 or not words[1].isdigit() or words[2] != ";"):
                    self.error(number, "%s header not understood" % keyword, line)
                section = keyword
                declared = int(words[1]) if keyword in PARSED_SECTIONS else 0
                count = 0
                if keyword in self.kept:
                    self.error(number, "second %s section" % keyword)
                self.kept[keyword].append(" ".join(words))
            elif stripped == "END DESIGN":
                ended = True
            elif keyword in TOP_STATEMENTS and stripped.endswith(";"):
                self.header.append(" ".join(words))
                if keyword == "DESIGN":
                    self.design = words[1]
                if keyword == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                        self.error(number, "UNITS line not understood", line)
                    self.units = int(words[3])
            else:
                self.error(number, "DEF line not understood", line)
        if section is not None or statement:
            raise InputError("%s: ends inside %s" % (self.path, section))
        if not ended:
            raise InputError("%s: no END DESIGN, the file is cut short" % self.path)
        for needed in ("COMPONENTS", "NETS"):
            if needed not in self.kept:
                raise InputError("%s: no %s section" % (self.path, needed))
        if self.units is None:
            raise InputError("%s: no UNITS DISTANCE MICRONS line" % self.path)

    def statement(self, section, text, number):
        tokens = text.split()
        if tokens[-1] != ";" and tokens[-1].endswith(";"):
            tokens[-1:] = [tokens[-1][:-1], ";"]
        if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
            self.error(number, "%s statement not understood" % section, text)
        if section == "COMPONENTS":
            self.component(tokens, number, text)
        elif section == "PINS":
            self.pins[tokens[1]] = " ".join(tokens)
        else:
            self.net(tokens, number, text)

    def component(self, tokens, number, text):
        name, master = tokens[1], tokens[2]
        if name in self.cells:
            self.error(number, "component %s given twice" % name)
        status, place, orient = "UNPLACED", None, None
        index = 3
        try:
            while tokens[index] != ";":
                if tokens[index] != "+":
                    raise ValueError
                keyword = tokens[index + 1]
                index += 2
                if keyword in ("PLACED", "FIXED", "COVER"):
                    if tokens[index] != "(" or tokens[index + 3] != ")" or tokens[index + 4] not in ORIENTS:
                        raise ValueError
                    status, place, orient = keyword, (int(tokens[index + 1]), int(tokens[index + 2])), tokens[index + 4]
                    index += 5
                elif keyword == "UNPLACED":
                    status = keyword
                elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                    index += 1
                elif keyword == "HALO":
                    index += 5 if tokens[index] == "SOFT" else 4
                elif keyword == "ROUTEHALO":
                    index += 3
                else:
                    raise ValueError
        except (ValueError, IndexError):
            self.error(number, "COMPONENTS statement not understood", text)
        self.cells[name] = (master, status, place, orient)

    def net(self, tokens, number, text):
        name = tokens[1]
        if name in self.nets:
            self.error(number, "net %s given twice" % name)
        connections = []
        wires = []
        length = 0
        index = 2
        try:
            while tokens[index] == "(":
                if tokens[index + 3] == ")":
                    connections.append((tokens[index + 1], tokens[index + 2]))
                    index += 4
                elif tokens[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
                    connections.append((tokens[index + 1], tokens[index + 2]))
                    index += 6
                else:
                    raise ValueError
            while tokens[index] != ";":
                if tokens[index] != "+":
                    raise ValueError
                keyword = tokens[index + 1]
                index += 2
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    stop = index
                    while tokens[stop] not in ("+", ";"):
                        stop += 1
                    elements, element_length = self.wiring(tokens[index:stop])
                    wires.extend(elements)
                    length += element_length
                    index = stop
                elif keyword in ("USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "PATTERN", "ESTCAP", "FREQUENCY",
                                 "ORIGINAL", "XTALK", "SHIELDNET"):
                    index += 1
                elif keyword == "FIXEDBUMP":
                    pass
                else:
                    raise ValueError
        except (ValueError, IndexError):
            self.error(number, "NETS statement not understood", text)
        self.nets[name] = (tuple(sorted(connections)), tuple(sorted(wires)), length)

    # routed path elements as text, and their length in database units
    @staticmethod
    def wiring(tokens):
        elements = []
        length = 0
        current = []
        for token in tokens:
            if token == "NEW":
                elements.append(current)
                current = []
            else:
                current.append(token)
        elements.append(current)
        texts = []
        for element in elements:
            if not element or element[0] in ("(", ")"):
                raise ValueError
            point = None
            index = 1
            rectangle = False
            while index < len(element):
                token = element[index]
                if token == "(":
                    close = element.index(")", index)
                    values = element[index + 1:close]
                    if rectangle:
                        if len(values) != 4 or not all(re.fullmatch(r"-?\d+", value) for value in values):
                            raise ValueError
                    else:
                        if len(values) not in (2, 3):
                            raise ValueError
                        x = point[0] if values[0] == "*" and point else int(values[0])
                        y = point[1] if values[1] == "*" and point else int(values[1])
                        if point:
                            length += abs(x - point[0]) + abs(y - point[1])
                        point = (x, y)
                    rectangle = False
                    index = close + 1
                elif token == ")":
                    raise ValueError
                else:
                    rectangle = token == "RECT"
                    index += 1
            texts.append(" ".join(element))
        return texts, length

    def microns(self, value):
        return value / self.units

    def is_fill(self, name):
        return bool(FILL_MASTER.match(self.cells[name][0]))


# instance names and masters of a flat Verilog netlist, in the database's spelling
def netlist_cells(path):
    cells = {}
    text = read_text(path, "netlist")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M):
        master, name = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if name.startswith("\\"):
            name = name[1:].replace("[", "\\[").replace("]", "\\]")
        cells[name] = master
    if not cells:
        raise InputError("%s: no cell instances found" % path)
    return cells


def chain_report(path):
    chains = {}
    for line in read_text(path, "scan chain report").splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"chain (\d+)\s+(\S+)\s+(\d+) flops\s+first (\S+)\s+last (\S+)", line.strip())
        if not match:
            raise InputError("%s: line not understood: %s" % (path, line.strip()))
        chains[int(match.group(1))] = {"domain": match.group(2), "length": int(match.group(3)),
                                       "first": match.group(4), "last": match.group(5)}
    if not chains:
        raise InputError("%s: no chains" % path)
    return chains


def cones_report(path):
    text = read_text(path, "cones report")
    copied = re.search(r"^copied cells: (\d+), (\d+) of them spares", text, re.M)
    registers = re.search(r"^new registers: (\d+)", text, re.M)
    if not copied or not registers:
        raise InputError("%s: no 'copied cells' or 'new registers' line" % path)
    dropped = re.search(r"^registers taken out.*: (\d+)\n((?:  \S+\n)*)", text, re.M)
    return {"copied": int(copied.group(1)), "spares": int(copied.group(2)), "registers": int(registers.group(1)),
            "serves": dict(re.findall(r"^  spare (\S+) serves as (\S+)", text, re.M)),
            "dropped": dropped.group(2).split() if dropped else []}


def route_log(path):
    text = read_text(path, "route log")
    edit = re.search(r"eco: (\d+) cells added, (\d+) spares used, (\d+) cells removed", text)
    cleared = re.search(r"eco: (\d+) nets to route again", text)
    if not edit or not cleared:
        raise InputError("%s: no 'eco:' lines of the edit" % path)
    return {"cells_added": int(edit.group(1)), "spares_used": int(edit.group(2)),
            "cells_removed": int(edit.group(3)), "nets_cleared": int(cleared.group(1))}


def signoff_figures(path):
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        raise InputError("%s: not JSON: %s" % (path, error))
    figures = {}
    frozen = report.get("checks", {}).get("frozen", {}).get("figures", {})
    for name in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
        if name in frozen:
            figures[name] = frozen[name].get("value")
        elif name in report.get("figures", {}):
            figures[name] = report["figures"][name]
    return figures


# Chains are traced from each scan_in pin to its scan_out buffer the way the ECO edit traces them: through
# buffers to the next SI pin of a scan flop, then on from that flop's QN.
def trace_chains(layout):
    loads = defaultdict(list)
    for net, (connections, _, _) in layout.nets.items():
        for instance, pin in connections:
            loads[net].append((instance, pin))
    chains = []
    while "scan_in[%d]" % len(chains) in layout.pins:
        chain = len(chains)
        net = pin_net(layout, "scan_in[%d]" % chain)
        members = []
        seen = set()
        while True:
            instance = scan_next(layout, loads, net, chain)
            if instance.startswith("scan_out_buffer_"):
                break
            if instance in seen:
                raise InputError("%s: chain %d loops at %s" % (layout.path, chain, instance))
            seen.add(instance)
            members.append(instance)
            net = layout.pin_nets[instance].get("QN")
            if net is None:
                raise InputError("%s: scan flop %s has no QN net" % (layout.path, instance))
        if instance != "scan_out_buffer_%d" % chain:
            raise InputError("%s: chain %d ends at %s" % (layout.path, chain, instance))
        chains.append(members)
    return chains


def pin_net(layout, pin):
    for net, (connections, _, _) in layout.nets.items():
        if ("PIN", pin) in connections:
            return net
    raise InputError("%s: pin %s is on no net" % (layout.path, pin))


def scan_next(layout, loads, net, chain):
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for instance, pin in loads[current]:
            if instance == "PIN":
                continue
            master = layout.cells[instance][0]
            if master.startswith("SDFH") and pin == "SI" or instance.startswith("scan_out_buffer_") and pin == "A":
                found.append(instance)
            elif master.startswith("BUF") and pin == "A":
                output = layout.pin_nets[instance].get("Y")
                if output:
                    pending.append(output)
    if len(found) != 1:
        raise InputError("%s: chain %d: %d scan inputs follow net %s" % (layout.path, chain, len(found), net))
    return found[0]


def check_chain_report(layout, chains, report):
    if len(report) != len(chains):
        raise InputError("%s: %d chains, its report %d" % (layout.path, len(chains), len(report)))
    for index, members in enumerate(chains):
        entry = report.get(index)
        if entry is None:
            raise InputError("%s: chain %d is not in its report" % (layout.path, index))
        traced = (len(members), members[0] if members else "", members[-1] if members else "")
        if traced != (entry["length"], entry["first"], entry["last"]):
            raise InputError("%s: chain %d traced as %d flops from %s to %s, the report says %d from %s to %s"
                             % ((layout.path, index) + traced + (entry["length"], entry["first"], entry["last"])))


def compare_chains(frozen_chains, eco_chains, removed, added):
    lines = []
    changes = {"removed": 0, "added": 0, "bridged": 0, "changed": 0}
    frozen_home = {member: index for index, members in enumerate(frozen_chains) for member in members}
    for index in range(max(len(frozen_chains), len(eco_chains))):
        old = ["scan_in[%d]" % index] + (frozen_chains[index] if index < len(frozen_chains) else []) \
            + ["scan_out[%d]" % index]
        new = ["scan_in[%d]" % index] + (eco_chains[index] if index < len(eco_chains) else []) \
            + ["scan_out[%d]" % index]
        position = {member: place for place, member in enumerate(old)}
        new_set = set(new)
        for member in old[1:-1]:
            if member not in new_set:
                changes["removed"] += 1
                lines.append("chain %d: %s taken out%s" % (index, member, " (cell removed)" if member in removed
                                                           else ""))
        for member in new[1:-1]:
            if member not in position:
                changes["added"] += 1
                origin = "new cell" if member in added else "from chain %s" % frozen_home.get(member, "none")
                lines.append("chain %d: %s put in (%s)" % (index, member, origin))
        for first, second in zip(new, new[1:]):
            if first in position and second in position and position[second] == position[first] + 1:
                continue
            skipped = old[position[first] + 1:position[second]] \
                if first in position and second in position and position[second] > position[first] else None
            if skipped and not new_set.intersection(skipped):
                changes["bridged"] += 1
                lines.append("chain %d: link %s -> %s bridged over %s" % (index, first, second, ", ".join(skipped)))
            else:
                changes["changed"] += 1
                lines.append("chain %d: new link %s -> %s" % (index, first, second))
    return changes, lines


def table(rows, indent="  "):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return [indent + "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
            for row in rows]


def heading(text):
    return ["", text, "-" * len(text), ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--frozen-netlist")
    parser.add_argument("--eco-netlist")
    parser.add_argument("--frozen-chains", help="scan chain report of the frozen layout")
    parser.add_argument("--eco-chains", help="scan chain report of the ECO layout")
    parser.add_argument("--cones", help="cone comparison report of the ECO")
    parser.add_argument("--route-log", help="log of the ECO's edit and route")
    parser.add_argument("--signoff-report", help="report.json of the ECO's sign-off run")
    parser.add_argument("--title", default="ECO", help="name of the change in the list's title")
    parser.add_argument("--start-label", default="Frozen", help="what the start layout is called")
    parser.add_argument("--serves", action="append", default=[], help="SPARE=TEXT, what a used spare stands for")
    parser.add_argument("--masks", action="append", default=[], help="mask comparison report to append")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        text, summary = change_list(args)
    except InputError as error:
        sys.exit("eco_change_list: %s" % error)
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print("\n".join(summary))
    print("change list written to %s" % args.output)


def change_list(args):
    frozen = Layout(args.frozen_def)
    eco = Layout(args.eco_def)
    if frozen.design != eco.design or frozen.units != eco.units:
        raise InputError("the two DEFs differ in design name or units")
    dbu = frozen.units

    def at(layout, name):
        _, status, place, orient = layout.cells[name]
        if place is None:
            return ("-", "-", "-", status)
        return ("%.3f" % (place[0] / dbu), "%.3f" % (place[1] / dbu), orient, status)

    # cells
    frozen_cells = {name for name in frozen.cells if not frozen.is_fill(name)}
    eco_cells = {name for name in eco.cells if not eco.is_fill(name)}
    added = sorted(eco_cells - frozen_cells, key=natural)
    removed = sorted(frozen_cells - eco_cells, key=natural)
    kept = sorted(frozen_cells & eco_cells, key=natural)
    resized = [name for name in kept if frozen.cells[name][0] != eco.cells[name][0]]
    moved = [name for name in kept if frozen.cells[name][2:] != eco.cells[name][2:]]
    status_changed = [name for name in kept if frozen.cells[name][1] != eco.cells[name][1]]

    frozen_fill = {name for name in frozen.cells if frozen.is_fill(name)}
    eco_fill = {name for name in eco.cells if eco.is_fill(name)}
    fill_changed = sum(1 for name in frozen_fill & eco_fill if frozen.cells[name] != eco.cells[name])

    # netlists must hold the DEFs' cells
    for layout, netlist, cells in ((frozen, args.frozen_netlist, frozen_cells), (eco, args.eco_netlist, eco_cells)):
        if not netlist:
            continue
        written = netlist_cells(netlist)
        missing = sorted(cells - set(written))
        extra = sorted(set(written) - cells)
        other = sorted(name for name in cells & set(written) if written[name] != layout.cells[name][0])
        if missing or extra or other:
            raise InputError("%s does not match %s: %d cells missing, %d extra, %d of another master (first %s)"
                             % (netlist, layout.path, len(missing), len(extra), len(other),
                                (missing + extra + other)[0]))

    # spares: a spare is taken into function once its pins leave the cluster's tie net
    spares = sorted((name for name in frozen_cells if SPARE_NAME.fullmatch(name)), key=natural)
    used = [name for name in spares if name in eco_cells and frozen.pin_nets[name] != eco.pin_nets[name]]
    spares_removed = [name for name in spares if name not in eco_cells]
    serves = dict(entry.split("=", 1) for entry in args.serves)
    cones = cones_report(args.cones) if args.cones else None
    if cones:
        if set(cones["serves"]) != set(used):
            raise InputError("the cones report takes spares %s, the ECO DEF shows %s in use"
                             % (" ".join(sorted(cones["serves"])), " ".join(used)))
        expected_added = cones["copied"] - cones["spares"] + cones["registers"]
        if expected_added != len(added):
            raise InputError("the cones report adds %d cells (%d copied less %d spares, %d registers), the DEFs %d"
                             % (expected_added, cones["copied"], cones["spares"], cones["registers"], len(added)))
        missing = [name for name in cones["dropped"] if name not in removed]
        if missing:
            raise InputError("the cones report drops %s, which the ECO DEF still has" % " ".join(missing))

    # nets
    frozen_nets = set(frozen.nets)
    eco_nets = set(eco.nets)
    nets_added = sorted(eco_nets - frozen_nets, key=natural)
    nets_removed = sorted(frozen_nets - eco_nets, key=natural)
    both = sorted(frozen_nets & eco_nets, key=natural)
    reconnected = [name for name in both if frozen.nets[name][0] != eco.nets[name][0]]
    rerouted = [name for name in both if frozen.nets[name][1] != eco.nets[name][1]]
    unrouted_added = [name for name in nets_added if not eco.nets[name][1]]
    unrouted_removed = [name for name in nets_removed if not frozen.nets[name][1]]
    wiring_changed = len(rerouted) + len(nets_added) - len(unrouted_added) + len(nets_removed) - len(unrouted_removed)
    stray = sorted(set(reconnected) - set(rerouted))

    # scan chains
    frozen_chains = trace_chains(frozen)
    eco_chains = trace_chains(eco)
    domains = {}
    for layout, chains, report_path in ((frozen, frozen_chains, args.frozen_chains),
                                        (eco, eco_chains, args.eco_chains)):
        if report_path:
            report = chain_report(report_path)
            check_chain_report(layout, chains, report)
            domains.update({index: entry["domain"] for index, entry in report.items()})
    chain_changes, chain_lines = compare_chains(frozen_chains, eco_chains, set(removed), set(added))

    # outside cells and nets
    pins_changed = sorted(name for name in set(frozen.pins) | set(eco.pins)
                          if frozen.pins.get(name) != eco.pins.get(name))
    outside = [
        ("outline, rows and tracks", "unchanged" if frozen.header == eco.header else "changed"),
        ("pins", "%d changed %s" % (len(pins_changed), " ".join(pins_changed[:10])) if pins_changed else "unchanged"),
        ("special nets", "unchanged" if frozen.kept["SPECIALNETS"] == eco.kept["SPECIALNETS"] else "changed"),
        ("vias and rules", "unchanged" if all(frozen.kept[key] == eco.kept[key]
                                              for key in ("VIAS", "NONDEFAULTRULES")) else "changed"),
    ]

    # summary, side by side with the edit's log and the sign-off's frozen check
    log = route_log(args.route_log) if args.route_log else {}
    signoff = signoff_figures(args.signoff_report) if args.signoff_report else {}
    figures = [
        ("cells_added", len(added)),
        ("cells_removed", len(removed)),
        ("cells_resized", len(resized)),
        ("cells_moved", len(moved)),
        ("spares_used", len(used)),
        ("nets_added", len(nets_added)),
        ("nets_removed", len(nets_removed)),
        ("nets_reconnected", len(reconnected)),
        ("nets_rerouted", wiring_changed),
        ("nets_cleared", len(nets_added) + len(reconnected)),
        ("scan_flops_out", chain_changes["removed"]),
        ("scan_flops_in", chain_changes["added"]),
        ("scan_links_bridged", chain_changes["bridged"]),
        ("scan_links_changed", chain_changes["changed"]),
    ]
    rows = [("figure", "change list", "edit log", "sign-off frozen")]
    for name, value in figures:
        rows.append((name, value, log.get(name, "-"), signoff.get(name, "-")))
    summary = ["%s: %s change list, %s against %s" % (frozen.design, args.title, eco.path, frozen.path)] + table(rows)
    summary.append("  nets_rerouted: nets whose routed wiring differs, %d in both layouts, %d added and %d removed, "
                   "less %d added and %d removed without wiring"
                   % (len(rerouted), len(nets_added), len(nets_removed), len(unrouted_added), len(unrouted_removed)))
    summary.append("  nets_cleared: nets added or reconnected, and in the edit log the nets that the edit cleared "
                   "for the router")
    summary.append("  edit log: %s" % (args.route_log or "not given"))
    summary.append("  sign-off: %s" % (args.signoff_report or "not given"))

    # the list
    title = "%s %s change list" % (frozen.design, args.title)
    start_label = "%s layout:" % args.start_label
    out = [title, "=" * len(title), "",
           "%-*s %s" % (max(len(start_label), 11), start_label, frozen.path),
           "%-*s %s" % (max(len(start_label), 11), "ECO layout:", eco.path),
           "Coordinates are in microns, lower left corner of the cell."]
    out += heading("Summary") + summary[1:]

    out += heading("Cells added: %d" % len(added))
    if added:
        out += table([("cell", "master", "x", "y", "orient", "status")]
                     + [(name, eco.cells[name][0]) + at(eco, name) for name in added])
    out += heading("Cells removed: %d" % len(removed))
    if removed:
        out += table([("cell", "master", "x", "y", "orient", "status")]
                     + [(name, frozen.cells[name][0]) + at(frozen, name) for name in removed])
    out += heading("Spare cells used: %d of %d" % (len(used), len(spares)))
    out.append("A spare keeps its name and place. Its inputs leave the cluster's tie net for the nets below.")
    out.append("")
    if used:
        rows = [("spare", "master", "x", "y", "stands for", "pins")]
        for name in used:
            pins = " ".join("%s=%s" % (pin, net) for pin, net in sorted(eco.pin_nets[name].items()))
            place = at(eco, name)
            rows.append((name, eco.cells[name][0], place[0], place[1],
                         cones["serves"][name] if cones else serves.get(name, ""), pins))
        out += table(rows)
    if spares_removed:
        out.append("  spares removed: " + " ".join(spares_removed))
    out += heading("Cells resized: %d, moved: %d, placement status changed: %d"
                   % (len(resized), len(moved), len(status_changed)))
    for name in resized:
        out.append("  resized %s %s -> %s" % (name, frozen.cells[name][0], eco.cells[name][0]))
    for name in sorted(set(moved) | set(status_changed)):
        out.append("  moved %s %s -> %s" % (name, " ".join(at(frozen, name)), " ".join(at(eco, name))))
    if frozen_fill == eco_fill and not fill_changed:
        out.append("Fill cells: %d in both layouts, each with the same master and place." % len(eco_fill))
    else:
        out.append("Fill cells are laid again after routing and are not counted above: %d in the %s layout, "
                   "%d in the ECO layout, %d removed, %d added, %d changed in master or place."
                   % (len(frozen_fill), args.start_label.lower(), len(eco_fill), len(frozen_fill - eco_fill),
                      len(eco_fill - frozen_fill), fill_changed))

    out += heading("Nets added: %d" % len(nets_added))
    for name in nets_added:
        out.append("  %s  %s" % (name, " ".join("%s/%s" % pin for pin in eco.nets[name][0])))
    out += heading("Nets removed: %d" % len(nets_removed))
    for name in nets_removed:
        note = "" if frozen.nets[name][1] else "  (no wiring)"
        out.append("  %s  %s%s" % (name, " ".join("%s/%s" % pin for pin in frozen.nets[name][0]), note))
    out += heading("Nets reconnected: %d" % len(reconnected))
    for name in reconnected:
        old, new = set(frozen.nets[name][0]), set(eco.nets[name][0])
        out.append("  %s  lost %s  gained %s" % (name, " ".join("%s/%s" % pin for pin in sorted(old - new)) or "-",
                                                   " ".join("%s/%s" % pin for pin in sorted(new - old)) or "-"))
    if stray:
        out.append("  reconnected but with the same wiring: " + " ".join(stray))
    out += heading("Nets rerouted in both layouts: %d" % len(rerouted))
    out.append("Nets whose routed segments differ. A net that kept its pins was moved by the router to make room.")
    out.append("")
    if rerouted:
        rows = [("net", "pins", "length before", "length after")]
        for name in rerouted:
            rows.append((name, "changed" if name in reconnected else "same",
                         "%.3f" % frozen.microns(frozen.nets[name][2]), "%.3f" % eco.microns(eco.nets[name][2])))
        out += table(rows)

    out += heading("Scan chains")
    rows = [("chain", "domain", "%s flops" % args.start_label.lower(), "ECO flops")]
    for index in range(max(len(frozen_chains), len(eco_chains))):
        rows.append((index, domains.get(index, ""),
                     len(frozen_chains[index]) if index < len(frozen_chains) else "-",
                     len(eco_chains[index]) if index < len(eco_chains) else "-"))
    out += table(rows)
    out.append("")
    if not frozen_chains and not eco_chains:
        out.append("Neither layout has a scan_in pin, so no chains were compared.")
    elif chain_lines:
        out += ["  " + line for line in chain_lines]
        out.append("Every other link is as in the %s layout." % args.start_label.lower())
    else:
        out.append("The %d chains are identical in both layouts (%s flops)."
                   % (len(eco_chains), ", ".join(str(len(chain)) for chain in eco_chains)))

    out += heading("Outside cells and nets")
    out += table([(label, state) for label, state in outside])
    for report in args.masks:
        out += heading("Masks: %s" % report)
        out += ["  " + line for line in read_text(report, "mask report").splitlines()]
    return "\n".join(out) + "\n", summary


if __name__ == "__main__":
    main()
