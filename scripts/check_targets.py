#!/usr/bin/env python3
"""Hold the routed levels and the flat column to the targets that sign-off leaves to the project."""
import argparse
import itertools
import json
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
    # Unless given, the first three follow from the skew limit and the slice's own clock run.
    "pin_tolerance_ps": ("<=", None, "slice clock pin latency off its budget, ps"),
    "pin_match_ps": ("<=", None, "spread of the four slice clock pin latencies, ps"),
    "slice_window_ps": ("<=", None, "clock window of a slice in place, ps"),
    "slice_tolerance_ps": ("<=", 5.0, "slice insertion in place off the slice alone, ps"),
    "cross_untimed": ("<=", 0, "untimed paths from one slice into another"),
    "clock_slew_over": ("<=", 0, "clock tree pins over the clock path slew limit"),
    "unclocked_sinks": ("<=", 0, "clock sinks without a rising clock edge"),
    "unconstrained_endpoints": ("<=", 0, "endpoints without a timing check"),
    "routed_nets": (">", 0, "routed signal nets"),
    "setup_slack_ps": (">=", 0.0, "worst setup slack, ps"),
    "hold_slack_ps": (">=", 0.0, "worst hold slack, ps"),
}


class CheckError(Exception):
    pass


class Judge:
    def __init__(self, overrides):
        self.limits = dict(LIMITS)
        self.given = set()
        for item in overrides:
            name, _, value = item.partition("=")
            if name not in self.limits or not value:
                raise CheckError("unknown limit %s" % item)
            comparison, _, label = self.limits[name]
            self.limits[name] = (comparison, float(value), label)
            self.given.add(name)
        self.failures = 0

    def limit(self, name, derived=None):
        """The limit given for a trial, else the derived one, else the default."""
        if name in self.given or derived is None:
            value = self.limits[name][1]
        else:
            value = derived
        if value is None:
            raise CheckError("no limit for %s" % name)
        return value

    def __call__(self, name, value, where="", derived=None):
        comparison, _, label = self.limits[name]
        limit = self.limit(name, derived)
        passed = {"<": value < limit, "<=": value <= limit, ">=": value >= limit, ">": value > limit}[comparison]
        self.failures += not passed
        show(label + (" " + where if where else ""), value, "%s %s  %s" % (comparison, shown(name, limit),
                                                                           "pass" if passed else "FAIL"), name)
        return passed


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
    budget = arguments.level == "flat" and arguments.block
    if budget:
        if not arguments.slice_figures:
            raise CheckError("--slice-figures is needed for the clock budget")
        for name in BUDGET_FILES:
            if os.path.exists(os.path.join(arguments.out, name)):
                os.remove(os.path.join(arguments.out, name))
        report = {"inputs": {"netlists": arguments.netlist, "spef": arguments.spef, "blocks": arguments.block,
                             "sdc": arguments.sdc, "slice_figures": arguments.slice_figures},
                  "units": "ps", "mode": "func", "budget": {}, "cross_paths": {}}
        alone = {corner: slice_alone(arguments.slice_figures, corner) for corner in CORNERS}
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
        judge("unconstrained_endpoints", number(figures, "unconstrained_endpoints"), where)
        low, high = number(figures, "insertion_min_ps"), number(figures, "insertion_max_ps")
        pins = {figure[len("pin_latency_"):-len("_ps")]: float(values[0][0])
                for figure, values in figures.items() if figure.startswith("pin_latency_")}
        if arguments.level == "slice":
            judge("insertion_max_ps", high, where)
            judge("window_ps", high - low, where)
        elif arguments.level == "flat":
            judge("insertion_max_ps", high, where)
            judge("skew_ps", high - low, where)
            if budget and mode == "func":
                report["budget"][corner] = clock_budget(arguments, judge, corner, alone[corner], figures, low, high)
                report["cross_paths"][corner] = cross_paths(judge, corner, figures)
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
    if budget:
        report["met"] = judge.failures == 0
        write_budget(arguments.out, report)


BUDGET_FILES = ["clock_budget.json", "clock_budget.txt"] + ["cross_paths_%s_func.rpt" % corner for corner in CORNERS]
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
CROSS_KINDS = ("slice_to_slice", "slice_to_spine", "spine_to_slice")


def values(figures, name, count):
    """Rows of a figure that takes a name and count numbers."""
    rows = {}
    for words in figures.get(name, []):
        if len(words) != count + 1:
            raise CheckError("unparsed figure %s %s" % (name, " ".join(words)))
        rows[words[0]] = [float(word) for word in words[1:]]
    return rows


def slice_alone(folder, corner):
    """The slice's own insertion, counted from its clock pin, from the slice's clock run."""
    log = os.path.join(folder, "%s_func.log" % corner)
    figures = session_figures(log)
    missing = [name for name in ("clock_entry_ps", "insertion_min_ps", "insertion_max_ps", "insertion_mean_ps")
               if name not in figures]
    if missing:
        raise CheckError("no %s in %s, run clock-slice again" % (", ".join(missing), log))
    entry = number(figures, "clock_entry_ps")
    inner = {key: number(figures, "insertion_%s_ps" % key) - entry for key in ("min", "max", "mean")}
    inner.update(window=inner["max"] - inner["min"], entry=entry, log=log)
    return inner


def clock_budget(arguments, judge, corner, inner, figures, low, high):
    """Hold each slice in place to the budget that the slice run alone and the top's registers give."""
    where = "(%s func)" % corner
    sinks = values(figures, "sinks", 4)
    entries = values(figures, "block_entry", 1)
    instances = [block.partition("=")[0] for block in arguments.block]
    missing = [name for name in ["top"] + instances if name not in sinks] + [name for name in instances
                                                                            if name not in entries]
    if missing:
        raise CheckError("no clock figures for %s %s" % (", ".join(missing), where))

    # Budget
    # A slice pin off its budget by e moves the slice's sinks by e against
    # the top's mean, so the flat skew stays within the slice window plus the
    # top's spread plus 2e. That leaves e half of what the skew limit spares.
    count, top_low, top_high, top_mean = sinks["top"]
    top = {"registers": int(count), "min": top_low, "max": top_high, "mean": top_mean, "spread": top_high - top_low}
    target = top_mean - inner["mean"]
    skew_limit = judge.limit("skew_ps")
    tolerance = judge.limit("pin_tolerance_ps", (skew_limit - inner["window"] - top["spread"]) / 2)
    slice_tolerance = judge.limit("slice_tolerance_ps")
    print("  slice alone, from its clock pin: %.1f to %.1f ps, mean %.1f, window %.1f (%s)"
          % (inner["min"], inner["max"], inner["mean"], inner["window"], inner["log"]))
    print("  top's own registers: %.1f to %.1f ps, mean %.1f, spread %.1f"
          % (top_low, top_high, top_mean, top["spread"]))
    print("  slice pin budget: %.1f ps, within %.1f ps" % (target, tolerance))
    slices = {}
    for instance in instances:
        latency = entries[instance][0]
        count, first, last, mean = sinks[instance]
        result = {"pin_latency": latency, "pin_error": latency - target, "sinks": int(count), "min": first,
                  "max": last, "mean": mean, "window": last - first, "window_limit": inner["window"] + slice_tolerance,
                  "insertion_from_pin": mean - latency}
        print("  %s: pin %.1f ps (%+.1f), sinks %.1f to %.1f, mean %.1f" % (instance, latency, latency - target,
                                                                         first, last, mean))
        result["pin_met"] = judge("pin_tolerance_ps", abs(latency - target), "%s %s" % (instance, where), tolerance)
        result["window_met"] = judge("slice_window_ps", last - first, "%s %s" % (instance, where),
                                     result["window_limit"])
        result["insertion_met"] = judge("slice_tolerance_ps", abs(mean - latency - inner["mean"]),
                                        "%s %s" % (instance, where))
        slices[instance] = result
    latencies = [entries[instance][0] for instance in instances]
    match = {"spread": max(latencies) - min(latencies)}
    match["limit"] = judge.limit("pin_match_ps", skew_limit - inner["window"])
    match["met"] = judge("pin_match_ps", match["spread"], where, match["limit"])
    flat = {"insertion": high, "insertion_limit": judge.limit("insertion_max_ps"), "skew": high - low,
            "skew_limit": skew_limit}
    flat["met"] = flat["insertion"] <= flat["insertion_limit"] and flat["skew"] <= skew_limit
    met = flat["met"] and match["met"] and all(result["pin_met"] and result["window_met"] and result["insertion_met"]
                                               for result in slices.values())
    return {"slice_alone": inner, "top": top,
            "pin_budget": {"latency": target, "tolerance": tolerance}, "slice_tolerance": slice_tolerance,
            "slices": slices, "pin_match": match, "flat": flat, "met": met}


def cross_paths(judge, corner, figures):
    """The worst paths from slice to slice, slice to spine and spine to slice."""
    check = {"slow": "setup", "fast": "hold"}[corner]
    where = "(%s func)" % corner
    found = {}
    for words in figures.get("cross_paths", []):
        if len(words) != 3 or words[0] not in CROSS_KINDS or words[1] != check:
            raise CheckError("unparsed figure cross_paths %s" % " ".join(words))
        found[words[0]] = int(words[2])
    missing = [kind for kind in CROSS_KINDS if kind not in found]
    if missing:
        raise CheckError("no search for %s paths %s" % (", ".join(missing), where))
    paths = {kind: None for kind in CROSS_KINDS}
    for words in figures.get("cross", []):
        if len(words) != 7 or words[0] not in CROSS_KINDS:
            raise CheckError("unparsed figure cross %s" % " ".join(words))
        paths[words[0]] = {"slack": float(words[2]), "launch": {"pin": words[3], "clock_arrival": float(words[4])},
                           "capture": {"pin": words[5], "clock_arrival": float(words[6])}, "cells": []}
    for words in figures.get("cross_step", []):
        if len(words) != 6 or paths.get(words[0]) is None:
            raise CheckError("unparsed figure cross_step %s" % " ".join(words))
        instance = words[2].rpartition("/")[0]
        paths[words[0]]["cells"].append({"pin": words[2], "instance": instance, "master": words[3],
                                         "delay": float(words[4]), "arrival": float(words[5])})
    for kind in CROSS_KINDS:
        if found[kind] != (paths[kind] is not None) or (paths[kind] and not paths[kind]["cells"]):
            raise CheckError("%s path of %s counted but not reported %s" % (check, kind, where))
    untimed = values(figures, "cross_untimed", 1)
    if "slice_to_slice" not in untimed:
        raise CheckError("no search for untimed slice to slice paths %s" % where)

    # A crossing the spine does not register would be a path from slice to
    # slice. Between slice and spine a path must exist, or the search failed.
    for kind in ("slice_to_spine", "spine_to_slice"):
        if paths[kind] is None:
            raise CheckError("no %s path %s %s" % (check, kind.replace("_", " "), where))
    judge("cross_untimed", untimed["slice_to_slice"][0], where)
    for kind in CROSS_KINDS:
        if paths[kind]:
            path = paths[kind]
            judge(check + "_slack_ps", path["slack"], "%s %s" % (kind.replace("_", " "), where))
            print("    launch %s at %.1f ps, capture %s at %.1f ps" % (path["launch"]["pin"],
                  path["launch"]["clock_arrival"], path["capture"]["pin"], path["capture"]["clock_arrival"]))
        else:
            print("  no timed %s path %s" % (kind.replace("_", " "), where))
    return {"check": check, "untimed_slice_to_slice": int(untimed["slice_to_slice"][0]), **paths}


def rounded(item):
    if isinstance(item, float):
        return round(item, 2)
    if isinstance(item, dict):
        return {key: rounded(value) for key, value in item.items()}
    if isinstance(item, list):
        return [rounded(value) for value in item]
    return item


def write_budget(folder, report):
    with open(os.path.join(folder, "clock_budget.json"), "w") as file:
        json.dump(rounded(report), file, indent=1)
        file.write("\n")
    lines = ["Clock latency budget of the flat column, func mode",
             "Late arrivals of the rising edge in ps, counted from the column's clk port.", ""]
    for corner, budget in report["budget"].items():
        inner, top, target = budget["slice_alone"], budget["top"], budget["pin_budget"]
        lines += ["%s (%s)" % (CORNER_NAMES[corner], "met" if budget["met"] else "MISSED"),
                  "  slice alone from its clock pin  %.1f to %.1f, mean %.1f, window %.1f"
                  % (inner["min"], inner["max"], inner["mean"], inner["window"]),
                  "  top's own registers (%d)      %.1f to %.1f, mean %.1f, spread %.1f"
                  % (top["registers"], top["min"], top["max"], top["mean"], top["spread"]),
                  "  slice pin budget                %.1f +- %.1f" % (target["latency"], target["tolerance"]), "",
                  "  %-10s %8s %8s   %-16s %7s %8s   %9s %9s" % ("slice", "pin", "off", "sinks", "window", "limit",
                                                                 "from pin", "alone"),
                  ]
        for instance, result in budget["slices"].items():
            lines.append("  %-10s %8.1f %+8.1f   %6.1f to %6.1f %7.1f %8.1f   %9.1f %9.1f   %s"
                         % (instance, result["pin_latency"], result["pin_error"], result["min"], result["max"],
                            result["window"], result["window_limit"], result["insertion_from_pin"], inner["mean"],
                            "met" if result["pin_met"] and result["window_met"] and result["insertion_met"]
                            else "MISSED"))
        match, flat = budget["pin_match"], budget["flat"]
        lines += ["", "  four pins matched within %.1f (limit %.1f)" % (match["spread"], match["limit"]),
                  "  flat insertion %.1f (limit %.1f), skew %.1f (limit %.1f)"
                  % (flat["insertion"], flat["insertion_limit"], flat["skew"], flat["skew_limit"]), ""]
    with open(os.path.join(folder, "clock_budget.txt"), "w") as file:
        file.write("\n".join(lines))
    for corner, paths in report["cross_paths"].items():
        lines = ["Worst %s paths between the slices and the spine, %s, func mode (ps)" % (paths["check"],
                                                                                        CORNER_NAMES[corner]),
                 "Clock arrivals are those of the check (%s), before uncertainty and reconvergence pessimism."
                 % {"setup": "late launch, early capture", "hold": "early launch, late capture"}[paths["check"]], ""]
        for kind in CROSS_KINDS:
            title = kind.replace("_", " ")
            path = paths[kind]
            if path is None:
                lines += ["%s: no timed path, and %d untimed paths into another slice"
                          % (title, paths["untimed_slice_to_slice"]), ""]
                continue
            lines += ["%s: slack %+.1f" % (title, path["slack"]),
                      "  launch clock  %7.1f  %s" % (path["launch"]["clock_arrival"], path["launch"]["pin"]),
                      "  capture clock %7.1f  %s" % (path["capture"]["clock_arrival"], path["capture"]["pin"]),
                      "  %7s %7s  %s" % ("delay", "time", "pin (master)")]
            lines += ["  %7.1f %7.1f  %s (%s)" % (cell["delay"], cell["arrival"], cell["pin"], cell["master"])
                      for cell in path["cells"]]
            lines.append("")
        with open(os.path.join(folder, "cross_paths_%s_func.rpt" % corner), "w") as file:
            file.write("\n".join(lines))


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
