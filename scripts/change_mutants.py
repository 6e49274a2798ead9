#!/usr/bin/env python3
"""Own mutants of release 2.3's new RTL lines against the column testbench, the trace comparison
and the gate clock test.

Each mutant is a one-line change of a line that changes/2.3-sram-clock-gates.patch adds. It is
applied as a patch hunk to a copy of release 2.3's tree, and the runs that should catch it are
simulated with the port trace. A mutant is killed when a run fails the bench, the simulator reports
a message or the ports differ from release 2.2's at some edge (scripts/trace_compare.py). Every
mutant also runs the gate clock test (verif/gate_clock_tb.sv), which holds each macro clock of one
slice to its enable and scan_en, and is killed when the test does not pass. The script prints a
table and exits non-zero when a mutant survives that the survivor list below does not name with its
reason, when a listed survivor is killed, or when the tree fails without a mutant.
"""

import argparse
import concurrent.futures
import difflib
import glob
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

import trace_compare

GATE_CLOCK = "gate_clock"
GATE_CLOCK_SECONDS = 120

# file, the line as the patch adds it (the n-th time it occurs in the file), the mutated line, and
# the runs that should catch it, shortest first; the gate clock test is added to every mutant
MUTANTS = [
    # Gate enables
    {
        "name": "bank_enable_low",
        "what": "bank gates never open",
        "file": "rtl/spm_bank_array.sv",
        "old": "    assign clock_enable = bank_enable;",
        "new": "    assign clock_enable = 1'b0;",
        "runs": ["south", "workload"],
    },
    {
        "name": "bank_enable_reads",
        "what": "bank gates open for reads only",
        "file": "rtl/spm_bank_array.sv",
        "old": "    assign clock_enable = bank_enable;",
        "new": "    assign clock_enable = bank_enable && !op_write;",
        "runs": ["south", "workload"],
    },
    {
        "name": "bank_enable_high",
        "what": "bank gates always open",
        "file": "rtl/spm_bank_array.sv",
        "old": "    assign clock_enable = bank_enable;",
        "new": "    assign clock_enable = 1'b1;",
        "runs": [GATE_CLOCK],
    },
    {
        "name": "bank_enable_any",
        "what": "every bank gate opens on any bank operation",
        "file": "rtl/spm_bank_array.sv",
        "old": "    assign clock_enable = bank_enable;",
        "new": "    assign clock_enable = op_valid;",
        "runs": [GATE_CLOCK],
    },
    {
        "name": "read_enable_from_write",
        "what": "tag table read gate opened by the write enable",
        "file": "rtl/spm_tag_table.sv",
        "old": "  assign read_clock_enable = read_enable;",
        "new": "  assign read_clock_enable = write_enable;",
        "runs": ["south", "tags"],
    },
    {
        "name": "write_enable_low",
        "what": "tag table write gate never opens",
        "file": "rtl/spm_tag_table.sv",
        "old": "  assign write_clock_enable = write_enable;",
        "new": "  assign write_clock_enable = 1'b0;",
        "runs": ["south", "tags"],
    },
    # Test enables
    {
        "name": "bank_test_enable_high",
        "what": "bank gates' test enable tied high",
        "file": "rtl/spm_bank_array.sv",
        "old": "      .SE(scan_en),",
        "new": "      .SE(1'b1),",
        "runs": [GATE_CLOCK],
    },
    {
        "name": "read_test_enable_high",
        "what": "tag table read gate's test enable tied high",
        "file": "rtl/spm_tag_table.sv",
        "old": "    .SE(scan_en),",
        "nth": 1,
        "new": "    .SE(1'b1),",
        "runs": [GATE_CLOCK],
    },
    {
        "name": "slice_test_enable_low",
        "what": "the slice's scan_en not passed to the bank gates",
        "file": "rtl/spm_slice.sv",
        "old": "    .scan_en(scan_en),",
        "nth": 3,
        "new": "    .scan_en(1'b0),",
        "runs": [GATE_CLOCK],
    },
    # Which gate feeds which pin
    {
        "name": "bank_clock_neighbour",
        "what": "each bank clocked by the next bank's gate",
        "file": "rtl/spm_bank_array.sv",
        "old": "      .clk(bank_clk),",
        "new": "      .clk(g_bank[(bank + 1) % NUM_BANKS].bank_clk),",
        "runs": ["south", "workload"],
    },
    {
        "name": "bank_clock_ungated",
        "what": "bank macros on the free-running clock",
        "file": "rtl/spm_bank_array.sv",
        "old": "      .clk(bank_clk),",
        "new": "      .clk(clk),",
        "runs": [GATE_CLOCK],
    },
    {
        "name": "read_clock_from_write_gate",
        "what": "tag table read port clocked by the write gate",
        "file": "rtl/spm_tag_table.sv",
        "old": "    .rclk(read_clk),",
        "new": "    .rclk(write_clk),",
        "runs": ["south", "tags"],
    },
    {
        "name": "write_clock_from_read_gate",
        "what": "tag table write port clocked by the read gate",
        "file": "rtl/spm_tag_table.sv",
        "old": "    .wclk(write_clk),",
        "new": "    .wclk(read_clk),",
        "runs": ["south", "tags"],
    },
    {
        "name": "gate_latch_open_high",
        "what": "the gate model's latch open while the clock is high",
        "file": "rtl/sim/ICGx4_ASAP7_75t_R.sv",
        "old": "    if (!CLK) begin",
        "new": "    if (CLK) begin",
        "runs": [GATE_CLOCK],
    },
    # Assertions and their hold-off
    {
        "name": "entry_check_on_low_reset",
        "what": "entry check held off by a low rst_n only, live on X",
        "file": "rtl/spm_tag_table.sv",
        "old": "  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)"
               " !(read_enable && write_enable && (read_entry == write_entry)))",
        "new": "  assert property (@(posedge clk) disable iff (!rst_n)"
               " !(read_enable && write_enable && (read_entry == write_entry)))",
        "runs": ["south"],
    },
    {
        "name": "entry_check_no_hold_off",
        "what": "entry check with no hold-off, as in release 2.2",
        "file": "rtl/spm_tag_table.sv",
        "old": "  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)"
               " !(read_enable && write_enable && (read_entry == write_entry)))",
        "new": "  assert property (@(posedge clk) !(read_enable && write_enable && (read_entry == write_entry)))",
        "runs": ["south"],
    },
    {
        "name": "table_reset_unconnected",
        "what": "the tag table's rst_n tied high",
        "file": "rtl/spm_slice.sv",
        "old": "    .rst_n(rst_n),",
        "nth": 8,
        "new": "    .rst_n(1'b1),",
        "runs": ["south"],
    },
    {
        "name": "read_check_no_hold_off",
        "what": "tag table read clock check live from time zero",
        "file": "rtl/spm_tag_table.sv",
        "old": "  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)"
               " read_enable |-> (read_clock_enable || scan_en))",
        "new": "  assert property (@(posedge clk) read_enable |-> (read_clock_enable || scan_en))",
        "runs": ["south"],
    },
    {
        "name": "bank_check_no_hold_off",
        "what": "bank clock check live from time zero",
        "file": "rtl/spm_bank_array.sv",
        "old": "    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)"
               " bank_enable |-> (clock_enable || scan_en))",
        "new": "    assert property (@(posedge clk) bank_enable |-> (clock_enable || scan_en))",
        "runs": ["south"],
    },
    {
        "name": "bank_check_ignores_gate",
        "what": "bank clock check asks for scan_en in every enabled cycle",
        "file": "rtl/spm_bank_array.sv",
        "old": "    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)"
               " bank_enable |-> (clock_enable || scan_en))",
        "new": "    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) bank_enable |-> scan_en)",
        "runs": ["south"],
    },
    {
        "name": "read_check_ignores_gate",
        "what": "tag table read check asks for scan_en in every read",
        "file": "rtl/spm_tag_table.sv",
        "old": "  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)"
               " read_enable |-> (read_clock_enable || scan_en))",
        "new": "  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_enable |-> scan_en)",
        "runs": ["south"],
    },
    {
        "name": "write_check_ignores_gate",
        "what": "tag table write check asks for scan_en in every write",
        "file": "rtl/spm_tag_table.sv",
        "old": "  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)"
               " write_enable |-> (write_clock_enable || scan_en))",
        "new": "  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) write_enable |-> scan_en)",
        "runs": ["south"],
    },
]

# A mutant that changes nothing, listed as one to kill, so that the script's own failure is seen
NULL_MUTANT = {
    "name": "null_rewrite",
    "what": "a bank gate enable written another way, which changes nothing",
    "file": "rtl/spm_bank_array.sv",
    "old": "    assign clock_enable = bank_enable;",
    "new": "    assign clock_enable = bank_enable | 1'b0;",
    "runs": ["south"],
}

# Mutants that no run can kill, each with the reason. They are run on every bench run and on the
# gate clock test.
SURVIVORS = {
    "read_check_no_hold_off": "The check compares read_clock_enable with read_enable, which are the same net, so "
                              "it holds even on X before reset. Its hold-off matters only for a gate enable that "
                              "differs from the macro's, as in changes/faults/late_gate_enable.patch. The gate "
                              "clock test judges the clocks and not the design's checks, and its clocks are "
                              "the same as on the tree.",
    "bank_check_no_hold_off": "The same for the bank check: clock_enable is bank_enable, so the check holds on X "
                              "and its hold-off has nothing to hold off.",
}


def added_lines(patch):
    """Numbers of the lines that the patch adds, in the patched file, by file."""
    added = {}
    current = None
    number = 0
    with open(patch) as source:
        for line in source:
            line = line.rstrip("\n")
            if line.startswith("+++ "):
                name = line[4:].split("\t")[0]
                current = name[2:] if name.startswith("b/") else name
                added.setdefault(current, set())
            elif line.startswith("@@ ") and current:
                number = int(re.match(r"@@ -\d+(?:,\d+)? \+(\d+)", line).group(1))
            elif line.startswith("+") and current:
                added[current].add(number)
                number += 1
            elif line.startswith(" ") and current:
                number += 1
    return added


def place(tree, mutant):
    """Line number of the mutated line in the tree."""
    with open(os.path.join(tree, mutant["file"])) as source:
        places = [index + 1 for index, line in enumerate(source.read().splitlines()) if line == mutant["old"]]
    nth = mutant.get("nth")
    if len(places) < (nth or 1) or (nth is None and len(places) != 1):
        raise RuntimeError("%s: line %r found %d times in %s" % (mutant["name"], mutant["old"], len(places),
                                                                  mutant["file"]))
    return places[(nth or 1) - 1]


def hunk(tree, mutant):
    """The mutant as a unified diff against its file in the tree."""
    with open(os.path.join(tree, mutant["file"])) as source:
        lines = source.read().splitlines(keepends=True)
    changed = list(lines)
    changed[place(tree, mutant) - 1] = mutant["new"] + "\n"
    return "".join(difflib.unified_diff(lines, changed, "a/" + mutant["file"], "b/" + mutant["file"]))


def gate_clock_run(simulator, gate_clock, tree, folder):
    """The gate clock test on one tree; returns its problems, none when it passes."""
    command, bench = gate_clock
    os.makedirs(folder, exist_ok=True)
    package = os.path.join(tree, "rtl", "spm_pkg.sv")
    models = sorted(glob.glob(os.path.join(tree, "rtl", "sim", "*.sv")))
    rtl = sorted(path for path in glob.glob(os.path.join(tree, "rtl", "*.sv")) if path != package)
    if not models or not rtl or not os.path.isfile(package):
        return ["gate clock: no RTL or macro models in %s" % tree]
    command = command + models + [package] + rtl + [bench]
    with open(os.path.join(folder, "gate_clock.command"), "w") as record:
        record.write(" ".join(shlex.quote(word) for word in command) + "\n")
    log = os.path.join(folder, "gate_clock.log")
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=folder,
                                    timeout=GATE_CLOCK_SECONDS).returncode
        except subprocess.TimeoutExpired:
            return ["gate clock timed out"]
    with open(log, errors="replace") as source:
        lines = [line.rstrip("\n") for line in source]
    verdicts = [line for line in lines if line.startswith("GATE CLOCK ")]
    first = [line[len("first failure: "):] for line in lines if line.startswith("first failure: ")]
    if verdicts == ["GATE CLOCK FAIL"] and first:
        return ["gate clock fails at " + first[0]]
    if verdicts != ["GATE CLOCK PASS"]:
        return ["gate clock verdict %s, exit status %s: %s" % (verdicts or "missing", status,
                                                               lines[-1] if lines else "empty log")]
    if status != 0:
        messages = [line for line in lines if simulator.report.match(line)]
        if messages:
            return ["gate clock passed, then simulator message: " + messages[0].replace(tree, "TREE")]
        return ["gate clock passed, then exit status %d" % status]
    return []


def trial(context, mutant, tests, references):
    """Applies and runs one mutant (or none); returns (name, verdict, detail)."""
    simulator, design, root, reference_tree, tree, monitor, gate_clock, work = context
    name = mutant["name"] if mutant else "none"
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    copy = os.path.join(folder, "tree")
    shutil.copytree(tree, copy)
    if mutant:
        with open(os.path.join(folder, "mutant.patch"), "w") as patch_file:
            patch_file.write(hunk(tree, mutant))
        with open(os.path.join(folder, "mutant.patch")) as patch_file:
            applied = subprocess.run(["patch", "-p1", "-s", "-d", copy], stdin=patch_file, capture_output=True, text=True)
        if applied.returncode != 0:
            return name, "error", "patch failed: " + applied.stdout + applied.stderr
    caught = []
    for test in tests:
        if test == GATE_CLOCK:
            problems = gate_clock_run(simulator, gate_clock, copy, os.path.join(folder, "runs", GATE_CLOCK))
        else:
            _, problems, _, _ = trace_compare.compare_run(simulator, design, root, reference_tree, copy, monitor,
                                                          os.path.join(folder, "runs"), test, references[test])
        if problems:
            caught.append((test, catchers(problems), problems[0]))
    if mutant:
        return name, "killed" if caught else "survived", caught
    return name, "error" if caught else "passed", caught


def catchers(problems):
    """What caught a run: the trace, the bench, the gate clock test, a simulator message or the exit status."""
    kinds = []
    for problem in problems:
        kind = ("gate" if problem.startswith("gate clock fails") else
                "trace" if problem.startswith("trace differs") else
                "bench" if "bench" in problem else
                "message" if "simulator message" in problem or "simulator note" in problem else
                "exit" if "exit status" in problem else "run")
        if kind not in kinds:
            kinds.append(kind)
    return "+".join(kinds)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="designs/spm_column_eco2.json", help="design description of release 2.2")
    parser.add_argument("--reference", help="release 2.2's tree, by default the one the design description names")
    parser.add_argument("--tree", required=True, help="release 2.3's tree, which is mutated in copies")
    parser.add_argument("--patch", default="changes/2.3-sram-clock-gates.patch", help="release 2.3's patch")
    parser.add_argument("--monitor", default="verif/port_trace.sv", help="port trace monitor")
    parser.add_argument("--gate-clock-bench", default="verif/gate_clock_tb.sv", help="gate clock testbench")
    parser.add_argument("--gate-clock-simulator", required=True,
                        help="command that compiles and runs the gate clock testbench, sources appended")
    parser.add_argument("--work", required=True, help="folder for the mutated copies, emptied first")
    parser.add_argument("--jobs", type=int, default=3, help="mutants run at once, one simulation each")
    parser.add_argument("--only", nargs="*", help="names of the mutants to run")
    parser.add_argument("--with-null", action="store_true",
                        help="add a mutant that changes nothing, listed as one to kill, which must fail the script")
    trace_compare.add_simulator_options(parser)
    args = parser.parse_args()

    root = os.getcwd()
    simulator = trace_compare.Simulator(args)
    design = trace_compare.load_design(args.design)
    reference_tree = os.path.abspath(args.reference or trace_compare.design_tree(design))
    tree = os.path.abspath(args.tree)
    monitor = os.path.abspath(args.monitor)
    gate_clock = (shlex.split(args.gate_clock_simulator), os.path.abspath(args.gate_clock_bench))
    if not os.path.isfile(gate_clock[1]):
        sys.exit("no gate clock testbench at %s" % gate_clock[1])
    for folder in (reference_tree, tree):
        if not os.path.isfile(os.path.join(folder, "rtl", "spm_column.sv")):
            sys.exit("no built tree at %s" % folder)

    # Mutants of added lines only
    added = added_lines(args.patch)
    mutants = [mutant for mutant in MUTANTS if not args.only or mutant["name"] in args.only]
    if args.with_null:
        mutants.append(NULL_MUTANT)
    if not mutants:
        sys.exit("no mutants selected")
    for mutant in mutants:
        line = place(tree, mutant)
        if line not in added.get(mutant["file"], set()):
            sys.exit("%s: line %d of %s is not one that %s adds" % (mutant["name"], line, mutant["file"], args.patch))
        hunk(tree, mutant)
    for name in SURVIVORS:
        if name not in {mutant["name"] for mutant in MUTANTS}:
            sys.exit("survivor %s is not a mutant" % name)

    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    start = time.time()
    context = (simulator, design, root, reference_tree, tree, monitor, gate_clock, work)

    # Release 2.2's runs, once for all mutants
    plans = []
    for mutant in mutants:
        runs = trace_compare.RUNS if mutant["name"] in SURVIVORS else mutant["runs"]
        plans.append((mutant, [GATE_CLOCK] + [test for test in runs if test != GATE_CLOCK]))
    tests = [test for test in trace_compare.RUNS if any(test in runs for _, runs in plans)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {test: pool.submit(trace_compare.reference_run, simulator, design, root, reference_tree, monitor,
                                     os.path.join(work, "release_2.2"), test) for test in tests}
        references = {test: future.result() for test, future in futures.items()}
    broken = ["%s: %s" % (test, result[0][0]) for test, result in references.items() if result[0] or not result[2]]

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(trial, context, None, [GATE_CLOCK] + tests, references)]
        futures += [pool.submit(trial, context, mutant, runs, references) for mutant, runs in plans]
        results = [future.result() for future in futures]

    # Table
    print("%-26s %-17s %s" % ("mutant", "verdict", "first catch, or the reason it survives"))
    open_items = 0
    for problem in broken:
        print("%-26s %-17s %s" % ("(release 2.2)", "error", problem))
        open_items += 1
    reference = results[0]
    if reference[1] != "passed":
        print("%-26s %-17s %s" % ("(none)", reference[1], "; ".join("%s by %s: %s" % item for item in reference[2])))
        open_items += 1
    else:
        print("%-26s %-17s %s" % ("(none)", "passed", " ".join([GATE_CLOCK] + tests)))
    for (mutant, runs), (name, verdict, caught) in zip(plans, results[1:]):
        first = "%s by %s: %s" % caught[0] if caught else ""
        if verdict == "survived" and name in SURVIVORS:
            verdict = "survived (listed)"
            note = SURVIVORS[name]
        elif verdict == "killed" and name in SURVIVORS:
            note = first + ", though listed as a survivor: take it off the list"
            open_items += 1
        elif verdict == "survived":
            note = "passed %s, and not in the survivor list" % " ".join(runs)
            open_items += 1
        elif verdict == "error":
            note = first
            open_items += 1
        else:
            note = first
        print("%-26s %-17s %s" % (name, verdict, note))
        if verdict == "killed":
            print("%44s killed in %d of %d runs: %s" % ("", len(caught), len(runs),
                                                       ", ".join("%s (%s)" % (test, kind) for test, kind, _ in caught)))
        print("%44s %s" % ("", mutant["what"]))
    killed = sum(1 for result in results[1:] if result[1] == "killed")
    listed = sum(1 for result in results[1:] if result[1] == "survived" and result[0] in SURVIVORS)
    print("%d of %d mutants killed, %d listed survivors, %d open, %.0f s" %
          (killed, len(mutants), listed, open_items, time.time() - start))
    print("CHANGE MUTANTS %s" % ("FAIL" if open_items else "PASS"))
    return 1 if open_items else 0


if __name__ == "__main__":
    sys.exit(main())
