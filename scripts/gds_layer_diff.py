#!/usr/bin/env python3
"""List the GDS layers whose shapes differ between two layouts of one block."""
import argparse
import glob
import hashlib
import json
import multiprocessing
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DIE_AREA = (235, 0)
STATEMENT = ("A statement of the layers whose shapes differ, for the chip team's mask order. "
             "It is not a sign-off check: it passes whatever layers differ, and fails only when a file "
             "cannot be read or the top cells differ in name or outline.")

# Layouts are read once and shared with the worker processes by fork.
LAYOUTS = {}


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Layer names
# The kit's layer properties name every drawn layer ("19 / 0 M1 drawing").
# The technology file's LEF/DEF map adds names such as DIEAREA that the
# properties lack.

def layer_names(platform):
    names = {}
    if not platform:
        return names
    for path in sorted(glob.glob(os.path.join(platform, "KLayout", "*.lyt"))):
        for text in ElementTree.parse(path).getroot().iter("layer-map"):
            for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text.text or ""):
                names.setdefault((int(layer), int(datatype)), name)
    for path in sorted(glob.glob(os.path.join(platform, "KLayout", "*.lyp"))):
        for properties in ElementTree.parse(path).getroot().iter("properties"):
            name = properties.findtext("name") or ""
            match = re.match(r"^\s*(\d+)\s*/\s*(\d+)\s+(.+?)\s*$", name)
            if match:
                names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    return names


# Layouts

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError("missing %s" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError("cannot read %s: %s" % (path, str(error).splitlines()[0]))
    tops = [cell.name for cell in layout.top_cells()]
    if top_name:
        if top_name not in tops:
            raise CheckError("%s: top cells %s, not %s" % (path, " ".join(tops) or "none", top_name))
        top = layout.cell(top_name)
    elif len(tops) == 1:
        top = layout.top_cell()
    else:
        raise CheckError("%s: %d top cells (%s), give --top" % (path, len(tops), " ".join(tops)))
    if top.bbox().empty():
        raise CheckError("%s: top cell %s holds no shape" % (path, top.name))
    return layout, top


def outline(layout, top):
    """The die area's box where the file has one, else the top cell's extent."""
    index = layout.find_layer(*DIE_AREA)
    if index is not None:
        area = db.Region(top.begin_shapes_rec(index))
        if not area.is_empty():
            return area.bbox(), "die area %d/%d" % DIE_AREA
    return top.bbox(), "extent of the top cell"


def microns(box, dbu):
    return [round(value * dbu, 4) for value in (box.left, box.bottom, box.right, box.top)]


def texts(layout, top, index):
    return sorted((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())


# Comparison of one layer, flattened

def compare(key):
    entry = {"layer": key[0], "datatype": key[1]}
    shapes = []
    labels = []
    for side in ("old", "new"):
        layout, top = LAYOUTS[side]
        index = layout.find_layer(*key)
        if index is None:
            shapes.append(db.Region())
            labels.append([])
        else:
            shapes.append(db.Region(top.begin_shapes_rec(index)))
            labels.append(texts(layout, top, index))
        entry["polygons_" + side] = shapes[-1].count()
        entry["texts_" + side] = len(labels[-1])
    difference = shapes[0] ^ shapes[1]
    dbu = LAYOUTS["old"][0].dbu
    entry["xor_polygons"] = difference.count()
    entry["xor_area_um2"] = round(difference.area() * dbu * dbu, 6)
    old_labels, new_labels = set(labels[0]), set(labels[1])
    entry["texts_differ"] = len(old_labels ^ new_labels)
    entry["differs"] = bool(entry["xor_polygons"] or entry["texts_differ"])
    return entry


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="GDS of the earlier release")
    parser.add_argument("new", help="GDS of the later release")
    parser.add_argument("--top", help="top cell, if a file has more than one")
    parser.add_argument("--platform", help="platform folder whose KLayout files name the layers")
    parser.add_argument("--old-name", default="old", help="name of the earlier release in the report")
    parser.add_argument("--new-name", default="new", help="name of the later release in the report")
    parser.add_argument("--workers", type=int, default=2, help="layers compared at once, one process each")
    parser.add_argument("--json", help="JSON output")
    parser.add_argument("--report", help="text output")
    arguments = parser.parse_args()

    names = layer_names(arguments.platform)
    files = {}
    for side, path in (("old", arguments.old), ("new", arguments.new)):
        layout, top = read_layout(path, arguments.top)
        LAYOUTS[side] = (layout, top)
        box, source = outline(layout, top)
        files[side] = {"path": os.path.abspath(path), "sha256": sha256(path), "top": top.name,
                       "dbu_um": layout.dbu, "outline_um": microns(box, layout.dbu), "outline_from": source}
    old, new = files["old"], files["new"]
    if old["top"] != new["top"]:
        raise CheckError("top cells differ: %s in %s, %s in %s" % (old["top"], old["path"], new["top"], new["path"]))
    if old["dbu_um"] != new["dbu_um"]:
        raise CheckError("database units differ: %g and %g um" % (old["dbu_um"], new["dbu_um"]))
    if old["outline_um"] != new["outline_um"]:
        raise CheckError("outlines of %s differ: %s (%s) in %s, %s (%s) in %s"
                         % (old["top"], old["outline_um"], old["outline_from"], old["path"],
                            new["outline_um"], new["outline_from"], new["path"]))

    # Every layer of either file, the largest first so that the workers finish together
    keys = set()
    for layout, _ in LAYOUTS.values():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    old_layout, old_top = LAYOUTS["old"]
    size = {}
    for key in keys:
        index = old_layout.find_layer(*key)
        size[key] = db.Region(old_top.begin_shapes_rec(index)).count() if index is not None else 0
    order = sorted(keys, key=lambda key: (-size[key], key))
    if arguments.workers > 1:
        with multiprocessing.get_context("fork").Pool(arguments.workers) as pool:
            layers = pool.map(compare, order, chunksize=1)
    else:
        layers = [compare(key) for key in order]
    layers.sort(key=lambda entry: (entry["layer"], entry["datatype"]))
    for entry in layers:
        entry["name"] = names.get((entry["layer"], entry["datatype"]), "")

    def label(entry):
        return "%d/%d%s" % (entry["layer"], entry["datatype"], " " + entry["name"] if entry["name"] else "")

    differ = [label(entry) for entry in layers if entry["differs"]]
    result = {"old": dict(old, release=arguments.old_name), "new": dict(new, release=arguments.new_name),
              "layers_compared": len(layers), "layers_differ": differ,
              "layers_equal": [label(entry) for entry in layers if not entry["differs"]],
              "method": "each layer of the flattened top cell, shapes merged and XORed; texts compared by string and place",
              "statement": STATEMENT, "layers": layers}

    # Report
    lines = ["%s: %s %s (sha256 %s) against %s %s (sha256 %s)" % (old["top"], arguments.new_name, new["path"],
             new["sha256"][:12], arguments.old_name, old["path"], old["sha256"][:12]),
             "outline %s um (%s), equal" % (" ".join("%g" % value for value in old["outline_um"]), old["outline_from"]),
             "%-26s %10s %10s %10s %14s %8s  %s" % ("layer", "polygons " + arguments.old_name[:6],
                                                   "polygons " + arguments.new_name[:6], "xor polys", "xor area um2",
                                                   "texts", "differs")]
    for entry in layers:
        lines.append("%-26s %10d %10d %10d %14.4f %8d  %s" % (
            label(entry)[:26], entry["polygons_old"], entry["polygons_new"], entry["xor_polygons"],
            entry["xor_area_um2"], entry["texts_differ"], "yes" if entry["differs"] else "no"))
    if differ:
        lines.append("%d of %d layers differ: %s" % (len(differ), len(layers), ", ".join(differ)))
    else:
        lines.append("no layer differs (%d compared)" % len(layers))
    lines.append(STATEMENT)
    text = "\n".join(lines) + "\n"
    for path, content in ((arguments.report, text), (arguments.json, json.dumps(result, indent=1) + "\n")):
        if path:
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
            with open(path + ".part", "w") as file:
                file.write(content)
            os.replace(path + ".part", path)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print("LAYER DIFF FAIL: %s" % error)
        sys.exit(1)
