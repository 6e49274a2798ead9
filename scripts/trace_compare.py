#!/usr/bin/env python3
"""Cycle-for-cycle comparison of the column's ports between release 2.2 and release 2.3.

Every bench run is simulated on both trees with verif/port_trace.sv bound into spm_column, and the
two port traces, the bench verdicts and the bench logs must be equal. The simulator's command line
and the form of its messages come from tools/trace.mk.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time

RUNS = ["workload", "latency", "mixed", "random", "ordering", "tags", "ring", "reset_core", "reset_ring",
        "reset_both", "south", "mode3"]

RELEASE_MARK = "port trace: core reset released after clk edge "
VALUE = re.compile(r"^[0-9a-fA-FxXzZ]+$")
TAG_TABLE_TEXT = re.compile(r"^tag table entry (x|[0-9]+) read and written in one cycle$")
TAG_TABLE_SCOPE = re.compile(r"^spm_column_tb\.dut\.u_slice_[0-3]\.u_tag_table$")


class Simulator:
    """How to call the simulator and read its messages, as given by the make include in tools/."""

    def __init__(self, args):
        self.command = shlex.split(args.simulator)
        self.include = args.include_option
        self.define = args.define_option
        self.report = re.compile(args.report)
        self.place = re.compile(args.report_place)
        self.note = re.compile(args.note)


def add_simulator_options(parser):
    group = parser.add_argument_group("simulator (from tools/trace.mk)")
    group.add_argument("--simulator", required=True,
                       help="command that compiles and runs the bench, with {top} and {timescale}")
    group.add_argument("--include-option", required=True, help="one include folder, with {dir}")
    group.add_argument("--define-option", required=True, help="one define, with {name} and {value}")
    group.add_argument("--report", required=True,
                       help="regular expression of a run-time message's first line, with groups file and text")
    group.add_argument("--report-place", required=True,
                       help="regular expression of the line after a message, with the group scope")
    group.add_argument("--note", required=True, help="regular expression of a compile-time note, with the group file")


def load_design(path):
    with open(path) as source:
        return json.load(source)


def design_tree(design):
    """The tree that the design description names, the folder above its bench's."""
    return os.path.dirname(os.path.dirname(design["bench"]["files"][0]))


def column_ports(tree):
    """Port names of spm_column, read from the tree's own RTL."""
    with open(os.path.join(tree, "rtl", "spm_column.sv")) as source:
        text = source.read()
    header = re.search(r"module\s+spm_column\b.*?\((.*?)\);", text, re.S)
    if not header:
        raise RuntimeError("no port list of spm_column in %s" % tree)
    names = re.findall(r"\b(?:input|output|inout)\b[^,]*?\b(\w+)\s*(?:,|$)", header.group(1).strip())
    if not names:
        raise RuntimeError("no ports of spm_column in %s" % tree)
    return names


def sources(design, root, tree):
    """Source files of the design description, its tree moved to `tree`, with the macro models."""
    origin = design_tree(design)

    def moved(path):
        return os.path.join(tree, os.path.relpath(path, origin)) if path.startswith(origin + "/") else \
            os.path.join(root, path)

    rtl = [moved(path) for path in design["files"]]
    listed = {os.path.basename(path) for path in rtl}
    missing = sorted(name for name in os.listdir(os.path.join(tree, "rtl"))
                     if name.endswith(".sv") and name not in listed)
    if missing:
        raise RuntimeError("%s/rtl holds %s, which the design description does not list" % (tree, " ".join(missing)))
    models = sorted(os.path.join(tree, "rtl", "sim", name) for name in os.listdir(os.path.join(tree, "rtl", "sim")))
    bench = design["bench"]
    includes = [moved(folder) for folder in bench.get("inc", []) + design.get("inc", [])]
    defines = []
    for name, value in bench.get("defines", {}).items():
        if value.startswith('"'):
            value = '"%s"' % moved(value.strip('"'))
        defines.append((name, value))
    files = models + rtl + [moved(path) for path in bench["files"]]
    for path in files + includes:
        if not os.path.exists(path):
            raise RuntimeError("missing %s" % path)
    return files, includes, defines


def simulate(simulator, design, root, tree, monitor, test, folder):
    """One bench run with the port trace; returns (exit status or None on time-out, log path, trace path)."""
    os.makedirs(folder, exist_ok=True)
    files, includes, defines = sources(design, root, tree)
    bench = design["bench"]
    fill = {"top": bench["top"], "timescale": bench.get("timescale", "1ns/1ps")}
    command = [word.format(**fill) for word in simulator.command]
    command += [simulator.include.format(dir=folder_name) for folder_name in includes]
    command += [simulator.define.format(name=name, value=value) for name, value in defines]
    command += files + [monitor]
    trace = os.path.join(folder, "%s.trace" % test)
    if os.path.exists(trace):
        os.remove(trace)
    command += ["+test=" + test, "+period_ns=%s" % design["clocks"][0]["period_ns"], "+trace_file=" + trace]
    log = os.path.join(folder, "%s.log" % test)
    with open(os.path.join(folder, "%s.command" % test), "w") as record:
        record.write(" ".join(shlex.quote(word) for word in command) + "\n")
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=folder,
                                    timeout=bench.get("seconds", 40) * 2).returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, log, trace


# Logs

def read_log(simulator, path, tree):
    """The log's lines with the tree's path replaced, and its simulator messages as
    (line index, file, text, scope)."""
    with open(path, errors="replace") as source:
        lines = [line.rstrip("\n").replace(tree, "TREE") for line in source]
    messages = []
    index = 0
    while index < len(lines):
        match = simulator.report.match(lines[index])
        if match:
            place = simulator.place.match(lines[index + 1]) if index + 1 < len(lines) else None
            messages.append((index, match.group("file"), match.group("text"), place.group("scope") if place else None))
            index += 2 if place else 1
            continue
        index += 1
    return lines, messages


def bench_lines(simulator, lines, messages):
    """The log without its simulator messages and without the notes on the bench's own files."""
    dropped = set()
    for index, *_ in messages:
        dropped.add(index)
        if index + 1 < len(lines) and simulator.place.match(lines[index + 1]):
            dropped.add(index + 1)
    kept = []
    for index, line in enumerate(lines):
        if index in dropped:
            continue
        note = simulator.note.match(line)
        if note and note.group("file").startswith("TREE/tb/"):
            continue
        kept.append(line)
    return kept


# Release 2.2's tag table asserts that no entry is read and written in one cycle, and the assertion
# fires on X before the core reset acts, so every reference run exits 1. That exit is accepted only
# when each simulator message is this assertion and comes before the monitor's line for the core
# reset's release, and the bench passes. The rest of the log must then equal the release 2.3 run's,
# which has to exit 0 with no message at all (compare_run).
def check_log(simulator, status, path, tree, reference):
    """Problems of one run's log, its bench lines to compare and the number of accepted messages.
    The reference may carry the tag table's assertion before the core reset's release."""
    if status is None:
        return ["timed out"], None, 0
    if not os.path.isfile(path):
        return ["no log"], None, 0
    lines, messages = read_log(simulator, path, tree)
    problems = []
    marks = [index for index, line in enumerate(lines) if line.startswith(RELEASE_MARK)]
    if len(marks) != 1:
        problems.append("the monitor's core reset line is found %d times" % len(marks))
    release = marks[0] if marks else -1
    accepted = 0
    for index, file_name, text, scope in messages:
        if (reference and file_name == "TREE/rtl/spm_tag_table.sv" and TAG_TABLE_TEXT.match(text)
                and scope and TAG_TABLE_SCOPE.match(scope) and 0 <= release and index < release):
            accepted += 1
            continue
        problems.append("simulator message: %s" % lines[index])
    for line in lines:
        note = simulator.note.match(line)
        if note and not note.group("file").startswith("TREE/tb/"):
            problems.append("simulator note: %s" % line)
    kept = bench_lines(simulator, lines, messages)
    verdicts = [line for line in kept if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"]:
        problems.append("bench verdicts %s" % (verdicts or "missing"))
    if any(line.startswith("ERROR cycle") for line in kept):
        problems.append("bench error: %s" % next(line for line in kept if line.startswith("ERROR cycle")))
    if status != 0 and not (status == 1 and reference and accepted and not problems):
        problems.append("exit status %d" % status)
    return problems, kept, accepted


# Traces

def read_trace(path, ports):
    """(clk port names, ring port names, data lines as (kind, cycle, time, values)); raises on any fault."""
    if not os.path.isfile(path):
        raise RuntimeError("no trace %s" % path)
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines:
        raise RuntimeError("empty trace %s" % path)
    names = {}
    records = []
    counts = {"clk": 0, "ring_clk": 0}
    ended = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        where = "%s:%d" % (path, number)
        if ended:
            raise RuntimeError("%s: line after the end line" % where)
        if words[:1] == ["ports"] and len(words) > 2 and words[1] in counts and words[1] not in names and not records:
            names[words[1]] = words[2:]
        elif words[:1] == ["end"] and len(words) == 3 and all(word.isdigit() for word in words[1:]):
            ended = (int(words[1]), int(words[2]))
        elif words[:1] and words[0] in names and len(words) == 3 + len(names[words[0]]):
            kind = words[0]
            if not words[1].isdigit() or int(words[1]) != counts[kind] + 1:
                raise RuntimeError("%s: %s edge %s out of order" % (where, kind, words[1]))
            try:
                stamp = float(words[2])
            except ValueError:
                raise RuntimeError("%s: unparsed time %r" % (where, words[2]))
            values = words[3:]
            if not all(VALUE.match(value) for value in values):
                raise RuntimeError("%s: unparsed value in %r" % (where, line))
            counts[kind] += 1
            records.append((kind, counts[kind], stamp, values))
        else:
            raise RuntimeError("%s: unparsed line %r" % (where, line[:120]))
    if not ended:
        raise RuntimeError("%s: no end line, the trace is cut short" % path)
    if ended != (counts["clk"], counts["ring_clk"]):
        raise RuntimeError("%s: end line counts %s, trace holds %s" % (path, ended, (counts["clk"], counts["ring_clk"])))
    if set(names) != {"clk", "ring_clk"}:
        raise RuntimeError("%s: port lines %s" % (path, sorted(names)))
    if sorted(names["clk"]) != sorted(ports):
        missing = sorted(set(ports) - set(names["clk"]))
        extra = sorted(set(names["clk"]) - set(ports))
        raise RuntimeError("%s: clk trace ports differ from spm_column's (missing %s, extra %s)" % (path, missing, extra))
    ring = [name for name in ports if name.startswith("ring_") and name != "ring_clk"]
    if sorted(names["ring_clk"]) != sorted(ring):
        raise RuntimeError("%s: ring_clk trace ports %s, not %s" % (path, names["ring_clk"], ring))
    if not counts["clk"] or not counts["ring_clk"]:
        raise RuntimeError("%s: no clk or ring_clk edge traced" % path)
    return names, records


def compare_traces(reference, changed):
    """The first difference as a sentence, or None."""
    names, old = reference
    new_names, new = changed
    if names != new_names:
        return "port lists differ: %s against %s" % (names, new_names)
    for (kind, cycle, stamp, values), (new_kind, new_cycle, new_stamp, new_values) in zip(old, new):
        if (kind, cycle, stamp) != (new_kind, new_cycle, new_stamp):
            return "out of step: %s edge %d at %.4f ns against %s edge %d at %.4f ns" % (
                kind, cycle, stamp, new_kind, new_cycle, new_stamp)
        for name, value, new_value in zip(names[kind], values, new_values):
            if value != new_value:
                return "%s cycle %d (%.4f ns) port %s: release 2.2 %s, release 2.3 %s" % (
                    kind, cycle, stamp, name, value, new_value)
    if len(old) != len(new):
        return "lengths differ: release 2.2 has %d edges, release 2.3 %d" % (len(old), len(new))
    return None


def compare_run(simulator, design, root, reference_tree, tree, monitor, work, test, reference_result=None):
    """Simulates one run on both trees (or takes the reference's result) and compares them;
    returns (test, problems, summary, reference result)."""
    if reference_result is None:
        reference_result = reference_run(simulator, design, root, reference_tree, monitor, work, test)
    reference_problems, reference_kept, reference_trace, accepted = reference_result
    problems = ["release 2.2: " + problem for problem in reference_problems]
    status, log, trace_path = simulate(simulator, design, root, tree, monitor, test, os.path.join(work, "release_2.3"))
    changed_problems, changed_kept, _ = check_log(simulator, status, log, tree, reference=False)
    problems += ["release 2.3: " + problem for problem in changed_problems]
    changed_trace = None
    try:
        changed_trace = read_trace(trace_path, column_ports(tree))
    except (RuntimeError, OSError) as error:
        problems.append("release 2.3: %s" % error)
    summary = ""
    if reference_trace and changed_trace:
        difference = compare_traces(reference_trace, changed_trace)
        if difference:
            problems.insert(0, "trace differs at %s" % difference)
        clk_edges = sum(1 for record in reference_trace[1] if record[0] == "clk")
        summary = "%d clk and %d ring_clk edges" % (clk_edges, len(reference_trace[1]) - clk_edges)
    if reference_kept is not None and changed_kept is not None and not changed_problems and reference_kept != changed_kept:
        first = next((index for index, (a, b) in enumerate(zip(reference_kept, changed_kept)) if a != b),
                     min(len(reference_kept), len(changed_kept)))
        problems.append("bench logs differ at bench line %d: release 2.2 %r, release 2.3 %r" % (
            first + 1, reference_kept[first] if first < len(reference_kept) else "(end)",
            changed_kept[first] if first < len(changed_kept) else "(end)"))
    if accepted:
        summary += ", %d tag table assertion messages of release 2.2 before reset accepted" % accepted
    return test, problems, summary, reference_result


def reference_run(simulator, design, root, reference_tree, monitor, work, test):
    """Release 2.2's run: (log problems, bench lines, trace or None, accepted assertion messages)."""
    status, log, trace_path = simulate(simulator, design, root, reference_tree, monitor, test,
                                       os.path.join(work, "release_2.2"))
    problems, kept, accepted = check_log(simulator, status, log, reference_tree, reference=True)
    trace = None
    try:
        trace = read_trace(trace_path, column_ports(reference_tree))
    except (RuntimeError, OSError) as error:
        problems.append(str(error))
    return problems, kept, trace, accepted


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="designs/spm_column_eco2.json", help="design description of release 2.2")
    parser.add_argument("--reference", help="release 2.2's tree, by default the one the design description names")
    parser.add_argument("--tree", required=True, help="release 2.3's tree")
    parser.add_argument("--monitor", default="verif/port_trace.sv", help="port trace monitor")
    parser.add_argument("--work", required=True, help="folder for logs and traces")
    parser.add_argument("--jobs", type=int, default=3, help="simulations at once")
    parser.add_argument("--runs", nargs="*", default=RUNS, help="bench runs, all twelve by default")
    add_simulator_options(parser)
    args = parser.parse_args()

    root = os.getcwd()
    simulator = Simulator(args)
    design = load_design(args.design)
    reference_tree = os.path.abspath(args.reference or design_tree(design))
    tree = os.path.abspath(args.tree)
    monitor = os.path.abspath(args.monitor)
    for folder in (reference_tree, tree):
        if not os.path.isfile(os.path.join(folder, "rtl", "spm_column.sv")):
            sys.exit("no built tree at %s" % folder)
    unknown = [test for test in args.runs if test not in RUNS]
    if unknown or not args.runs:
        sys.exit("unknown runs %s" % unknown if unknown else "no runs given")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(compare_run, simulator, design, root, reference_tree, tree, monitor, work, test)
                   for test in args.runs]
        results = []
        for future in futures:
            try:
                results.append(future.result())
            except Exception as error:
                results.append((args.runs[len(results)], ["could not run: %s" % error], "", None))

    failed = 0
    for test, problems, summary, _ in results:
        if problems:
            failed += 1
            print("%-11s FAIL  %s" % (test, problems[0]))
            others = [problem for index, problem in enumerate(problems) if problem not in problems[:index]][1:]
            for problem in others[:4]:
                print("%-11s       %s" % ("", problem))
            if len(problems) > 5:
                print("%-11s       (%d problems in all)" % ("", len(problems)))
        else:
            print("%-11s PASS  %s" % (test, summary))
    print("%d of %d runs equal, %.0f s" % (len(results) - failed, len(results), time.time() - start))
    print("TRACE COMPARE %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
