#!/usr/bin/env python3
"""Writes the column's north-edge pin positions from its final DEF, for the abutting column."""

import argparse
import csv
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    top = int(die.group(4)) / scale
    pins = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1].replace("\\", "")
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shape = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not direction or not shape or not place:
            raise ValueError(f"pin {name} has no direction, layer or place")
        x0, y0, x1, y1 = (int(value) / scale for value in shape.groups()[1:])
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        if place.group(3) not in ("N", "S"):
            raise ValueError(f"pin {name} stands {place.group(3)}, not N or S")
        if place.group(3) == "S":
            x0, x1, y0, y1 = -x1, -x0, -y1, -y0
        pins.append({"pin": name, "direction": direction.group(1).lower(), "layer": shape.group(1),
                     "x_um": x + (x0 + x1) / 2, "y_um": y + (y0 + y1) / 2,
                     "width_um": x1 - x0, "height_um": y1 - y0, "top": abs(y + y1 - top) < 1e-3})
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the column")
    parser.add_argument("--output", required=True, help="CSV to write, one row a north pin from west to east")
    parser.add_argument("--expect", type=int, required=True, help="number of north pins")
    args = parser.parse_args()
    try:
        pins = read_pins(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL north pins: {error}")
        return 1
    north = sorted((pin for pin in pins if re.match(r"p\d_|clk$|rst_n$", pin["pin"])), key=lambda pin: pin["x_um"])
    faults = [f"{pin['pin']} does not reach the north edge" for pin in north if not pin["top"]]
    if len(north) != args.expect:
        faults.append(f"{len(north)} north pins, {args.expect} expected")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    with open(args.output, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["pin", "direction", "layer", "x_um", "y_um", "width_um", "height_um"])
        for pin in north:
            writer.writerow([pin["pin"], pin["direction"], pin["layer"], f"{pin['x_um']:.4f}", f"{pin['y_um']:.4f}",
                             f"{pin['width_um']:.4f}", f"{pin['height_um']:.4f}"])
    pitch = min(b["x_um"] - a["x_um"] for a, b in zip(north, north[1:]))
    print(f"north pins: {len(north)} from x = {north[0]['x_um']:.3f} to {north[-1]['x_um']:.3f} um, "
          f"closest {pitch:.3f} um apart, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
