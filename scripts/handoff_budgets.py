#!/usr/bin/env python3
"""Port and clock budgets of both levels as JSON, from the hand-off SDC and the clock runs."""
import argparse
import collections
import json
import os
import re
import sys

CORNERS = {"SS": ("slow", "ss"), "FF": ("fast", "ff")}
SLICES = ("u_slice_0", "u_slice_1", "u_slice_2", "u_slice_3")
PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]")


class CheckError(Exception):
    pass


def need(path, hint=""):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError("missing or empty %s%s" % (path, ": " + hint if hint else ""))


def logical_lines(path):
    text = re.sub(r"\\\n\s*", " ", open(path).read())
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def ports_of(line):
    names = []
    for group in PORTS.findall(line):
        names += group.split()
    return names


def option(line, name):
    match = re.search(r"%s \[get_\w+ \{([^}]*)\}\]" % name, line)
    return match.group(1) if match else None


# Port budgets

def port_budgets(path):
    delays = collections.defaultdict(dict)
    loads = {}
    drivers = {}
    clocks = set()
    exceptions = []
    for line in logical_lines(path):
        words = line.split()
        command = words[0]
        if command == "create_clock":
            clocks.update(ports_of(line))
        elif command in ("set_input_delay", "set_output_delay"):
            value = float(words[1])
            clock = option(line, "-clock")
            if clock is None:
                raise CheckError("%s: delay without a clock: %s" % (path, line[:100]))
            sides = [side for side in ("min", "max") if "-" + side in words] or ["min", "max"]
            reference = option(line, "-reference_pin")
            direction = "input" if command == "set_input_delay" else "output"
            for port in ports_of(line):
                entry = delays[port]
                for key, seen in (("direction", direction), ("clock", clock), ("reference_pin", reference)):
                    if entry.setdefault(key, seen) != seen:
                        raise CheckError("%s: port %s has two %s values" % (path, port, key))
                for side in sides:
                    entry[side + "_ps"] = value
        elif command == "set_load":
            value = float([word for word in words[1:] if not word.startswith("-")][0])
            for port in ports_of(line):
                loads[port] = value
        elif command == "set_driving_cell":
            cell = re.search(r"-lib_cell (\S+)", line).group(1)
            for port in ports_of(line):
                drivers[port] = cell
        elif command in ("set_max_delay", "set_false_path") and "get_ports" in line:
            value = float(words[-1]) if command == "set_max_delay" else None
            exceptions.append({"command": command, "ports": ports_of(line), "value_ps": value,
                               "hold_only": "-hold" in words,
                               "ignore_clock_latency": "-ignore_clock_latency" in words,
                               "to": re.findall(r"get_pins \{([^}]*)\}", line)})
    every_port = set(loads) | set(drivers)
    unbudgeted = sorted(every_port - set(delays) - clocks)
    if unbudgeted:
        raise CheckError("%s: ports without a delay: %s" % (path, " ".join(unbudgeted[:10])))
    for port, entry in delays.items():
        if "min_ps" not in entry or "max_ps" not in entry:
            raise CheckError("%s: port %s lacks a minimum or maximum delay" % (path, port))

    groups = collections.defaultdict(list)
    for port, entry in delays.items():
        key = (entry["direction"], entry["clock"], entry["reference_pin"], entry["max_ps"], entry["min_ps"],
               loads.get(port), drivers.get(port))
        groups[key].append(port)
    budgets = []
    for (direction, clock, reference, maximum, minimum, load, driver), ports in sorted(
            groups.items(), key=lambda item: (item[0][0], item[0][1], -item[0][3], sorted(item[1])[0])):
        budget = {"direction": direction, "ports": compress(ports), "port_count": len(ports),
                  "clock": clock, "max_ps": maximum, "min_ps": minimum,
                  "reference": "mean clock arrival at the port registers" if reference else "clock edge at the clock port",
                  "reference_pin": reference}
        if load is not None:
            budget["load_ff"] = load
        if driver is not None:
            budget["driving_cell"] = driver
        budgets.append(budget)
    return budgets, exceptions


def compress(ports):
    """Bus bits as NAME[HIGH:LOW] where they run without a gap."""
    buses = collections.defaultdict(list)
    singles = []
    for port in ports:
        match = re.match(r"^(.*)\[(\d+)\]$", port)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            singles.append(port)
    names = sorted(singles)
    for bus, bits in sorted(buses.items()):
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            names.append("%s[%d]" % (bus, start) if start == previous else "%s[%d:%d]" % (bus, previous, start))
            if bit is not None:
                start = previous = bit
    return names


# Clock budget of the partition

def log_figures(path):
    need(path, "run make clock-slice")
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 3 and words[0] == "figure":
            figures[words[1]] = float(words[2])
    if "complete" not in figures:
        raise CheckError("%s did not finish" % path)
    return figures


def leaves(node, path=()):
    """Numbers with the keys above them, and the names that stand beside them in the same record."""
    if isinstance(node, dict):
        labels = tuple(value for value in node.values() if isinstance(value, str))
        for key, value in node.items():
            yield from leaves(value, path + labels + (str(key),))
    elif isinstance(node, list):
        for index, value in enumerate(node):
            yield from leaves(value, path + (str(index),))
    elif isinstance(node, (int, float)) and not isinstance(node, bool):
        yield path, float(node)


def pin_latency(measured, instance, corner):
    """The flat latency at one slice's clock pin in func mode, wherever the clock run puts it."""
    names = CORNERS[corner] + (corner.lower(),)
    found = []
    for path, value in leaves(measured):
        words = [word.lower() for word in path]
        leaf = words[-1]
        if not any(instance in word for word in words):
            continue
        if not any(word in names or word.startswith(names) or word.endswith(names) for word in words):
            continue
        if "pin" not in leaf or "latenc" not in leaf or "shift" in words:
            continue
        if any(word in leaf for word in ("budget", "limit", "tolerance", "target", "error")):
            continue
        found.append((path, value))
    if len(found) != 1:
        raise CheckError("clock budget report: %d pin latency figures for %s at %s (%s), expected one"
                         % (len(found), instance, corner, "; ".join("/".join(path) for path, _ in found[:4])))
    return found[0][1]


def pin_target(measured, corner):
    """The pin latency that the clock run holds the slices to, and its tolerance, if it gives them."""
    names = CORNERS[corner] + (corner.lower(),)
    found = {}
    for path, value in leaves(measured):
        words = [word.lower() for word in path]
        if len(words) < 2 or "pin_budget" not in words[-2] or "shift" in words:
            continue
        if not any(word in names for word in words):
            continue
        found.setdefault(words[-1], []).append(value)
    return {"pin_latency_target_ps": found["latency"][0], "pin_latency_tolerance_ps": found["tolerance"][0]} \
        if len(found.get("latency", [])) == 1 and len(found.get("tolerance", [])) == 1 else {}


def clock_budget(slice_figures, measured_path):
    need(measured_path, "the flat clock run writes it (make flat-timing)")
    measured = json.load(open(measured_path))
    corners = {}
    for corner, (name, _) in CORNERS.items():
        # The slice run counts from its clk port. Where it also gives the
        # latency to the clock pin's first stage, the range counts from there.
        inner = log_figures(os.path.join(slice_figures, "%s_func.log" % name))
        entry = inner.get("clock_entry_ps")
        low = inner["insertion_min_ps"] - (entry or 0.0)
        high = inner["insertion_max_ps"] - (entry or 0.0)
        pins = {instance: pin_latency(measured, instance, corner) for instance in SLICES}
        corners[corner] = {
            "internal_insertion_min_ps": round(low, 1), "internal_insertion_max_ps": round(high, 1),
            "clock_entry_ps": entry,
            "internal_counted_from": "slice clock pin" if entry is not None else "slice clk port, with its driving cell",
            "internal_window_ps": round(high - low, 1),
            "pin_latency_ps": pins,
            "pin_latency_spread_ps": round(max(pins.values()) - min(pins.values()), 1),
            "sink_arrival_ps": {instance: [round(latency + low, 1), round(latency + high, 1)]
                                for instance, latency in pins.items()}}
        corners[corner].update(pin_target(measured, corner))
    return {"block": "spm_slice", "clock": "clk", "clock_pin": "clk", "instances": list(SLICES), "mode": "func",
            "budget": "latency at the slice clock pin plus the slice's own insertion window behind it",
            "internal_from": "clock-slice, CORNER_func.log", "pin_latency_from": "flat-timing, clock_budget.json",
            "corners": corners}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", action="append", required=True, metavar="LEVEL:MODE=FILE")
    parser.add_argument("--slice-figures", required=True, help="folder of the slice's clock run")
    parser.add_argument("--clock-budget", required=True, help="JSON of the flat clock run")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    result = {"units": {"time": "ps", "capacitance": "fF"}, "ports": {}}
    for item in arguments.sdc:
        key, _, path = item.partition("=")
        level, _, mode = key.partition(":")
        need(path)
        budgets, exceptions = port_budgets(path)
        entry = result["ports"].setdefault(level, {})
        entry[mode] = {"sdc": os.path.basename(path), "budgets": budgets, "exceptions": exceptions}
        print("%s %s: %d port groups, %d exceptions on ports" % (level, mode, len(budgets), len(exceptions)))
    result["partition_clock"] = clock_budget(arguments.slice_figures, arguments.clock_budget)
    for corner, figures in result["partition_clock"]["corners"].items():
        print("%s: slice insertion %.1f to %.1f ps behind pin latencies %s" % (
            corner, figures["internal_insertion_min_ps"], figures["internal_insertion_max_ps"],
            ", ".join("%.1f" % value for value in figures["pin_latency_ps"].values())))
    with open(arguments.output + ".part", "w") as file:
        json.dump(result, file, indent=1)
        file.write("\n")
    os.replace(arguments.output + ".part", arguments.output)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, AttributeError) as error:
        print("FAIL: %s" % error)
        sys.exit(1)
