#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def layer_names(technology_file):
    # the platform's stream map, 'NAME : layer/datatype', in its technology file
    names = {}
    with open(technology_file) as handle:
        text = handle.read()
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit("no layer map in " + technology_file)
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit("%s: %s" % (path, error))
    if layout.top_cell() is None:
        sys.exit(path + ": no top cell")
    return layout


def layer_index(layout, key):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == key:
            return index
    return None


def layer_region(layout, key, store):
    # the layer as drawn, through every level of the hierarchy, kept hierarchical so that equal cells are
    # compared once
    index = layer_index(layout, key)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


def layer_texts(layout, key):
    index = layer_index(layout, key)
    found = set()
    if index is None:
        return found
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser(description="masks that differ between two GDS files, layer by layer")
    parser.add_argument("--released", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--technology", required=True, help="technology file with the stream layer map")
    parser.add_argument("--held", default="", help="comma-separated masks that must not change")
    parser.add_argument("--title", default="")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    names = layer_names(arguments.technology)
    by_name = {name: key for key, name in names.items()}
    held = [name for name in arguments.held.split(",") if name]
    for name in held:
        if name not in by_name:
            sys.exit("held mask %s is not in the layer map" % name)

    released = read(arguments.released)
    new = read(arguments.new)
    keys = set()
    for layout in (released, new):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    store = db.DeepShapeStore()
    results = {}
    for key in keys:
        difference = layer_region(released, key, store) ^ layer_region(new, key, store)
        texts = layer_texts(released, key) ^ layer_texts(new, key)
        flat = difference.merged()
        box = flat.bbox()
        results[key] = (flat.count() + len(texts), flat.area() * released.dbu * released.dbu,
                         "" if box.empty() else "(%.3f %.3f) (%.3f %.3f)" % (box.left * released.dbu,
                         box.bottom * released.dbu, box.right * released.dbu, box.top * released.dbu))

    lines = []
    if arguments.title:
        lines.append(arguments.title)
    lines.append("released %s" % arguments.released)
    lines.append("new      %s" % arguments.new)
    lines.append("%-10s %-8s %-8s %7s %12s  %s" % ("mask", "layer", "status", "shapes", "xor um2", "extent of the changes"))
    failed = []
    for key in sorted(keys):
        name = names.get(key, "%d/%d" % key)
        count, changed_area, extent = results[key]
        status = "changed" if count else "same"
        if count and name in held:
            status = "CHANGED"
            failed.append(name)
        lines.append("%-10s %-8s %-8s %7d %12.4f  %s" % (name, "%d/%d" % key, status, count, changed_area, extent))
    masks = sorted(names.get(key, "%d/%d" % key) for key in keys if results[key][0])
    lines.append("masks changed: " + (" ".join(masks) if masks else "none"))
    if held:
        lines.append("held masks %s: %s" % (" ".join(held), "FAIL, changed: " + " ".join(failed) if failed else "PASS"))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
