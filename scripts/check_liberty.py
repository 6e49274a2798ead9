#!/usr/bin/env python3
"""Hold a block's Liberty view to its abstract LEF and to the corner it is named for."""
import argparse
import collections
import re
import sys

# Nominal voltage and temperature of the kit's corners
CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
GROUP = re.compile(r'^\s*(pin|bus|pg_pin|cell|library)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]+?)"?\s*;')


class CheckError(Exception):
    pass


def lef_pins(path, macro):
    pins = {}
    current = None
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif inside and words[0] == "PIN":
            current = words[1]
            pins[current] = {}
        elif inside and current and words[0] in ("DIRECTION", "USE"):
            pins[current][words[0].lower()] = words[1]
        elif inside and words[:2] == ["END", current]:
            current = None
    if not pins:
        raise CheckError("%s: no pins of macro %s" % (path, macro))
    return {name: pin for name, pin in pins.items() if pin.get("use", "SIGNAL") not in ("POWER", "GROUND")}, \
        sorted(name for name, pin in pins.items() if pin.get("use") in ("POWER", "GROUND"))


def read_liberty(path):
    library = {}
    cells = []
    pins = {}
    supplies = []
    depth = 0
    pin = None
    pin_depth = None
    for line in open(path):
        group = GROUP.match(line)
        if group:
            kind, name = group.groups()
            if kind == "library":
                library["name"] = name
            elif kind == "cell":
                cells.append(name)
            elif kind == "pg_pin":
                supplies.append(name)
            elif kind == "pin":
                pin = {"direction": None, "clock": False, "arcs": collections.Counter()}
                pins[name] = pin
                pin_depth = depth
        attribute = ATTRIBUTE.match(line)
        if attribute:
            key, value = attribute.groups()
            if key in ("nom_voltage", "nom_temperature", "time_unit") and depth == 1:
                library[key] = value
            elif pin is not None and key == "direction" and pin["direction"] is None:
                pin["direction"] = value
            elif pin is not None and key == "clock":
                pin["clock"] = value == "true"
            elif pin is not None and key == "timing_type":
                pin["arcs"][value] += 1
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
    if depth != 0:
        raise CheckError("%s: unbalanced braces" % path)
    return library, cells, pins, supplies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--corner", choices=sorted(CORNERS), required=True)
    parser.add_argument("--clock", action="append", default=[], help="clock pin of the block")
    arguments = parser.parse_args()
    library, cells, pins, supplies = read_liberty(arguments.liberty)
    expected, supply_names = lef_pins(arguments.lef, arguments.cell)
    faults = []
    if cells != [arguments.cell]:
        faults.append("cells %s, expected %s alone" % (cells, arguments.cell))
    voltage, temperature = CORNERS[arguments.corner]
    try:
        if abs(float(library["nom_voltage"]) - voltage) > 1e-3 or abs(float(library["nom_temperature"]) - temperature) > 1e-3:
            faults.append("nominal %s V, %s C, not the %s corner's %.2f V, %.0f C"
                          % (library["nom_voltage"], library["nom_temperature"], arguments.corner, voltage, temperature))
    except KeyError as missing:
        faults.append("no %s in the library" % missing)
    if library.get("time_unit") != "1ps":
        faults.append("time unit %s, expected 1ps" % library.get("time_unit"))
    for name in sorted(set(expected) - set(pins)):
        faults.append("LEF pin %s has no Liberty pin" % name)
    for name in sorted(set(pins) - set(expected)):
        faults.append("Liberty pin %s is not in the LEF" % name)
    for name in sorted(set(pins) & set(expected)):
        if pins[name]["direction"] != expected[name].get("direction", "").lower():
            faults.append("pin %s is %s in the Liberty and %s in the LEF"
                          % (name, pins[name]["direction"], expected[name].get("direction")))
    for name in arguments.clock:
        if not pins.get(name, {}).get("clock"):
            faults.append("clock pin %s is not marked as a clock" % name)
    if sorted(supplies) != supply_names:
        faults.append("supply pins %s in the Liberty, %s in the LEF" % (sorted(supplies), supply_names))
    arcs = collections.Counter()
    for pin in pins.values():
        arcs.update(pin["arcs"])
    without = sorted(name for name, pin in pins.items() if not pin["arcs"])
    if not arcs:
        faults.append("no timing arc")
    print("%s: %s, %d pins, arcs %s" % (arguments.liberty, library.get("name"), len(pins),
                                        ", ".join("%s %d" % item for item in sorted(arcs.items()))))
    if without:
        print("pins without an arc: %d (%s)" % (len(without), " ".join(without[:8])))
    for fault in faults[:30]:
        print("FAIL: " + fault)
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print("FAIL: %s" % error)
        sys.exit(1)
