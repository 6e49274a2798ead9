#!/usr/bin/env python3
"""Hold the slice's floorplan and placed DEF to the floorplan and scan targets."""
import argparse
import glob
import gzip
import os
import re
import sys

UTILIZATION_TOLERANCE = 0.03
CHAIN_LENGTH_SPREAD = 1
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
SCAN_FLOP = re.compile(r"^SDFH")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise ValueError("no %s section" % section)
    return [item.strip() for item in re.split(r";\s*\n", match.group(1)) if item.strip().startswith("-")]


class Design:
    def __init__(self, path, sizes):
        text = open(path).read()
        self.path = path
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.dbu for value in box.groups()]

        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            site_height = 0.27
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu,
                              y / self.dbu + site_height * count_y))

        self.components = {}
        for item in statements(text, "COMPONENTS"):
            words = item.split()
            name, master = words[1], words[2]
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
            if master not in sizes:
                raise ValueError("%s: no LEF size for %s" % (path, master))
            width, height = sizes[master]
            if place:
                x, y = int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu
                orient = place.group(4)
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = (x, y, x + width, y + height)
            else:
                orient, box = None, None
            self.components[name] = {"master": master, "orient": orient, "box": box, "area": width * height}

        self.pins = {}
        for item in statements(text, "PINS"):
            name = item.split()[1]
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
            special = "+ SPECIAL" in item
            self.pins[name] = {"layer": layer.group(1) if layer else None, "special": special,
                               "x": int(place.group(1)) / self.dbu if place else None,
                               "y": int(place.group(2)) / self.dbu if place else None,
                               "left": int(layer.group(2)) / self.dbu if layer else 0.0}

        self.special_layers = set(re.findall(r"(?:ROUTED|NEW|\+ RECT|\+ POLYGON)\s+(\w+)\s", self.section_text(text, "SPECIALNETS")))
        self.net_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s", self.section_text(text, "NETS")))

        self.net_pins = {}
        self.pin_net = {}
        for item in statements(text, "NETS"):
            net = item.split()[1]
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
            self.net_pins[net] = members
            for member in members:
                self.pin_net[member] = net

    @staticmethod
    def section_text(text, section):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
        return match.group(1) if match else ""

    def core(self):
        xs = [row[0] for row in self.rows] + [row[2] for row in self.rows]
        ys = [row[1] for row in self.rows] + [row[3] for row in self.rows]
        for component in self.macros().values():
            xs += [component["box"][0], component["box"][2]]
            ys += [component["box"][1], component["box"][3]]
        return min(xs), min(ys), max(xs), max(ys)

    def macros(self):
        return {name: component for name, component in self.components.items()
                if component["master"].startswith("fake")}

    def utilization(self):
        x0, y0, x1, y1 = self.core()
        used = sum(component["area"] for component in self.components.values()
                   if not component["master"].startswith(("FILLER", "DECAP")))
        return used / ((x1 - x0) * (y1 - y0))


def overlaps(first, second, margin=1e-6):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def trace_chains(design, chain_count):
    """Follow each chain from scan_in through SI and QN, passing buffers and inverters."""
    failures = []
    chains = []
    for chain in range(chain_count):
        start = design.pin_net.get(("PIN", "scan_in[%d]" % chain))
        end_pin = ("PIN", "scan_out[%d]" % chain)
        if start is None:
            failures.append("scan_in[%d] drives no net" % chain)
            chains.append([])
            continue
        order = []
        net = start
        ended = False
        while net is not None and len(order) <= len(design.components):
            next_flops = []
            reached_end = False
            pending = [net]
            seen = set()
            while pending:
                current = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                for member in design.net_pins.get(current, []):
                    if member == end_pin:
                        reached_end = True
                        continue
                    name, pin = member
                    component = design.components.get(name)
                    if component is None:
                        continue
                    if pin == "SI" and SCAN_FLOP.match(component["master"]):
                        next_flops.append(name)
                    elif pin == "A" and PASS_THROUGH.match(component["master"]):
                        output = design.pin_net.get((name, "Y"))
                        if output:
                            pending.append(output)
            if len(next_flops) > 1:
                failures.append("chain %d forks at net %s" % (chain, current))
                break
            if next_flops:
                flop = next_flops[0]
                order.append(flop)
                net = design.pin_net.get((flop, "QN"))
                continue
            ended = reached_end
            break
        if not ended:
            failures.append("chain %d does not reach scan_out[%d]" % (chain, chain))
        chains.append(order)
    return chains, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the slice's flow settings (config.mk)")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for cell sizes")
    parser.add_argument("--max-layer", default="M6", help="highest routing layer of the slice")
    parser.add_argument("--spare-prefix", help="name prefix of spare flops, which must be on no chain")
    parser.add_argument("--max-die-width", type=float, help="widest die that the column leaves the slice (um)")
    parser.add_argument("--pin-order-from", help="pin names north to south, one a line, or a DEF whose west-edge order the slice must keep")
    parser.add_argument("--write-pin-order", help="write the placed DEF's pin order, north to south, to this file")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    lef_files = arguments.lef
    if not lef_files:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lef_files = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
        lef_files += [os.path.join(platform, name) for name in ("fakeram7_256x32.lef", "fakeregfile_128x64.lef")]
    sizes = read_sizes(lef_files)
    floorplan = Design(arguments.floorplan, sizes)
    placed = Design(arguments.placed, sizes)
    failures = []

    # Utilization at the floorplan
    target = float(settings["SLICE_UTILIZATION"])
    utilization = floorplan.utilization()
    print("utilization at the floorplan %.1f%% (target %.0f%%), placed %.1f%%"
          % (100 * utilization, 100 * target, 100 * placed.utilization()))
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        failures.append("floorplan utilization %.1f%% is more than %.0f points from %.0f%%"
                        % (100 * utilization, 100 * UTILIZATION_TOLERANCE, 100 * target))

    # Width that the column leaves
    die_width = placed.die[2] - placed.die[0]
    if arguments.max_die_width is not None:
        print("die %.3f x %.3f um, width limit %.3f um" % (die_width, placed.die[3] - placed.die[1], arguments.max_die_width))
        if die_width > arguments.max_die_width + 1e-6:
            failures.append("die is %.3f um wide, over %.3f um" % (die_width, arguments.max_die_width))

    # Macros: orientation and keep-outs
    halo_x = float(settings["SLICE_HALO_X"])
    halo_y = float(settings["SLICE_HALO_Y"])
    if halo_x <= 0 or halo_y <= 0:
        failures.append("macro halo %.2f x %.2f um is not set" % (halo_x, halo_y))
    macros = placed.macros()
    if not macros:
        failures.append("no macros in %s" % placed.path)
    for name, macro in sorted(macros.items()):
        if macro["orient"] != "N":
            failures.append("macro %s is %s, not R0 with its pins facing west" % (name, macro["orient"]))
        box = macro["box"]
        keep_out = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        for row in placed.rows:
            if overlaps(row, keep_out):
                failures.append("a row enters the halo of %s" % name)
                break
        for other, component in placed.components.items():
            if other == name or component["box"] is None:
                continue
            if overlaps(component["box"], keep_out):
                failures.append("%s lies in the halo of %s" % (other, name))
    print("macros: %d, halo %.2f x %.2f um" % (len(macros), halo_x, halo_y))

    # Channels between macros side by side
    # Two macros that share rows of height face each other across a channel
    # that must hold the pin wires and hold buffers of the eastern one.
    channel = float(settings["SLICE_BANK_CHANNEL"])
    names = sorted(macros)
    narrowest = None
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = macros[first]["box"], macros[second]["box"]
            if a[1] >= b[3] or b[1] >= a[3]:
                continue
            gap = max(a[0], b[0]) - min(a[2], b[2])
            narrowest = gap if narrowest is None else min(narrowest, gap)
            if gap < channel - 1e-6:
                failures.append("channel between %s and %s is %.3f um, under %.2f" % (first, second, gap, channel))
    if narrowest is not None:
        print("narrowest channel between macros side by side %.3f um (at least %.2f)" % (narrowest, channel))

    # Pins on the west edge
    west = placed.die[0]
    signal_pins = {name: pin for name, pin in placed.pins.items() if not pin["special"]}
    for name, pin in sorted(signal_pins.items()):
        if pin["x"] is None:
            failures.append("pin %s is not placed" % name)
        elif abs(pin["x"] + pin["left"] - west) > 1e-3:
            failures.append("pin %s is not on the west edge (x %.3f)" % (name, pin["x"]))
    print("signal pins: %d" % len(signal_pins))

    # Pin order along the west edge, north to south, against a reference
    def west_order(design):
        pins = [(pin["y"], name) for name, pin in design.pins.items() if not pin["special"] and pin["y"] is not None]
        return [name for y, name in sorted(pins, reverse=True)]
    if arguments.write_pin_order:
        with open(arguments.write_pin_order, "w") as out:
            out.write("# Slice pins north to south, written by scripts/check_floorplan.py --write-pin-order from %s\n"
                      % arguments.placed)
            out.write("".join(name + "\n" for name in west_order(placed)))
    if arguments.pin_order_from:
        if arguments.pin_order_from.endswith(".def"):
            expected = west_order(Design(arguments.pin_order_from, sizes))
        else:
            expected = [line.strip() for line in open(arguments.pin_order_from) if line.strip() and not line.startswith("#")]
        found = west_order(placed)
        if expected != found:
            where = next((i for i, pair in enumerate(zip(expected, found)) if pair[0] != pair[1]), min(len(expected), len(found)))
            failures.append("pin order differs from %s at position %d" % (arguments.pin_order_from, where))
        print("pin order north to south: %d pins against %s" % (len(found), arguments.pin_order_from))

    # Routing layers
    max_layer = settings.get("MAX_ROUTING_LAYER")
    if max_layer != arguments.max_layer:
        failures.append("MAX_ROUTING_LAYER is %s, not %s" % (max_layer, arguments.max_layer))
    limit = LAYER_ORDER.index(arguments.max_layer)
    used = {pin["layer"] for pin in placed.pins.values() if pin["layer"]} | placed.special_layers | placed.net_layers
    for layer in sorted(used):
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit:
            failures.append("layer %s is used above %s" % (layer, arguments.max_layer))

    # Scan chains
    chain_count = int(settings["SLICE_SCAN_CHAINS"])
    chains, chain_failures = trace_chains(placed, chain_count)
    failures += chain_failures
    flops = {name for name, component in placed.components.items() if SCAN_FLOP.match(component["master"])}
    plain = [name for name, component in placed.components.items() if component["master"].startswith("DFF")]
    if plain:
        failures.append("%d flops have no scan twin, such as %s" % (len(plain), plain[0]))
    stitched = [flop for chain in chains for flop in chain]
    if len(stitched) != len(set(stitched)):
        failures.append("a flop sits on two chains")
    spares = set()
    if arguments.spare_prefix:
        spares = {flop for flop in flops if flop.startswith(arguments.spare_prefix)}
        chained = sorted(spares & set(stitched))
        if chained:
            failures.append("%d spare flops are on a chain, such as %s" % (len(chained), chained[0]))
    missing = flops - spares - set(stitched)
    if missing:
        failures.append("%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    lengths = [len(chain) for chain in chains]
    if lengths and max(lengths) - min(lengths) > CHAIN_LENGTH_SPREAD:
        failures.append("chain lengths %s are not balanced" % lengths)
    print("scan chains: %d, lengths %s, %d scan flops" % (len(chains), lengths, len(flops)))
    if arguments.spare_prefix:
        print("spare flops left out (%s): %d" % (arguments.spare_prefix, len(spares)))

    for failure in failures[:50]:
        print("FAIL: %s" % failure)
    if failures:
        print("floorplan check: %d failures" % len(failures))
        return 1
    print("floorplan check: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print("FAIL: %s" % error)
        sys.exit(1)
