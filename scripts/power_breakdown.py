#!/usr/bin/env python3
"""Power of a signed-off level by group, from its sign-off output folder.

With two folders it prints both and the difference per group.
"""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE = 0.001
CLOCK_NAME = re.compile(r"^(clkbuf|clkinv|clkload|cts|clock_delay)|_clock_delay\d*$|^u_slice_\d+_clock_delay")
SEQUENTIAL_CELL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC)")


class BreakdownError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise BreakdownError(f"missing {path}")
    return path.read_text()


# Liberty groups
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]!*+\-]*|-?[\d.]+(?:[eE][-+]?\d+)?|[(){};:,]|\\\n')


def parse_liberty(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\\n"]
    position = 0

    def group():
        nonlocal position
        name = tokens[position]
        position += 1
        arguments = []
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
        # A complex attribute may end without its semicolon, as in the SRAM views.
        if tokens[position] != "{":
            if not arguments:
                raise BreakdownError(f"{path}: unexpected '{tokens[position]}' after {name}")
            if tokens[position] == ";":
                position += 1
            return {"name": name, "args": arguments, "attributes": {}, "groups": []}
        position += 1
        node = {"name": name, "args": arguments, "attributes": {}, "groups": []}
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                key = tokens[position]
                position += 2
                values = []
                while tokens[position] != ";":
                    values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                node["attributes"][key] = " ".join(values)
            else:
                node["groups"].append(group())
        position += 1
        return node

    try:
        return group()
    except IndexError:
        raise BreakdownError(f"{path}: Liberty ends inside a group") from None


def scale(unit, path):
    match = re.fullmatch(r"(\d*\.?\d*)\s*(f|p|n|u|m|)(\w+)", unit.replace('"', "").strip())
    if not match:
        raise BreakdownError(f"{path}: unit '{unit}' not understood")
    prefix = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}[match.group(2)]
    return float(match.group(1) or 1) * prefix


def clock_pin_energies(path):
    """Energy per clock edge (J) of each clock pin, by cell."""
    library = parse_liberty(read_text(path), path)
    capacitance = next((g for g in library["groups"] if g["name"] == "capacitive_load_unit"), None)
    if capacitance is None or "voltage_unit" not in library["attributes"]:
        raise BreakdownError(f"{path}: no capacitive_load_unit or voltage_unit")
    farad = float(capacitance["args"][0]) * scale("1" + capacitance["args"][1].lower(), path)
    volt = scale(library["attributes"]["voltage_unit"], path)
    # Internal energy in Liberty is in capacitance unit times voltage unit squared.
    joule = farad * volt * volt
    cells = {}
    for cell in (g for g in library["groups"] if g["name"] == "cell"):
        pins = {}
        for pin in (g for g in cell["groups"] if g["name"] == "pin"):
            if pin["attributes"].get("clock") != "true":
                continue
            energies = []
            for power in (g for g in pin["groups"] if g["name"] == "internal_power"):
                for edge in (g for g in power["groups"] if g["name"] in ("rise_power", "fall_power")):
                    table = next((g for g in edge["groups"] if g["name"] == "values"), None)
                    if table is None:
                        raise BreakdownError(f"{path}: {cell['args'][0]}/{pin['args'][0]} has a power table with no values")
                    numbers = [float(value) for argument in table["args"] for value in argument.split(",")]
                    energies.append(sum(numbers) / len(numbers))
            if len(energies) not in (0, 2):
                raise BreakdownError(f"{path}: {cell['args'][0]}/{pin['args'][0]} has {len(energies)} edge tables, not 2")
            pins[pin["args"][0]] = sum(energies) / 2 * joule if energies else 0.0
        cells[cell["args"][0]] = pins
    return cells


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if not match:
            raise BreakdownError(f"{path}:{number}: activity line not understood")
        name = match.group(1).replace("\\[", "[").replace("\\]", "]")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise BreakdownError(f"{path}: header not understood")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise BreakdownError(f"{path}:{number}: row not understood: {line[:80]!r}") from None
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise BreakdownError(f"{path}:{number}: power is not a number")
        if abs(internal + switching + leakage - total) > max(1e-12, 1e-6 * abs(total)):
            raise BreakdownError(f"{path}:{number}: parts do not add up to the total")
        rows.append((fields[0], fields[1], internal, switching, leakage, total))
    return rows


def fixed_macro_power(limits):
    if limits is None:
        return {}
    table = tomllib.loads(read_text(limits))
    return {cell: float(value) for cell, value in table.get("power", {}).get("macro_mw", {}).items()}


def breakdown(folder, limits, levels):
    report = json.loads(read_text(folder / "report.json"))
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise BreakdownError(f"{folder / 'report.json'}: no power_mw")
    rows = read_instances(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    macro_libraries = sorted((folder / "power").glob("macro*.lib"))
    energies = {}
    for library in macro_libraries:
        energies.update(clock_pin_energies(library))
    fixed = fixed_macro_power(limits)
    charged = {}
    for cell, path in levels.items():
        level = json.loads(read_text(path)).get("figures", {})
        if "power_mw" not in level:
            raise BreakdownError(f"{path}: no power_mw")
        charged[cell] = level["power_mw"]

    groups = dict.fromkeys(["SRAM clock pins", "SRAM other", "SRAM active (limits)", "blocks (own power)",
                            "clock tree", "sequential", "combinational"], 0.0)
    split = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
    pins = []
    for instance, cell, internal, switching, leakage, total in rows:
        split["internal"] += internal * 1e3
        split["switching"] += switching * 1e3
        split["leakage"] += leakage * 1e3
        if cell in charged:
            groups["blocks (own power)"] += charged[cell] + total * 1e3
        elif cell in energies and cell.startswith("fake"):
            clock = 0.0
            for pin, energy in energies[cell].items():
                key = f"{instance}.{pin}"
                if key not in activity:
                    raise BreakdownError(f"{folder}: no activity for {key}")
                power = energy * activity[key][0] * 1e3
                pins.append((instance, pin, energy, activity[key][0], power))
                clock += power
            groups["SRAM clock pins"] += clock
            groups["SRAM other"] += total * 1e3 - clock
            groups["SRAM active (limits)"] += fixed.get(cell, 0.0)
        elif cell in energies:
            raise BreakdownError(f"{folder}: macro {instance} ({cell}) is neither an SRAM nor a charged level")
        elif CLOCK_NAME.search(instance) or cell.startswith("ICG"):
            groups["clock tree"] += total * 1e3
        elif SEQUENTIAL_CELL.match(cell):
            groups["sequential"] += total * 1e3
        else:
            groups["combinational"] += total * 1e3
    total = sum(groups.values())
    if abs(total - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        raise BreakdownError(f"{folder}: groups add up to {total:.4f} mW, report.json says {figures['power_mw']:.4f} mW")
    return {"folder": folder, "groups": groups, "split": split, "total": total, "figures": figures, "pins": pins}


def print_table(results):
    width = 26
    header = f"{'group (mW)':<{width}}" + "".join(f"{name:>12}" for name in (["before", "after", "difference"] if len(results) == 2 else ["power"]))
    print(header)
    print("-" * len(header))

    def row(label, values):
        cells = [f"{value:12.4f}" for value in values]
        if len(values) == 2:
            cells.append(f"{values[1] - values[0]:+12.4f}")
        print(f"{label:<{width}}" + "".join(cells))

    for name in results[0]["groups"]:
        row(name, [result["groups"][name] for result in results])
    row("total", [result["total"] for result in results])
    row("report.json power_mw", [result["figures"]["power_mw"] for result in results])
    print()
    for name in ("internal", "switching", "leakage"):
        row(f"cells and macros, {name}", [result["split"][name] for result in results])
    row("report.json clock_power_mw", [result["figures"].get("clock_power_mw", float("nan")) for result in results])
    for result in results:
        if result["pins"]:
            print(f"\nSRAM clock pins of {result['folder']}")
            print(f"{'pin':<44}{'energy (pJ)':>12}{'toggles/s':>12}{'power (mW)':>12}")
            for instance, pin, energy, toggles, power in result["pins"]:
                print(f"{instance + '/' + pin:<44}{energy * 1e12:12.4f}{toggles:12.4g}{power:12.4f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, help="sign-off output folder, once or twice (before, after)")
    parser.add_argument("--limits", type=Path, help="limits file with [power] macro_mw")
    parser.add_argument("--level", action="append", default=[], metavar="CELL=REPORT",
                        help="a hardened level charged with the power_mw of its own report.json")
    parser.add_argument("--level-after", action="append", default=[], metavar="CELL=REPORT",
                        help="the same for the second folder, where its level is another build")
    arguments = parser.parse_args()
    if len(arguments.folders) > 2:
        parser.error("give one or two folders")
    if arguments.level_after and len(arguments.folders) != 2:
        parser.error("--level-after needs two folders")
    levels = []
    for entries in (arguments.level, arguments.level_after or arguments.level):
        levels.append({})
        for entry in entries:
            cell, _, path = entry.partition("=")
            if not path:
                parser.error(f"--level {entry}: give CELL=REPORT")
            levels[-1][cell] = Path(path)
    try:
        results = [breakdown(folder, arguments.limits, levels[index]) for index, folder in enumerate(arguments.folders)]
    except BreakdownError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    print_table(results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
