#!/usr/bin/env python3
import argparse
import collections
import re
import statistics
import sys
import textwrap

EDGES = ("west", "east", "south", "north")
EDGE_AXIS = {"west": "y", "east": "y", "south": "x", "north": "x"}
IGNORED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS", "SYMMETRY", "SITE",
           "ORIGIN", "SHAPE", "PROPERTY", "MUSTJOIN"}


class LefError(Exception):
    pass


def read_lef(path):
    macros = {}
    macro = None
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            where = f"{path}:{number}"

            if keyword == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "size": None, "pins": {}}
                macros[words[1]] = macro
            elif keyword == "SIZE" and macro is not None:
                match = re.fullmatch(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
                if not match:
                    raise LefError(f"{where}: cannot parse '{line}'")
                macro["size"] = (float(match.group(1)), float(match.group(2)))
            elif keyword == "PIN" and len(words) == 2 and macro is not None:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif keyword == "DIRECTION" and pin is not None and len(words) >= 2:
                pin["direction"] = words[1].lower()
            elif keyword == "USE" and pin is not None and len(words) == 2:
                pin["use"] = words[1]
            elif keyword in ("PORT", "OBS"):
                section = keyword
                layer = None
            elif keyword == "LAYER" and section is not None and len(words) >= 2:
                layer = words[1]
            elif keyword == "RECT" and section is not None:
                numbers = words[1:]
                if numbers and numbers[0] == "MASK":
                    numbers = numbers[2:]
                try:
                    x1, y1, x2, y2 = (float(value) for value in numbers)
                except ValueError:
                    raise LefError(f"{where}: cannot parse '{line}'")
                if layer is None:
                    raise LefError(f"{where}: RECT before any LAYER")
                if section == "PORT":
                    pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword == "END":
                name = words[1] if len(words) > 1 else None
                if section is not None and name is None:
                    section = None
                elif pin is not None and name == pin["name"]:
                    pin = None
                elif macro is not None and name == macro["name"]:
                    macro = None
                elif name not in ("UNITS", "LIBRARY") and section is None:
                    raise LefError(f"{where}: END {name} closes nothing that is open")
            elif keyword in IGNORED or keyword.startswith("ANTENNA"):
                continue
            else:
                raise LefError(f"{where}: cannot parse '{line}'")
    if not macros:
        raise LefError(f"{path}: no MACRO")
    for macro in macros.values():
        if macro["size"] is None:
            raise LefError(f"{path}: MACRO {macro['name']} has no SIZE")
    return macros


def edge_of(shape, width, height, tolerance=0.001):
    layer, x1, y1, x2, y2 = shape
    touched = [edge for edge, hit in (("west", abs(x1) <= tolerance), ("east", abs(x2 - width) <= tolerance),
                                      ("south", abs(y1) <= tolerance), ("north", abs(y2 - height) <= tolerance)) if hit]
    return touched


def place_pins(macro):
    width, height = macro["size"]
    placed = {edge: [] for edge in EDGES}
    supplies = []
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if not pin["shapes"] or pin["direction"] is None:
            raise LefError(f"{macro['name']}: pin {pin['name']} has no shape or no DIRECTION")
        edges = {edge for shape in pin["shapes"] for edge in edge_of(shape, width, height)}
        if len(edges) != 1:
            reason = "touches no edge" if not edges else f"touches {' and '.join(sorted(edges))}"
            raise LefError(f"{macro['name']}: pin {pin['name']} {reason} of the {width:g} x {height:g} um outline,"
                           " so it cannot be placed on an edge")
        edge = edges.pop()
        shapes = [shape for shape in pin["shapes"] if edge in edge_of(shape, width, height)]
        if EDGE_AXIS[edge] == "y":
            centre = statistics.mean((shape[2] + shape[4]) / 2 for shape in shapes)
        else:
            centre = statistics.mean((shape[1] + shape[3]) / 2 for shape in shapes)
        layers = sorted({shape[0] for shape in shapes})
        placed[edge].append((centre, pin, layers))
    for edge in EDGES:
        placed[edge].sort(key=lambda item: item[0])
    return placed, supplies


def split_bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def groups_along(pins):
    groups = []
    for centre, pin, layers in pins:
        bus, bit = split_bus(pin["name"])
        if groups and groups[-1]["bus"] == bus and groups[-1]["direction"] == pin["direction"] and bit is not None \
                and groups[-1]["bits"][-1] is not None:
            group = groups[-1]
        else:
            group = {"bus": bus, "direction": pin["direction"], "bits": [], "centres": [], "layers": set(),
                     "pin_layers": []}
            groups.append(group)
        group["bits"].append(bit)
        group["centres"].append(centre)
        group["layers"].update(layers)
        group["pin_layers"].append(layers)
    return groups


def pitch_text(centres):
    if len(centres) < 2:
        return ""
    steps = [round(b - a, 3) for a, b in zip(centres, centres[1:])]
    low, high = min(steps), max(steps)
    return f"{low:g}" if high - low < 0.002 else f"{low:g} to {high:g}"


def group_pitch(group):
    centres = group["centres"]
    if len(centres) < 2:
        return ""
    mean = (centres[-1] - centres[0]) / (len(centres) - 1)
    if len(group["layers"]) == 1:
        return pitch_text(centres)
    per_layer = []
    for layer in sorted(group["layers"]):
        own = [centre for centre, layers in zip(centres, group["pin_layers"]) if layer in layers]
        if len(own) > 1:
            steps = collections.Counter(round(b - a, 3) for a, b in zip(own, own[1:]))
            per_layer.append(f"{layer} {steps.most_common(1)[0][0]:g}")
    return f"{mean:.3f} ({', '.join(per_layer)})" if per_layer else f"{mean:.3f}"


def group_name(group):
    bits = group["bits"]
    if bits[0] is None:
        return group["bus"]
    if len(bits) == 1:
        return f"{group['bus']}[{bits[0]}]"
    return f"{group['bus']}[{bits[0]}:{bits[-1]}]"


def cell(text):
    return f'"{text}"' if "," in text or '"' in text else text


def table(title, header, rows, widths):
    lines = [f".. csv-table:: {title}", f"   :header: {', '.join(cell(text) for text in header)}",
             f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    lines.extend("   " + ", ".join(cell(text) for text in row) for row in rows)
    lines.append("")
    return lines


def span_text(centres):
    if len(centres) == 1:
        return f"{centres[0]:.3f}"
    return f"{centres[0]:.3f} to {centres[-1]:.3f}"


def edge_lines(macro, edge, pins):
    width, height = macro["size"]
    position = {"west": "x = 0", "east": f"x = {width:g}", "south": "y = 0", "north": f"y = {height:g}"}[edge]
    axis = EDGE_AXIS[edge]
    rows = []
    for group in groups_along(pins):
        centres = group["centres"]
        rows.append([f"``{group_name(group)}``", group["direction"], str(len(centres)),
                     " ".join(sorted(group["layers"])), span_text(centres), group_pitch(group)])
    header = ["pins", "dir", "count", "layer", f"span, {axis} (um)", "pitch (um)"]
    title = f"{macro['name']}, {edge} edge ({position}), {len(pins)} pins"
    return table(title, header, rows, [30, 8, 7, 8, 20, 24])


def supply_lines(macro, supplies):
    rows = []
    for pin in sorted(supplies, key=lambda pin: pin["name"]):
        classes = {}
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            width, height = x2 - x1, y2 - y1
            if width > height:
                classes.setdefault((layer, "x"), []).append(((y1 + y2) / 2, height, x1, x2))
            elif height > width:
                classes.setdefault((layer, "y"), []).append(((x1 + x2) / 2, width, y1, y2))
            else:
                classes.setdefault((layer, "square"), []).append(((x1 + x2) / 2, width, y1, y2))
        for (layer, run), shapes in sorted(classes.items()):
            shapes.sort()
            widths = sorted({round(shape[1], 3) for shape in shapes})
            width_text = ", ".join(f"{value:g}" for value in widths) if len(widths) <= 2 else \
                f"{widths[0]:g} to {widths[-1]:g}"
            if run == "square":
                rows.append([f"``{pin['name']}``", pin["use"].lower(), layer, f"{len(shapes)} squares", width_text,
                             "", "", ""])
                continue
            axis = "y" if run == "x" else "x"
            centres = sorted({round(shape[0], 3) for shape in shapes})
            start = min(shape[2] for shape in shapes)
            end = max(shape[3] for shape in shapes)
            rows.append([f"``{pin['name']}``", pin["use"].lower(), layer, f"{len(shapes)} along {run}", width_text,
                         f"{axis} = {span_text(centres)}", pitch_text(centres), f"{run} = {start:g} to {end:g}"])
    if not rows:
        raise LefError(f"{macro['name']}: no supply pins")
    header = ["pin", "use", "layer", "shapes", "width (um)", "centres (um)", "pitch (um)", "extent (um)"]
    return table(f"{macro['name']}, supply pins", header, rows, [8, 8, 6, 14, 10, 24, 12, 18])


def main():
    parser = argparse.ArgumentParser(description="pin map of LEF abstracts as reStructuredText tables")
    parser.add_argument("lef", nargs="+")
    arguments = parser.parse_args()
    output = []
    try:
        for path in arguments.lef:
            for macro in read_lef(path).values():
                placed, supplies = place_pins(macro)
                width, height = macro["size"]
                output.append(textwrap.fill(
                    f"``{macro['name']}`` is {width:g} um wide (x) and {height:g} um high (y). Pin positions are the"
                    " centres of the pin shapes along the edge, and each range of bus bits is given in the order in"
                    " which the bits lie along the edge. The pitch is the mean spacing of a group's pins, with the"
                    " most common spacing on each of its layers in parentheses.", 79))
                output.append("")
                for edge in EDGES:
                    if placed[edge]:
                        output.extend(edge_lines(macro, edge, placed[edge]))
                output.extend(supply_lines(macro, supplies))
    except (LefError, OSError) as error:
        print(f"pin_map: {error}", file=sys.stderr)
        return 1
    print("\n".join(output).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
