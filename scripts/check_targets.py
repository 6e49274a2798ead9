#!/usr/bin/env python3
"""Hold the routed levels and the flat column to the targets that sign-off leaves to the project."""
import argparse
import itertools
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CORNERS = ("slow", "fast")
MODES = ("func", "shift")

# figure: (comparison, limit, label)
LIMITS = {
    "hold_area_pct": ("<", 10.0, "hold buffer area, % of standard-cell area"),
    "slvt_cells_pct": ("<=", 28.0, "SLVT cells, % of standard cells"),
    "utilization_pct": ("<=", 54.0, "utilization at the floorplan, %"),
    "slice_top_layer": ("<=", 6, "highest signal layer of the slice (M)"),
    "column_top_layer": ("<=", 7, "highest signal layer of the top (M)"),
    "channel_um": ("<=", 10.0, "widest plain channel between partitions, um"),
    "insertion_max_ps": ("<=", 600.0, "clock insertion, ps"),
    "skew_ps": ("<=", 100.0, "clock skew, ps"),
    "window_ps": ("<=", 70.0, "clock window inside the slice, ps"),
    "pin_spread_ps": ("<=", 15.0, "spread of the slice clock pin latencies, ps"),
    "clock_slew_over": ("<=", 0, "clock tree pins over the clock path slew limit"),
    "unclocked_sinks": ("<=", 0, "clock sinks without a rising clock edge"),
    "routed_nets": (">", 0, "routed signal nets"),
    "setup_slack_ps": (">=", 0.0, "worst setup slack, ps"),
    "hold_slack_ps": (">=", 0.0, "worst hold slack, ps"),
}


class CheckError(Exception):
    pass


class Judge:
    def __init__(self, overrides):
        self.limits = dict(LIMITS)
        for item in overrides:
            name, _, value = item.partition("=")
            if name not in self.limits or not value:
                raise CheckError("unknown limit %s" % item)
            comparison, _, label = self.limits[name]
            self.limits[name] = (comparison, float(value), label)
        self.failures = 0

    def __call__(self, name, value, where=""):
        comparison, limit, label = self.limits[name]
        passed = {"<": value < limit, "<=": value <= limit, ">=": value >= limit, ">": value > limit}[comparison]
        self.failures += not passed
        show(label + (" " + where if where else ""), value, "%s %s  %s" % (comparison, shown(name, limit),
                                                                           "pass" if passed else "FAIL"), name)


def shown(name, value):
    if name.endswith("_layer"):
        return "M%d" % value
    return "%d" % value if float(value).is_integer() and not name.endswith(("_pct", "_ps", "_um")) else "%.2f" % value


def show(label, value, note="", name=""):
    print("%-58s %10s   %s" % (label, shown(name, value), note))


def need(*paths):
    for path in paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError("missing or empty input %s" % path)


def session(tool, script, log, settings, timeout):
    """Run one tool session and return its figures; a crash, an error or a missing end line fails."""
    environment = dict(os.environ, **{key: " ".join(value) if isinstance(value, list) else value
                                      for key, value in settings.items()})
    command = [tool, "-no_init", "-no_splash", "-threads", os.environ.get("CHECK_THREADS", "3"), "-exit", script]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError("%s timed out after %d s, see %s" % (os.path.basename(script), timeout, log))
    with open(log, "w") as file:
        file.write(result.stdout)
    figures = {}
    for line in result.stdout.splitlines():
        if line.startswith("figure "):
            words = line.split()
            if len(words) < 3:
                raise CheckError("unparsed line in %s: %s" % (log, line))
            figures.setdefault(words[1], []).append(words[2:])
        elif not line.startswith(("[INFO", "[WARNING", "Warning", "OpenROAD", "Features", "This program",
                                  "Components", "License")):
            print("  " + line)
    if result.returncode != 0 or "complete" not in figures:
        errors = [line for line in result.stdout.splitlines() if re.search("error", line, re.I)]
        raise CheckError("%s stopped (exit %d): %s, see %s" % (os.path.basename(script), result.returncode,
                                                             errors[-1] if errors else "no end line", log))
    return figures


def number(figures, name):
    if name not in figures:
        raise CheckError("no figure %s" % name)
    return float(figures[name][0][0])


def platform_lefs():
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    names = ["asap7_tech_1x_201209.lef"] + ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
    return [os.path.join(lef, name) for name in names + ["fakeram7_256x32.lef", "fakeregfile_128x64.lef"]]


def layout(arguments, judge):
    lefs = platform_lefs() + arguments.lef
    stages = [("floorplan", arguments.floorplan), ("placed", arguments.placed), ("routed", arguments.routed)]
    need(*lefs, *[path for stage, path in stages if path])
    results = {}
    for stage, path in stages:
        if path:
            print("%s: %s" % (stage, path))
            results[stage] = session("openroad", os.path.join(SCRIPTS, "layout_figures.tcl"),
                                     os.path.join(arguments.out, "layout_%s.log" % stage),
                                     {"CHECK_LEFS": lefs, "CHECK_DEF": path, "CHECK_PARTITIONS": arguments.partition},
                                     600)
    routed = results["routed"]
    print()
    judge("hold_area_pct", number(routed, "hold_area_pct"))
    judge("slvt_cells_pct", number(routed, "slvt_cells_pct"))
    for stage in ("placed", "routed"):
        if stage in results:
            show("utilization %s, %%" % stage, number(results[stage], "utilization_pct"), "", "utilization_pct")
    if arguments.level == "slice":
        judge("utilization_pct", number(results["floorplan"], "utilization_pct"))
    judge("routed_nets", number(routed, "routed_nets"))
    judge("%s_top_layer" % arguments.level, number(routed, "top_signal_layer"))

    # Channels
    # Outlines that overlap in x are stacked, and the gap between them is a
    # plain channel. Side by side they face each other across the spine.
    if arguments.level == "column":
        boxes = {words[0]: [float(value) for value in words[1:5]] for words in routed.get("partition", [])}
        if len(boxes) < 2:
            raise CheckError("fewer than two partitions of %s in %s" % (arguments.partition, arguments.routed))
        channels = []
        for (first, a), (second, b) in itertools.combinations(sorted(boxes.items()), 2):
            if min(a[2], b[2]) > max(a[0], b[0]):
                channels.append((max(b[1] - a[3], a[1] - b[3]), "%s to %s" % (first, second)))
            elif min(a[3], b[3]) > max(a[1], b[1]):
                show("spine between %s and %s, um" % (first, second), max(b[0] - a[2], a[0] - b[2]), "", "channel_um")
        if not channels:
            raise CheckError("no stacked partitions")
        for width, where in channels:
            if width < 0:
                raise CheckError("partitions overlap, %s" % where)
        width, where = max(channels)
        judge("channel_um", width, "(%s)" % where)


def timing_settings(arguments, corner, mode, report):
    settings = {"CHECK_CORNER": corner, "CHECK_MODE": mode, "CHECK_REPORT": report, "CHECK_TOP": arguments.top,
                "CHECK_NETLISTS": arguments.netlist, "CHECK_SPEF": arguments.spef, "CHECK_SDC": arguments.sdc,
                "CHECK_BLOCK_SPEFS": [], "CHECK_BLOCK_CELLS": arguments.block_cell,
                "CHECK_VIEWS": [view.replace("@CORNER@", corner) for view in arguments.view]}
    for block in arguments.block:
        instance, _, spef = block.partition("=")
        settings["CHECK_BLOCK_SPEFS"] += [instance, spef]
    return settings


def timing(arguments, judge):
    inputs = arguments.netlist + [arguments.spef, arguments.sdc] + [block.partition("=")[2] for block in arguments.block]
    inputs += [view.replace("@CORNER@", corner) for view in arguments.view for corner in CORNERS]
    need(*inputs)
    for corner, mode in itertools.product(CORNERS, MODES):
        name = "%s_%s" % (corner, mode)
        print("%s, %s mode" % (corner, mode))
        figures = session("sta", os.path.join(SCRIPTS, "flat_timing.tcl"), os.path.join(arguments.out, name + ".log"),
                          timing_settings(arguments, corner, mode, os.path.join(arguments.out, name + ".rpt")), 3600)
        where = "(%s %s)" % (corner, mode)
        if arguments.slack:
            judge("setup_slack_ps", number(figures, "setup_slack_ps"), where)
            judge("hold_slack_ps", number(figures, "hold_slack_ps"), where)
            crossings = {}
            for instance, label, figure, slack in figures.get("crossing", []):
                crossings.setdefault(instance, {})[(label, figure)] = float(slack)
            if crossings:
                columns = [(label, figure) for figure in ("setup", "hold")
                           for label in ("in", "out", "result_in", "result_out")]
                print("  %-12s" % "slack, ps" + "".join("%17s" % ("%s %s" % (figure, label.replace("_", " ")))
                                                      for label, figure in columns))
                for instance, slacks in sorted(crossings.items()):
                    print("  %-12s" % instance + "".join("%17s" % ("%.1f" % slacks[column] if column in slacks else "-")
                                                         for column in columns))
                for figure in ("setup", "hold"):
                    worst = min(slack for slacks in crossings.values() for (label, kind), slack in slacks.items()
                                if kind == figure)
                    judge(figure + "_slack_ps", worst, "across a block boundary " + where)
        judge("unclocked_sinks", number(figures, "unclocked_sinks"), where)
        low, high = number(figures, "insertion_min_ps"), number(figures, "insertion_max_ps")
        pins = {figure[len("pin_latency_"):-len("_ps")]: float(values[0][0])
                for figure, values in figures.items() if figure.startswith("pin_latency_")}
        if arguments.level == "slice":
            judge("insertion_max_ps", high, where)
            judge("window_ps", high - low, where)
        elif arguments.level == "flat":
            judge("insertion_max_ps", high, where)
            judge("skew_ps", high - low, where)
        else:
            if not pins:
                raise CheckError("no clock pin of a partition in %s" % arguments.top)
            # Each slice adds its own insertion range, measured alone, to the
            # latency at its clock pin.
            if not arguments.slice_figures:
                raise CheckError("--slice-figures is needed at the top")
            inner = session_figures(os.path.join(arguments.slice_figures, name + ".log"))
            inner_low, inner_high = number(inner, "insertion_min_ps"), number(inner, "insertion_max_ps")
            for pin, latency in sorted(pins.items()):
                show("latency at %s, ps" % pin, latency, "slice sinks %.1f to %.1f" % (latency + inner_low,
                                                                                     latency + inner_high), "pin_ps")
            judge("pin_spread_ps", max(pins.values()) - min(pins.values()), where)
            low = min([low] + [latency + inner_low for latency in pins.values()])
            high = max([high] + [latency + inner_high for latency in pins.values()])
            judge("insertion_max_ps", high, "with the slice budget " + where)
            judge("skew_ps", high - low, "with the slice budget " + where)
        if "clock_slew_over" in figures:
            judge("clock_slew_over", number(figures, "clock_slew_over"), where)


def session_figures(log):
    need(log)
    figures = {}
    for line in open(log):
        words = line.split()
        if len(words) >= 3 and words[0] == "figure":
            figures.setdefault(words[1], []).append(words[2:])
    if "complete" not in figures:
        raise CheckError("%s did not finish" % log)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=("layout", "timing"))
    parser.add_argument("--level", choices=("slice", "column", "flat"), required=True)
    parser.add_argument("--out", required=True, help="folder for logs and reports")
    parser.add_argument("--limit", action="append", default=[], help="NAME=VALUE, to replace a limit")
    parser.add_argument("--floorplan", help="DEF of the floorplan")
    parser.add_argument("--placed", help="DEF after placement")
    parser.add_argument("--routed", help="routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the platform's")
    parser.add_argument("--partition", default="spm_slice", help="master of the partitions at the top")
    parser.add_argument("--top", help="design to link")
    parser.add_argument("--netlist", action="append", default=[], help="Verilog netlist of a level")
    parser.add_argument("--spef", help="parasitics of the top")
    parser.add_argument("--sdc", help="constraints of the top")
    parser.add_argument("--block", action="append", default=[], help="INSTANCE=SPEF of a block read flat")
    parser.add_argument("--block-cell", action="append", default=[], help="cell of a partition read as a view")
    parser.add_argument("--view", action="append", default=[], help="Liberty view, with CORNER for the corner")
    parser.add_argument("--slice-figures", help="folder of the slice's clock run")
    parser.add_argument("--slack", action="store_true", help="judge setup and hold slack")
    arguments = parser.parse_args()
    judge = Judge(arguments.limit)
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.check == "layout":
        if not arguments.routed or (arguments.level == "slice" and not arguments.floorplan):
            raise CheckError("a routed DEF is needed, and for the slice its floorplan DEF")
        layout(arguments, judge)
    else:
        if not (arguments.top and arguments.netlist and arguments.spef and arguments.sdc):
            raise CheckError("--top, --netlist, --spef and --sdc are needed")
        timing(arguments, judge)
    if judge.failures:
        print("%d targets missed" % judge.failures)
        return 1
    print("all targets met")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print("FAIL: %s" % error)
        sys.exit(1)
