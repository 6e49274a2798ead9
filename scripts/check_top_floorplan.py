#!/usr/bin/env python3
"""Holds the column top's placed DEF and flow settings to its floorplan."""

import argparse
import re
import sys

ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
SLICES = {
    "u_slice_0": ("west", "north", "MY"),
    "u_slice_1": ("east", "north", "R0"),
    "u_slice_2": ("west", "south", "MY"),
    "u_slice_3": ("east", "south", "R0"),
}
ASPECT = (1.55, 1.85)
STRIP = (20.0, 30.0)
SPINE = (30.0, 42.0)
CHANNEL_MAX = 10.0
M5_PITCH = 0.048
NORTH_PINS = 770
SOUTH_PINS = 63
TOKEN_ORDER = {"req": 0, "opd": 1, "pair": 2}


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {section} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    for entry in statements(text, "COMPONENTS"):
        found = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    pins = {}
    for entry in statements(text, "PINS"):
        name = re.match(r"- (\S+)", entry).group(1)
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            raise ValueError(f"pin {name} is not placed")
        pins[name] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
    regions = set(re.findall(r"^\s*- (\S+) \(", text.split("REGIONS", 1)[1].split("END REGIONS")[0], re.M)) if "\nREGIONS" in text else set()
    return die, components, pins, regions


def read_size(lef):
    found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.M)
    if not found:
        raise ValueError(f"no SIZE in {lef}")
    return float(found.group(1)), float(found.group(2))


def read_settings(config):
    settings = {}
    for line in open(config):
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def north_key(name):
    token = re.match(r"p(\d)_(req|opd|pair)_token\[(\d+)\]$", name)
    if token:
        return (int(token.group(1)), 1, int(token.group(3)), TOKEN_ORDER[token.group(2)])
    control = re.match(r"p(\d)_\w+$", name)
    if control:
        return (int(control.group(1)), 0, 0, 0)
    return (1.5, 0, 0, 0)


def check(die, components, pins, regions, size, settings, outline):
    faults = []
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = height / width
    if not outline["aspect"][0] <= aspect <= outline["aspect"][1]:
        faults.append(f"outline {width:.2f} x {height:.2f} um has aspect {aspect:.2f}")
    if outline["max_width"] is not None and width > outline["max_width"] + 1e-6:
        faults.append(f"outline is {width:.3f} um wide, over {outline['max_width']:.3f} um")
    if outline["max_area"] is not None and width * height > outline["max_area"]:
        faults.append(f"outline is {width * height:.1f} um2, over {outline['max_area']:.1f} um2")

    # Slices
    boxes = {}
    for name, (side, row, orientation) in SLICES.items():
        if name not in components:
            faults.append(f"{name} is missing or unplaced")
            continue
        master, x, y, orient = components[name]
        boxes[name] = (x, y, x + size[0], y + size[1])
        if ORIENTATION.get(orient) != orientation:
            faults.append(f"{name} stands {ORIENTATION.get(orient, orient)}, not {orientation}")
        if (x + size[0] / 2 < width / 2) != (side == "west"):
            faults.append(f"{name} is not on the {side} side")
        if (y + size[1] / 2 > height / 2) != (row == "north"):
            faults.append(f"{name} is not in the {row} row")
    if len(boxes) == 4:
        for north, south in (("u_slice_0", "u_slice_2"), ("u_slice_1", "u_slice_3")):
            channel = boxes[north][1] - boxes[south][3]
            if not 0 <= channel <= CHANNEL_MAX:
                faults.append(f"channel between {north} and {south} is {channel:.2f} um")
        spine = boxes["u_slice_1"][0] - boxes["u_slice_0"][2]
        if not SPINE[0] <= spine <= SPINE[1]:
            faults.append(f"spine is {spine:.2f} um wide")
        strip = height - max(boxes["u_slice_0"][3], boxes["u_slice_1"][3])
        if not outline["strip"][0] <= strip <= outline["strip"][1]:
            faults.append(f"north strip is {strip:.2f} um tall")

    # Pin sides and order
    north = sorted((x, name) for name, (layer, x, y) in pins.items() if abs(y - die[3]) < 1)
    south = sorted((x, name) for name, (layer, x, y) in pins.items() if abs(y - die[1]) < 1)
    for name, (layer, x, y) in pins.items():
        is_north = re.match(r"p\d_|clk$|rst_n$", name) is not None
        if is_north and abs(y - die[3]) >= 1:
            faults.append(f"pin {name} is not on the north edge")
        if not is_north and abs(y - die[1]) >= 1:
            faults.append(f"pin {name} is not on the south edge")
        if layer not in ("M4", "M5", "M6", "M7"):
            faults.append(f"pin {name} is on {layer}")
    if len(north) != NORTH_PINS or len(south) != SOUTH_PINS:
        faults.append(f"{len(north)} north and {len(south)} south pins, {NORTH_PINS} and {SOUTH_PINS} expected")
    keys = [north_key(name) for x, name in north]
    if keys != sorted(keys):
        first = next(i for i in range(1, len(keys)) if keys[i] < keys[i - 1])
        faults.append(f"north pins out of order at {north[first][1]}")
    gaps = [b[0] - a[0] for a, b in zip(north, north[1:])]
    if gaps and min(gaps) < 2 * M5_PITCH - 1e-6:
        faults.append(f"north pins {min(gaps):.3f} um apart")
    if len(boxes) == 4 and south:
        if south[0][0] < boxes["u_slice_0"][2] or south[-1][0] > boxes["u_slice_1"][0]:
            faults.append("south pins reach beyond the spine")

    # Routing layers and regions
    if settings.get("MIN_ROUTING_LAYER") != "M2" or settings.get("MAX_ROUTING_LAYER") != "M7":
        faults.append("signal routing is not M2 to M7")
    for name in [f"{slice}_spine" for slice in SLICES] + [f"port{port}_strip" for port in range(4)]:
        if name not in regions:
            faults.append(f"region {name} is missing")

    # Port registers in the strip
    if len(boxes) == 4:
        strip_bottom = max(boxes["u_slice_0"][3], boxes["u_slice_1"][3])
        low = [name for name, (master, x, y, orient) in components.items()
               if name.startswith("g_port[") and master.startswith(("DFF", "SDF")) and y < strip_bottom]
        if low:
            faults.append(f"{len(low)} port registers lie below the north strip, such as {low[0]}")

    summary = (f"outline {width:.3f} x {height:.3f} um, {width * height:.1f} um2 (aspect {aspect:.2f}), "
               f"{len(north)} north pins {min(gaps) / M5_PITCH:.1f} M5 tracks apart, {len(south)} south pins")
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--aspect", type=float, nargs=2, default=ASPECT, help="height over width, lowest and highest")
    parser.add_argument("--strip", type=float, nargs=2, default=STRIP, help="north strip height range (um)")
    parser.add_argument("--max-width", type=float, help="widest outline (um)")
    parser.add_argument("--max-area", type=float, help="largest outline area (um2)")
    args = parser.parse_args()
    outline = {"aspect": args.aspect, "strip": args.strip, "max_width": args.max_width, "max_area": args.max_area}
    try:
        die, components, pins, regions = read_def(args.def_file)
        faults, summary = check(die, components, pins, regions, read_size(args.slice_lef), read_settings(args.config),
                               outline)
    except (OSError, ValueError, AttributeError, StopIteration) as error:
        print(f"FAIL top floorplan: {error}")
        return 1
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{'FAIL' if faults else 'PASS'} top floorplan: {summary}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
