#!/usr/bin/env python3
"""Hold a block's abstract LEF to its routed DEF: pins, layers, supply pins and obstructions."""
import argparse
import collections
import re
import sys
import tomllib

NUMBER = r"-?\d+(?:\.\d+)?"
POINT = re.compile(r"\(\s*(%s)\s+(%s)\s*\)" % (NUMBER, NUMBER))
METAL = re.compile(r"^M\d+$")


class CheckError(Exception):
    pass


# DEF

def orient(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise CheckError("no %s section" % name)
    return match.group(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*(.*?);", text, re.M)
    if not units or not die:
        raise CheckError("%s: no UNITS or DIEAREA" % path)
    scale = 1.0 / int(units.group(1))
    corners = [(float(x) * scale, float(y) * scale) for x, y in POINT.findall(die.group(1))]
    if len(corners) != 2 or corners[0] != (0.0, 0.0):
        raise CheckError("%s: DIEAREA is not a rectangle at the origin" % path)
    pins = {}
    for statement in section(text, "PINS").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError("%s: unparsed pin statement %s" % (path, statement.strip()[:80]))
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "special": "SPECIAL" in words, "shapes": []}
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
                index += 2
            elif word == "USE":
                pin["use"] = words[index + 1]
                index += 2
            elif word == "LAYER":
                layer = words[index + 1]
                rest = " ".join(words[index + 2:index + 14])
                points = POINT.findall(rest)[:2]
                if len(points) != 2:
                    raise CheckError("%s: unparsed shape of pin %s" % (path, name))
                pending.append((layer, [(float(x), float(y)) for x, y in points]))
                index += 2
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y = float(words[index + 2]), float(words[index + 3])
                orientation = words[index + 5]
                for layer, points in pending:
                    moved = [orient(px, py, orientation) for px, py in points]
                    xs = [x + px for px, _ in moved]
                    ys = [y + py for _, py in moved]
                    pin["shapes"].append((layer, rect(min(xs) * scale, min(ys) * scale,
                                                      max(xs) * scale, max(ys) * scale)))
                pending = []
                index += 6
            elif word in ("POLYGON", "VIA"):
                raise CheckError("%s: pin %s has a %s, which this check does not read" % (path, name, word))
            else:
                index += 1
        if pending:
            raise CheckError("%s: pin %s has shapes without a placement" % (path, name))
        pins[name] = pin
    used = set()
    for name in ("SPECIALNETS", "NETS"):
        used |= {word for word in re.findall(r"\b(M\d+)\b", section(text, name))}
    used |= {layer for pin in pins.values() for layer, _ in pin["shapes"]}
    return corners[1], pins, used


def rect(x1, y1, x2, y2):
    return tuple(round(value, 3) for value in (x1, y1, x2, y2))


# LEF

def read_lef(path, macro):
    lines = [line.split("#")[0].strip() for line in open(path)]
    found = None
    size = None
    pins = {}
    obstructions = collections.defaultdict(list)
    pin = None
    layer = None
    in_obs = False
    for line in lines:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            found = words[1]
            continue
        if found != macro:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "OBS":
            in_obs = True
            pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [word for word in words[1:] if word != ";"]
            if values[0] == "MASK":
                values = values[2:]
            box = rect(*(float(value) for value in values[:4]))
            if in_obs:
                obstructions[layer].append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
        elif words[0] in ("POLYGON", "VIA"):
            raise CheckError("%s: %s in macro %s, which this check does not read" % (path, words[0], macro))
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
    if size is None:
        raise CheckError("%s: no macro %s with a SIZE" % (path, macro))
    return size, pins, obstructions


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


EDGES = ("N", "S", "E", "W")


def allowance(text):
    """LAYER[,LAYER]:NET:EDGE[,EDGE]:MAX_UM, with OBS as the net of obstructions."""
    fields = text.split(":")
    if len(fields) != 4 or not all(fields):
        raise CheckError("allowance %s is not LAYER:NET:EDGE:MAX_UM" % text)
    layers, net, edges, reach = fields
    edges = edges.split(",")
    if not set(edges) <= set(EDGES):
        raise CheckError("allowance %s: edges are N, S, E or W" % text)
    return {(layer, net, edge): float(reach) for layer in layers.split(",") for edge in edges}


def past_outline(box, size):
    """How far a shape reaches past each edge of the outline, in um."""
    reach = {"N": box[3] - size[1], "S": -box[1], "E": box[2] - size[0], "W": -box[0]}
    return {edge: round(value, 3) for edge, value in reach.items() if round(value, 3) > 0}


def feed_points(path):
    with open(path, "rb") as file:
        sources = tomllib.load(file).get("power", {}).get("sources", {})
    if not sources:
        raise CheckError("%s: no [power] sources" % path)
    return {net: [(layer, float(x), float(y)) for layer, x, y in points] for net, points in sources.items()}


def shape_changes(ours, theirs):
    """Shapes added and removed, by layer, as text."""
    layers = sorted({layer for layer, _ in ours} | {layer for layer, _ in theirs})
    changes = []
    for layer in layers:
        mine = collections.Counter(box for name, box in ours if name == layer)
        before = collections.Counter(box for name, box in theirs if name == layer)
        added = sum((mine - before).values())
        removed = sum((before - mine).values())
        if added or removed:
            changes.append("%s +%d -%d of %d" % (layer, added, removed, sum(before.values())))
    return changes


def compare_pins(path, macro, size, pins, obstructions, supply_may_change):
    """Outline and pins against an earlier release's abstract of the same macro."""
    faults = []
    earlier_size, earlier_pins, earlier_obstructions = read_lef(path, macro)
    if size != earlier_size:
        faults.append("SIZE %s by %s, %s has %s by %s" % (size[0], size[1], path, earlier_size[0], earlier_size[1]))
    if list(pins) != list(earlier_pins):
        missing = sorted(set(earlier_pins) - set(pins))
        added = sorted(set(pins) - set(earlier_pins))
        faults.append("pins differ from %s in names or order (missing %s, added %s)" % (path, missing[:5], added[:5]))
    same = 0
    for name in earlier_pins:
        if name not in pins:
            continue
        ours, theirs = pins[name], earlier_pins[name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                faults.append("pin %s is %s here and %s in %s" % (name, ours[key], theirs[key], path))
        if sorted(ours["shapes"]) == sorted(theirs["shapes"]):
            same += 1
        elif supply_may_change and ours["use"] in ("POWER", "GROUND"):
            print("supply pin %s differs from %s: %s" % (name, path, ", ".join(shape_changes(ours["shapes"], theirs["shapes"]))))
        else:
            faults.append("pin %s: shapes %s here, %s in %s" % (name, ours["shapes"][:2], theirs["shapes"][:2], path))
    print("pins like %s: %d of %d pins with equal shapes, SIZE %s" % (path, same, len(earlier_pins),
                                                                      "equal" if size == earlier_size else "differs"))

    # Obstructions, listed for the chip team
    if supply_may_change:
        changes = shape_changes([(layer, box) for layer, boxes in obstructions.items() for box in boxes],
                                [(layer, box) for layer, boxes in earlier_obstructions.items() for box in boxes])
        print("obstructions against %s: %s" % (path, ", ".join(changes) if changes else "equal"))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--supply", action="append", required=True, metavar="NET=LAYER",
                        help="supply pin that the grid above connects to, and its layer")
    parser.add_argument("--feed-points", help="TOML with [power] sources on the supply pins")
    parser.add_argument("--allow-past-outline", action="append", default=[], metavar="LAYER:NET:EDGE:MAX_UM",
                        help="shapes of a net (OBS for obstructions) that may reach past an edge, and how far")
    parser.add_argument("--pins-like", metavar="LEF",
                        help="an earlier release's abstract whose SIZE, signal pins (names, directions, shapes, "
                             "order) and supply pins this one must repeat")
    parser.add_argument("--supply-may-change", action="store_true",
                        help="with --pins-like, list the supply pins' and obstructions' changes instead of failing")
    arguments = parser.parse_args()
    allowed = {}
    for text in arguments.allow_past_outline:
        allowed.update(allowance(text))

    (width, height), def_pins, used = read_def(arguments.def_file)
    size, lef_pins, obstructions = read_lef(arguments.lef, arguments.macro)
    faults = []
    if size != (round(width, 3), round(height, 3)):
        faults.append("SIZE %s by %s, DEF die %s by %s" % (size[0], size[1], width, height))

    # Signal pins
    def_signals = {name: pin for name, pin in def_pins.items() if not pin["special"]}
    lef_signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(def_signals) - set(lef_signals)):
        faults.append("pin %s is in the DEF only" % name)
    for name in sorted(set(lef_signals) - set(def_signals)):
        faults.append("pin %s is in the LEF only" % name)
    layer_counts = collections.Counter()
    for name in sorted(set(def_signals) & set(lef_signals)):
        ours, theirs = lef_signals[name], def_signals[name]
        if ours["direction"] != theirs["direction"]:
            faults.append("pin %s is %s in the LEF and %s in the DEF" % (name, ours["direction"],
                                                                         theirs["direction"]))
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            faults.append("pin %s: LEF shapes %s, DEF shapes %s" % (name, ours["shapes"], theirs["shapes"]))
        on_edge = any(box[0] <= 0 or box[1] <= 0 or box[2] >= size[0] or box[3] >= size[1]
                      for _, box in ours["shapes"])
        if not on_edge:
            faults.append("pin %s is not on the outline" % name)
        layer_counts.update({layer for layer, _ in ours["shapes"]})
    print("signal pins: %d in the LEF, %d in the DEF, by layer %s"
          % (len(lef_signals), len(def_signals), dict(sorted(layer_counts.items()))))

    # Supply pins
    for item in arguments.supply:
        net, _, layer = item.partition("=")
        ours = lef_pins.get(net)
        theirs = def_pins.get(net)
        if theirs is None or not theirs["special"]:
            faults.append("no supply pin %s in the DEF" % net)
            continue
        if ours is None or ours["use"] not in ("POWER", "GROUND"):
            faults.append("no supply pin %s in the LEF" % net)
            continue
        if ours["use"] != theirs["use"]:
            faults.append("supply pin %s is USE %s in the LEF and %s in the DEF" % (net, ours["use"], theirs["use"]))
        lef_boxes = sorted(box for shape_layer, box in ours["shapes"] if shape_layer == layer)
        def_boxes = sorted(box for shape_layer, box in theirs["shapes"] if shape_layer == layer)
        if not lef_boxes:
            faults.append("supply pin %s has no %s shape in the LEF" % (net, layer))
        elif lef_boxes != def_boxes:
            faults.append("supply pin %s: %d %s shapes in the LEF, %d in the DEF, or they differ"
                          % (net, len(lef_boxes), layer, len(def_boxes)))
        print("supply pin %s: %d shapes on %s (%s)" % (net, len(lef_boxes), layer, ours["use"]))

    # Feed points on the supply pins
    if arguments.feed_points:
        for net, points in sorted(feed_points(arguments.feed_points).items()):
            boxes = lef_pins.get(net, {"shapes": []})["shapes"]
            missed = [point for point in points
                      if not any(layer == point[0] and inside(point[1], point[2], box) for layer, box in boxes)]
            for layer, x, y in missed:
                faults.append("feed point of %s at (%.3f, %.3f) on %s lies on none of its pins" % (net, x, y, layer))
            print("feed points of %s: %d, %d on its pins" % (net, len(points), len(points) - len(missed)))

    # Obstructions
    outline = (0.0, 0.0, size[0], size[1])
    metals = sorted((layer for layer in used if METAL.match(layer)), key=lambda layer: int(layer[1:]))
    for layer in metals:
        covered = any(box[0] <= outline[0] and box[1] <= outline[1] and box[2] >= outline[2] and box[3] >= outline[3]
                      for box in obstructions.get(layer, []))
        if not covered:
            faults.append("the obstruction on %s leaves part of the outline free" % layer)
    print("layers used by the block: %s, each obstructed over the whole outline unless listed below"
          % " ".join(metals))

    # Shapes past the outline
    # A neighbour abuts each edge, so a shape may reach past it only where an
    # allowance names its layer, net and edge.
    shapes = [(layer, "OBS", box) for layer, boxes in obstructions.items() for box in boxes]
    shapes += [(layer, name, box) for name, pin in lef_pins.items() for layer, box in pin["shapes"]]
    overhang = {}
    for layer, net, box in shapes:
        for edge, reach in past_outline(box, size).items():
            count, worst = overhang.get((layer, net, edge), (0, 0.0))
            overhang[(layer, net, edge)] = (count + 1, max(worst, reach))
    groups = collections.defaultdict(list)
    for (layer, net, edge), (count, worst) in overhang.items():
        groups[(net, edge, worst, allowed.get((layer, net, edge)))].append("%s (%d)" % (layer, count))
    if not groups:
        print("no shape reaches past the outline")
    for (net, edge, worst, limit), layers in sorted(groups.items(), key=lambda item: item[0][:3]):
        judgement = "no allowance" if limit is None else "%.3f um allowed" % limit
        print("past the %s edge by %.3f um, %s: %s on %s" % (edge, worst, judgement, net, " ".join(sorted(layers))))
        if limit is None or worst > limit + 1e-6:
            faults.append("%s shapes on %s reach %.3f um past the %s edge, %s"
                          % (net, " ".join(sorted(layers)), worst, edge, judgement))
    for key in sorted(set(allowed) - set(overhang)):
        print("allowance %s:%s:%s is not used" % key)

    # Drop-in for an earlier release
    if arguments.pins_like:
        faults += compare_pins(arguments.pins_like, arguments.macro, size, lef_pins, obstructions,
                               arguments.supply_may_change)

    for fault in faults[:40]:
        print("FAIL: " + fault)
    if faults:
        print("%s: %d faults" % (arguments.lef, len(faults)))
        return 1
    print("%s agrees with %s" % (arguments.lef, arguments.def_file))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL: %s" % error)
        sys.exit(1)
