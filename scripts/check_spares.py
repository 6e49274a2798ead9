#!/usr/bin/env python3
"""Hold one level's spare cell groups to their plan: ties, scan, mix and distance."""
import argparse
import csv
import glob
import gzip
import os
import re
import sys

from check_floorplan import Design, read_sizes
from check_targets import LIMITS
from scan_chains import Parser

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
SCAN_PORT = re.compile(r"^scan_(in|out)(\[\d+\])?$")
TIE = "tie"
LISTED_FAILURES = 50
HOLD_BUFFER = re.compile(r"(^|/)hold\d+$")


def read_cells(lef_files):
    cells = {}
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                    cells[macro] = {"class": "", "inputs": [], "outputs": []}
                elif macro is None:
                    continue
                elif words == ["END", macro]:
                    macro = None
                elif words[0] == "CLASS" and pin is None:
                    cells[macro]["class"] = " ".join(words[1:])
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    cells[macro]["direction_" + pin] = words[1]
                elif words[0] == "USE" and pin:
                    cells[macro]["use_" + pin] = words[1]

    # Signal pins by direction
    for cell in cells.values():
        for key in [key for key in cell if key.startswith("direction_")]:
            pin = key[len("direction_"):]
            if cell.get("use_" + pin) in ("POWER", "GROUND"):
                continue
            if cell[key] == "INPUT":
                cell["inputs"].append(pin)
            elif cell[key] in ("OUTPUT", "INOUT"):
                cell["outputs"].append(pin)
    return cells


def parse_mix(text):
    mix = {}
    for item in text.split(","):
        match = re.match(r"^\s*([a-z][a-z0-9]*)=(\w+):(\d+)\s*$", item)
        if not match:
            raise ValueError("cannot read --mix item '%s' (FUNCTION=MASTER:COUNT)" % item)
        function, master, count = match.group(1), match.group(2), int(match.group(3))
        if function in mix:
            raise ValueError("--mix names %s twice" % function)
        mix[function] = (master, count)
    if mix.get(TIE, (None, 0))[1] != 1:
        raise ValueError("--mix must hold exactly one tie cell a group (tie=MASTER:1)")
    if len(mix) < 2:
        raise ValueError("--mix holds no spare function besides the tie cell")
    return mix


class Connections:
    """Instance pins and net members of one view, with names unescaped."""

    def __init__(self, label):
        self.label = label
        self.masters = {}
        self.pins = {}
        self.members = {}
        self.parent = {}

    def add(self, instance, pin, net):
        self.pins.setdefault(instance, {})[pin] = net
        self.members.setdefault(net, []).append((instance, pin))

    def net(self, name):
        while self.parent.get(name, name) != name:
            name = self.parent[name]
        return name

    @classmethod
    def from_def(cls, design):
        view = cls("DEF")
        for name, component in design.components.items():
            view.masters[name.replace("\\", "")] = component["master"]
        for net, members in design.net_pins.items():
            for instance, pin in members:
                view.add(instance.replace("\\", ""), pin.replace("\\", ""), net.replace("\\", ""))
        return view

    @classmethod
    def from_netlist(cls, module):
        view = cls("netlist")
        for left, right in module.assigns:
            left, right = view.net(left), view.net(right)
            if left != right:
                view.parent[left] = right
        for port in module.ports:
            for bit in module.bits(port):
                view.add("PIN", bit, view.net(bit))
        for cell, name, pins in module.instances:
            view.masters[name] = cell
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    view.add(name, pin if len(bits) == 1 else "%s[%d]" % (pin, offset), view.net(bit))
        return view


def spare_names(view, prefix, pattern, problems):
    spares = {}
    for name in sorted(view.masters):
        if not name.startswith(prefix):
            continue
        match = pattern.match(name)
        if not match:
            problems.append("%s: %s has the spare prefix but not a spare name (%sgNN_FUNC_K or %sgNN_tie)"
                            % (view.label, name, prefix, prefix))
            continue
        group = int(match.group(1))
        function = TIE if match.group(2) else match.group(3)
        index = 0 if match.group(2) else int(match.group(4))
        spares[name] = (group, function, index)
    return spares


def check_mix(spares, view, groups, mix, prefix):
    problems = []
    found = {}
    for name, (group, function, index) in spares.items():
        found.setdefault(group, {}).setdefault(function, []).append(index)
        if function not in mix:
            problems.append("%s: %s is of no planned function" % (view.label, name))
        elif view.masters[name] != mix[function][0]:
            problems.append("%s: %s is %s, not %s" % (view.label, name, view.masters[name], mix[function][0]))

    for group in sorted(set(found) | set(range(groups))):
        if group >= groups:
            problems.append("%s: group %02d is beyond the %d planned groups" % (view.label, group, groups))
            continue
        if group not in found:
            problems.append("%s: group %02d is missing" % (view.label, group))
            continue
        for function, (master, count) in mix.items():
            indexes = sorted(found[group].get(function, []))
            if function == TIE and not indexes:
                problems.append("%s: group %02d has no tie cell %sg%02d_tie" % (view.label, group, prefix, group))
            elif function != TIE and indexes != list(range(count)):
                problems.append("%s: group %02d holds %d %s (numbered %s), %d planned"
                                % (view.label, group, len(indexes), function,
                                   ",".join(str(index) for index in indexes) or "none", count))
    return problems


def used_spares(view, spares, cells, prefix):
    """Spares with an input off the group's tie net or an output on a net, with those pins."""
    used = {}
    for name, (group, function, _) in sorted(spares.items()):
        master = view.masters[name]
        if function == TIE or master not in cells:
            continue
        tie_net = view.net("%sg%02d_lo" % (prefix, group))
        connected = view.pins.get(name, {})
        pins = {pin: connected[pin] for pin in cells[master]["inputs"]
                if pin in connected and connected[pin] != tie_net}
        pins.update({pin: connected[pin] for pin in cells[master]["outputs"] if connected.get(pin) is not None})
        if pins:
            used[name] = pins
    return used


def check_used(view, spares, used, planned, cells):
    """The used spares against the planned list: each once, each driving a net of its own."""
    problems = []
    for name in sorted(set(used) - set(planned)):
        problems.append("%s: spare %s is used (%s) but not in the used list"
                        % (view.label, name, " ".join("%s=%s" % item for item in sorted(used[name].items()))))
    for name in sorted(set(planned) - set(used)):
        if name not in spares:
            problems.append("%s: the used list names %s, which is no spare of this layout" % (view.label, name))
        else:
            problems.append("%s: the used list names %s, which the layout leaves unused" % (view.label, name))
    for name, pins in sorted(used.items()):
        master = view.masters[name]
        outputs = [pin for pin in cells[master]["outputs"] if pin in pins]
        if not outputs:
            problems.append("%s: used spare %s drives nothing" % (view.label, name))
        for pin in outputs:
            drivers = [(instance, other) for instance, other in view.members.get(pins[pin], [])
                       if instance in view.masters and other in cells.get(view.masters[instance], {}).get("outputs", [])]
            if len(drivers) > 1:
                problems.append("%s: used spare %s %s shares net %s with %s"
                                % (view.label, name, pin, pins[pin],
                                   ", ".join("%s %s" % driver for driver in drivers if driver != (name, pin))))
    return problems


def check_wiring(view, spares, cells, prefix, used=()):
    problems = []
    tie_nets = {}
    for group in sorted({group for group, _, _ in spares.values()}):
        tie_name = "%sg%02d_lo" % (prefix, group)
        tie_nets[group] = view.net(tie_name)
        if tie_nets[group] not in view.members:
            problems.append("%s: tie net %s is missing" % (view.label, tie_name))

    expected = {}
    for name, (group, function, _) in sorted(spares.items()):
        tie_net = tie_nets[group]
        master = view.masters[name]
        if master not in cells:
            problems.append("%s: %s is of master %s, which no LEF holds" % (view.label, name, master))
            continue
        connected = view.pins.get(name, {})
        kind = "spare flop" if function == "dff" else "spare"
        if name in used:
            # A used spare keeps only its unused inputs on the tie net.
            for pin in cells[master]["inputs"]:
                if connected.get(pin) == tie_net:
                    expected[(name, pin)] = tie_net
            continue

        # Inputs on the tie net
        for pin in cells[master]["inputs"]:
            net = connected.get(pin)
            expected[(name, pin)] = tie_net
            if net is None:
                problems.append("%s: %s %s %s is unconnected, not on %s" % (view.label, kind, name, pin, tie_net))
            elif net != tie_net:
                problems.append("%s: %s %s %s is on %s, not on %s" % (view.label, kind, name, pin, net, tie_net))

        # Outputs open, except the tie cell's
        for pin in cells[master]["outputs"]:
            net = connected.get(pin)
            if function == TIE:
                expected[(name, pin)] = tie_net
                if net != tie_net:
                    problems.append("%s: tie cell %s %s is on %s, not on %s"
                                    % (view.label, name, pin, net or "no net", tie_net))
            elif net is not None:
                problems.append("%s: %s %s %s is on %s, it must be open" % (view.label, kind, name, pin, net))

        for pin in sorted(set(connected) - set(cells[master]["inputs"]) - set(cells[master]["outputs"])):
            problems.append("%s: %s %s has pin %s, which its LEF lacks" % (view.label, kind, name, pin))

    # Nothing else on a tie net
    for group, tie_net in sorted(tie_nets.items()):
        for instance, pin in view.members.get(tie_net, []):
            if expected.get((instance, pin)) != tie_net:
                problems.append("%s: tie net %s also reaches %s %s" % (view.label, tie_net, instance, pin))
    return problems


def scan_nets(view):
    """Nets on a scan_in or scan_out port, followed through buffers and inverters."""
    pending = [net for net, members in view.members.items()
               if any(SCAN_PORT.match(pin) for _, pin in members)]
    reached = set()
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        for instance, pin in view.members.get(net, []):
            if pin in ("A", "Y") and PASS_THROUGH.match(view.masters.get(instance, "")):
                other = view.pins.get(instance, {}).get("Y" if pin == "A" else "A")
                if other is not None:
                    pending.append(other)
    return reached


def check_scan(view, spares):
    problems = []
    for net in sorted(scan_nets(view)):
        for instance, pin in view.members[net]:
            if instance in spares:
                problems.append("%s: spare %s %s is on scan net %s" % (view.label, instance, pin, net))
    return problems


def centre(component):
    box = component["box"]
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate-level netlist holding the level's top module; can be repeated")
    parser.add_argument("--lef", action="append", default=[],
                        help="more LEF files, such as a hardened block's (the kit's are always read)")
    parser.add_argument("--groups", type=int, required=True, help="planned number of groups")
    parser.add_argument("--mix", required=True,
                        help="cells of one group, FUNCTION=MASTER:COUNT,... with tie=MASTER:1")
    parser.add_argument("--distance", type=float, required=True,
                        help="largest distance in um from a functional cell to a spare of each function")
    parser.add_argument("--prefix", default="spare_", help="instance name prefix of every spare")
    parser.add_argument("--list", help="CSV of every spare for the fix scripts")
    parser.add_argument("--used", help="spares that a fix uses, separated by spaces or commas; "
                        "without it every spare must be unused")
    parser.add_argument("--unused-distance", type=float,
                        help="largest distance in um from a cell, the used spares included, to an unused spare "
                        "of each function; without it that distance is only reported with --used")
    arguments = parser.parse_args()

    problems = []
    mix = parse_mix(arguments.mix)
    planned = re.split(r"[\s,]+", arguments.used.strip()) if arguments.used is not None else []
    planned = [name for name in planned if name]
    if arguments.used is not None and not planned:
        raise ValueError("--used names no spare")
    if arguments.unused_distance is not None and not arguments.unused_distance > 0:
        raise ValueError("--unused-distance must be a positive distance, not %g" % arguments.unused_distance)
    twice = sorted({name for name in planned if planned.count(name) > 1})
    if twice:
        problems.append("the used list names %s twice" % ", ".join(twice))
    if "FLOW_HOME" not in os.environ:
        raise ValueError("FLOW_HOME is not set, so the kit's LEFs cannot be found")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lef_files = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    lef_files += [os.path.join(platform, name) for name in ("fakeram7_256x32.lef", "fakeregfile_128x64.lef")]
    lef_files += arguments.lef
    cells = read_cells(lef_files)
    for function, (master, _) in sorted(mix.items()):
        if master not in cells:
            raise ValueError("no LEF holds %s (%s)" % (master, function))

    # Layout
    design = Design(arguments.def_file, read_sizes(lef_files))
    text = open(arguments.def_file).read()
    top = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    for section, parsed in (("COMPONENTS", design.components), ("NETS", design.net_pins)):
        declared = int(re.search(r"^%s (\d+) ;" % section, text, re.M).group(1))
        if declared != len(parsed):
            problems.append("DEF: %d %s read, %d declared" % (len(parsed), section, declared))
    layout = Connections.from_def(design)
    components = {name.replace("\\", ""): component for name, component in design.components.items()}

    # Netlist
    module = None
    defined = set()
    for path in arguments.netlist:
        for candidate in Parser(open(path).read(), path).modules():
            defined.add(candidate.name)
            if candidate.name == top:
                module = candidate
    if module is None:
        raise ValueError("no module %s in %s" % (top, " ".join(arguments.netlist)))
    netlist = Connections.from_netlist(module)

    # Spares by name
    pattern = re.compile(r"^%sg(\d\d)_(?:(%s)|([a-z][a-z0-9]*)_(\d+))$" % (re.escape(arguments.prefix), TIE))
    spares = spare_names(layout, arguments.prefix, pattern, problems)
    netlist_spares = spare_names(netlist, arguments.prefix, pattern, problems)
    if not spares:
        problems.append("DEF: no instance starts with %s" % arguments.prefix)
    for label, other, first, second in (("netlist", "DEF", spares, netlist_spares),
                                        ("DEF", "netlist", netlist_spares, spares)):
        missing = sorted(set(first) - set(second))
        if missing:
            problems.append("%s: %d spares of the %s are missing, such as %s" % (label, len(missing), other, missing[0]))
    masters = [name for name in sorted(set(spares) & set(netlist_spares)) if layout.masters[name] != netlist.masters[name]]
    if masters:
        problems.append("%d spares differ in master between DEF and netlist, such as %s" % (len(masters), masters[0]))

    # Mix, ties and scan
    if spares:
        problems += check_mix(spares, layout, arguments.groups, mix, arguments.prefix)
    used = {}
    for view, found in ((layout, spares), (netlist, netlist_spares)):
        in_use = used_spares(view, found, cells, arguments.prefix) if planned else {}
        if planned:
            problems += check_used(view, found, in_use, planned, cells)
        if view is layout:
            used = in_use
        problems += check_wiring(view, found, cells, arguments.prefix, in_use)
        problems += check_scan(view, found)
    for view in (layout, netlist):
        unknown = sorted({master for master in view.masters.values() if master not in cells} - defined)
        if unknown:
            problems.append("%s: no LEF holds %s" % (view.label, ", ".join(unknown[:5])))

    # Areas
    area = {function: 0.0 for function in mix}
    count = {function: 0 for function in mix}
    for name, (_, function, _) in spares.items():
        if function in mix:
            area[function] += components[name]["area"]
            count[function] += 1
    spare_area = sum(area.values())
    standard_area = 0.0
    functional = []
    for name, component in components.items():
        master = component["master"]
        if not cells.get(master, {}).get("class", "").startswith("CORE") or name in spares:
            continue
        if master.startswith(PHYSICAL):
            continue
        standard_area += component["area"]
        if component["box"] is None:
            problems.append("DEF: %s is not placed" % name)
        else:
            functional.append((name, centre(component)))

    # Hold and SLVT shares with the used spares counted as cells
    # As the layout targets count them: cells of class CORE, SLVT by the
    # master's suffix, hold buffers by their name.
    shares = None
    if planned:
        cell_count = slvt = 0
        cell_area = hold_area = 0.0
        for name, component in components.items():
            master = component["master"]
            if cells.get(master, {}).get("class") != "CORE" or (name in spares and name not in used):
                continue
            cell_count += 1
            cell_area += component["area"]
            slvt += master.endswith("_SL")
            if HOLD_BUFFER.search(name):
                hold_area += component["area"]
        shares = {"hold_area_pct": 100 * hold_area / max(cell_area, 1e-9),
                  "slvt_cells_pct": 100.0 * slvt / max(cell_count, 1)}
        for figure, value in shares.items():
            comparison, limit, label = LIMITS[figure]
            if not (value < limit if comparison == "<" else value <= limit):
                problems.append("%s is %.2f with the used spares counted, limit %s %g" % (label, value, comparison, limit))

    x0, y0, x1, y1 = design.core()
    utilization = design.utilization()
    bare_utilization = utilization - spare_area / ((x1 - x0) * (y1 - y0))

    # Distance rule
    centres = {function: [] for function in mix if function != TIE}
    for name, (_, function, _) in spares.items():
        component = components[name]
        if component["box"] is None:
            problems.append("DEF: %s is not placed" % name)
        elif function in centres:
            centres[function].append(centre(component))
    worst = {}
    for function, points in centres.items():
        if not spares:
            break
        if not points:
            problems.append("DEF: no placed %s spare" % function)
            continue
        far = []
        worst[function] = (0.0, "none")
        for name, (x, y) in functional:
            distance = min(abs(x - px) + abs(y - py) for px, py in points)
            if distance > worst[function][0]:
                worst[function] = (distance, name)
            if distance > arguments.distance:
                far.append(name)
        if far:
            problems.append("DEF: %d functional cells have no %s spare within %g um, worst %s at %.1f um"
                            % (len(far), function, arguments.distance, worst[function][1], worst[function][0]))

    # Distance rule on the unused spares
    # A used spare is logic now, so it is measured like a functional cell and
    # serves no cell as a spare.
    unused_worst = {}
    unused_count = {}
    if spares and (planned or arguments.unused_distance is not None):
        measured = functional + [(name, centre(components[name])) for name in sorted(used)
                                 if components[name]["box"] is not None]
        for function in centres:
            points = [centre(components[name]) for name, (_, kind, _) in spares.items()
                      if kind == function and name not in used and components[name]["box"] is not None]
            unused_count[function] = len(points)
            if not points:
                if arguments.unused_distance is not None:
                    problems.append("DEF: every %s spare is used" % function)
                continue
            far = []
            unused_worst[function] = (0.0, "none")
            for name, (x, y) in measured:
                distance = min(abs(x - px) + abs(y - py) for px, py in points)
                if distance > unused_worst[function][0]:
                    unused_worst[function] = (distance, name)
                if arguments.unused_distance is not None and distance > arguments.unused_distance:
                    far.append(name)
            if far:
                problems.append("DEF: %d cells have no unused %s spare within %g um, worst %s at %.1f um"
                                % (len(far), function, arguments.unused_distance,
                                   unused_worst[function][1], unused_worst[function][0]))

    # Report
    print("%s: %d spare groups planned, %d found, %d spare cells (prefix %s)"
          % (top, arguments.groups, len({group for group, _, _ in spares.values()}), len(spares), arguments.prefix))
    print("%-8s %-22s %6s %9s  %s" % ("function", "master", "cells", "area um2", "worst distance um"))
    for function, (master, _) in mix.items():
        distance = "%.1f (%s)" % worst[function] if function in worst else ""
        print("%-8s %-22s %6d %9.2f  %s" % (function, master, count[function], area[function], distance))
    print("%-8s %-22s %6d %9.2f" % ("total", "", sum(count.values()), spare_area))
    print("standard cells without spares %.1f um2, spares %.2f%% of the standard-cell area"
          % (standard_area, 100 * spare_area / max(standard_area + spare_area, 1e-9)))
    print("placed utilization %.2f%% with spares, %.2f%% without" % (100 * utilization, 100 * bare_utilization))
    if planned:
        print("used spares: %d of %d planned, %.2f um2" % (len(used), len(planned), sum(components[name]["area"] for name in used)))
        for name, pins in sorted(used.items()):
            print("  %-22s %-22s %s" % (name, components[name]["master"], " ".join("%s=%s" % item for item in sorted(pins.items()))))
        print("with the used spares as cells: hold buffers %.2f%% of cell area, SLVT %.2f%% of cells"
              % (shares["hold_area_pct"], shares["slvt_cells_pct"]))
    if unused_count:
        limit = "limit %g" % arguments.unused_distance if arguments.unused_distance is not None else "not judged"
        print("unused spares, worst distance from a cell or used spare (%s)" % limit)
        print("%-8s %6s  %s" % ("function", "unused", "worst distance um"))
        for function in centres:
            distance = "%.1f (%s)" % unused_worst[function] if function in unused_worst else "none left"
            print("%-8s %6d  %s" % (function, unused_count[function], distance))

    if arguments.list:
        rows = sorted((group, name, function) for name, (group, function, _) in spares.items())
        with open(arguments.list, "w", newline="") as listing:
            writer = csv.writer(listing)
            writer.writerow(["instance", "cell", "group", "function", "x_um", "y_um", "orientation"]
                            + (["used"] if planned else []))
            for group, name, function in rows:
                component = components[name]
                box = component["box"] or (float("nan"),) * 4
                writer.writerow([name, component["master"], "%02d" % group, function,
                                 "%.3f" % box[0], "%.3f" % box[1], component["orient"]]
                                + (["yes" if name in used else "no"] if planned else []))

    for problem in problems[:LISTED_FAILURES]:
        print("FAIL: %s" % problem)
    if len(problems) > LISTED_FAILURES:
        print("FAIL: %d more" % (len(problems) - LISTED_FAILURES))
    if problems:
        print("SPARE CHECK FAIL: %d problems" % len(problems))
        return 1
    unused_note = ""
    if arguments.unused_distance is not None:
        unused_note = ", to an unused spare %.1f um (limit %g)" % (
            max(value for value, _ in unused_worst.values()), arguments.unused_distance)
    print("SPARE CHECK PASS: %d groups, %d spare cells%s, %.2f um2, worst distance %.1f um (limit %g)%s"
          % (arguments.groups, len(spares), ", %d used as listed" % len(used) if planned else "", spare_area,
             max(value for value, _ in worst.values()), arguments.distance, unused_note))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, AttributeError, IndexError, ZeroDivisionError) as error:
        print("FAIL: %s" % error)
        print("SPARE CHECK FAIL: 1 problems")
        sys.exit(1)
