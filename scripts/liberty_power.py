#!/usr/bin/env python3
"""Add a level's signed-off power to its typical Liberty view.

The view gets the level's leakage as cell_leakage_power and its dynamic power under sign-off's
workload as internal power on the clock pin, an energy per edge at the signed-off period. It stays
an average over that workload, not a model of any other activity.
"""

import argparse
import json
import re
import sys


class PowerError(Exception):
    pass


def figure(figures, name):
    value = figures.get(name)
    if not isinstance(value, (int, float)):
        raise PowerError("report has no figure %s" % name)
    return float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="Liberty view to read")
    parser.add_argument("--output", required=True, help="Liberty view to write")
    parser.add_argument("--report", required=True, help="the level's sign-off report.json")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--clock", required=True, help="clock pin that carries the dynamic power")
    parser.add_argument("--run", required=True, help="run named in the view's comment")
    arguments = parser.parse_args()

    report = json.load(open(arguments.report))
    if report.get("verdict") != "PASS":
        raise PowerError("%s: verdict %s, not PASS" % (arguments.report, report.get("verdict")))
    figures = report.get("figures", {})
    total = figure(figures, "power_mw")
    leakage = figure(figures, "leakage_power_mw")
    period = figure(figures, "period_ns")
    if not 0 <= leakage < total or period <= 0:
        raise PowerError("power %.4f mW, leakage %.4f mW, period %.4f ns do not make sense" % (total, leakage, period))

    text = open(arguments.lib).read()
    units = {"capacitive_load_unit": r"capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)",
             "voltage_unit": r'voltage_unit\s*:\s*"1V"', "leakage_power_unit": r"leakage_power_unit\s*:\s*1pW"}
    for name, pattern in units.items():
        if not re.search(pattern, text):
            raise PowerError("%s: %s is not the expected one (fF, 1V, 1pW)" % (arguments.lib, name))
    if "internal_power" in text or "cell_leakage_power" in text:
        raise PowerError("%s already holds power" % arguments.lib)

    # Energy per edge in fJ (fF x V^2): dynamic mW x period ns is pJ a cycle, two edges a cycle.
    edge_fj = (total - leakage) * period * 1000.0 / 2.0
    leakage_pw = leakage * 1e9

    cell = re.search(r'\n([ \t]*)cell\s*\(\s*"?%s"?\s*\)\s*\{\n' % re.escape(arguments.cell), text)
    if not cell:
        raise PowerError("%s: no cell %s" % (arguments.lib, arguments.cell))
    indent = cell.group(1) + "  "
    cell_lines = ("%s/* Power under the sign-off workload of run %s at %.4g ns: %.4f mW, of which %.4f mW "
                  "leakage. */\n%scell_leakage_power : %.1f;\n"
                  % (indent, arguments.run, period, total, leakage, indent, leakage_pw))
    text = text[:cell.end()] + cell_lines + text[cell.end():]

    pin = re.search(r'\n([ \t]*)pin\s*\(\s*"?%s"?\s*\)\s*\{\n' % re.escape(arguments.clock), text[cell.end():])
    if not pin:
        raise PowerError("%s: no pin %s in cell %s" % (arguments.lib, arguments.clock, arguments.cell))
    at = cell.end() + pin.end()
    inner = pin.group(1) + "  "
    pin_lines = ('%sinternal_power() {\n%s  rise_power(scalar) {\n%s    values("%.1f");\n%s  }\n'
                 '%s  fall_power(scalar) {\n%s    values("%.1f");\n%s  }\n%s}\n'
                 % (inner, inner, inner, edge_fj, inner, inner, inner, edge_fj, inner, inner))
    text = text[:at] + pin_lines + text[at:]

    with open(arguments.output, "w") as output:
        output.write(text)
    print("%s: cell_leakage_power %.1f pW, %.1f fJ each %s edge (%.4f mW at %.4g ns)"
          % (arguments.output, leakage_pw, edge_fj, arguments.clock, total, period))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PowerError, OSError, ValueError, KeyError) as error:
        print("liberty_power: %s" % error, file=sys.stderr)
        sys.exit(1)
