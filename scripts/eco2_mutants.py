#!/usr/bin/env python3
"""Own mutants of ECO 2's new RTL lines against the column testbench.

Each mutant is a one-line change of a line that eco/0003-mode-readout-rtl.patch adds. It is
applied as a patch hunk to a copy of the built ECO 2 tree, the bench is built with Verilator and
the runs that should catch the mutant are run in turn. A mutant is killed when one of them fails.
The script prints a table and exits non-zero when a mutant survives that the survivor list below
does not name with its reason, or when the bench fails without a mutant.
"""

import argparse
import concurrent.futures
import difflib
import json
import os
import shutil
import subprocess
import sys
import time

# file, the line as the ECO adds it (the n-th time it occurs in the file), the mutated line, and
# the runs that should catch it, shortest first
MUTANTS = [
    {
        "name": "copy_reset_value",
        "what": "one-hot copy shows mode 1 during a core reset",
        "file": "rtl/spm_config.sv",
        "old": "    mode_hot_n <= ~(4'b0001 << mode);",
        "new": "    mode_hot_n <= rst_n ? ~(4'b0001 << mode) : 4'b1101;",
        "runs": ["reset_core"],
    },
    {
        "name": "valid_dropped",
        "what": "every sample taken, one bit set or not",
        "file": "rtl/spm_ring_node.sv",
        "old": "  assign mode_hot_valid = (mode_hot_seen != 4'd0) && ((mode_hot_seen & (mode_hot_seen - 4'd1)) == 4'd0);",
        "new": "  assign mode_hot_valid = 1'b1;",
        "runs": ["ring", "mode3"],
    },
    {
        "name": "hold_stuck",
        "what": "applied mode never takes a sample",
        "file": "rtl/spm_ring_node.sv",
        "old": "    if (mode_hot_valid) begin",
        "new": "    if (1'b0) begin",
        "runs": ["ring"],
    },
    {
        "name": "decode_swapped",
        "what": "decode bits 1 and 0 swapped",
        "file": "rtl/spm_ring_node.sv",
        "old": "      applied_mode <= {mode_hot_seen[3] || mode_hot_seen[2], mode_hot_seen[3] || mode_hot_seen[1]};",
        "new": "      applied_mode <= {mode_hot_seen[3] || mode_hot_seen[1], mode_hot_seen[3] || mode_hot_seen[2]};",
        "runs": ["ring"],
    },
    {
        "name": "sync_bypassed",
        "what": "applied mode sampled straight from the core's copy, past both synchronizer stages",
        "file": "rtl/spm_ring_node.sv",
        "old": "      applied_mode <= {mode_hot_seen[3] || mode_hot_seen[2], mode_hot_seen[3] || mode_hot_seen[1]};",
        "new": "      applied_mode <= {!mode_hot_n[3] || !mode_hot_n[2], !mode_hot_n[3] || !mode_hot_n[1]};",
        "runs": ["ring", "reset_core"],
    },
    {
        "name": "status_bits_swapped",
        "what": "STATUS [7] and [6] swapped",
        "file": "rtl/spm_ring_node.sv",
        "old": "      ADDR_STATUS: read_value = {applied_mode, status_seen[13:12], status_seen[3:0]};",
        "new": "      ADDR_STATUS: read_value = {applied_mode[0], applied_mode[1], status_seen[13:12], status_seen[3:0]};",
        "runs": ["ring"],
    },
    {
        "name": "wires_crossed",
        "what": "crossing wires of modes 0 and 1 swapped at the ring node",
        "file": "rtl/spm_column.sv",
        "old": "    .mode_hot_n(mode_hot_n)",
        "nth": 2,
        "new": "    .mode_hot_n({mode_hot_n[3:2], mode_hot_n[0], mode_hot_n[1]})",
        "runs": ["workload", "ring"],
    },
]

# A mutant that changes nothing, listed as one to kill, so that the script's own failure is seen
NULL_MUTANT = {
    "name": "null_rewrite",
    "what": "the valid test written another way, which changes nothing",
    "file": "rtl/spm_ring_node.sv",
    "old": "  assign mode_hot_valid = (mode_hot_seen != 4'd0) && ((mode_hot_seen & (mode_hot_seen - 4'd1)) == 4'd0);",
    "new": "  assign mode_hot_valid = ((mode_hot_seen & (mode_hot_seen - 4'd1)) == 4'd0) && (mode_hot_seen != 4'd0);",
    "runs": ["ring"],
}

# Mutants that no run can kill, each with the reason
SURVIVORS = {
    "valid_dropped": "In zero-delay simulation all four bits of the copy change at one clk edge, so no "
                     "sample ever holds zero or two bits and the filter never acts. The filter is what "
                     "keeps a sample taken across a skewed change out of STATUS; the fault "
                     "eco/faults/unfiltered_mode_sync.patch models that skew, and the bench fails on it.",
    "sync_bypassed": "Taking the copy without the two synchronizer stages only shortens the delay, which "
                     "the specification bounds from above, and removes the metastability margin, which "
                     "simulation cannot show. The crossings check of sign-off sees the unsynchronized path.",
}

RUN_SECONDS = 60


def hunk(tree, mutant):
    """The mutant as a unified diff against its file in the tree."""
    path = os.path.join(tree, mutant["file"])
    with open(path) as source:
        lines = source.read().splitlines(keepends=True)
    places = [index for index, line in enumerate(lines) if line.rstrip("\n") == mutant["old"]]
    nth = mutant.get("nth", 1)
    if len(places) < nth or (nth == 1 and len(places) != 1):
        raise RuntimeError("%s: line %r found %d times in %s" % (mutant["name"], mutant["old"], len(places),
                                                                  mutant["file"]))
    changed = list(lines)
    changed[places[nth - 1]] = mutant["new"] + "\n"
    return "".join(difflib.unified_diff(lines, changed, "a/" + mutant["file"], "b/" + mutant["file"]))


def design_tree(design):
    """The tree that the design description names, the folder above its bench's."""
    return os.path.dirname(os.path.dirname(design["bench"]["files"][0]))


def bench_sources(design, tree):
    """Verilator's arguments for the bench of the design description, with its tree moved to `tree`."""
    bench = design["bench"]
    origin = design_tree(design)

    def moved(path):
        return os.path.join(tree, os.path.relpath(path, origin)) if path.startswith(origin + "/") else path

    args = ["--top-module", bench["top"], "--timescale", bench.get("timescale", "1ns/1ps")]
    for name, value in bench.get("defines", {}).items():
        if value.startswith('"'):
            value = '"%s"' % moved(value.strip('"'))
        args.append("-D%s=%s" % (name, value))
    for folder in bench.get("inc", []) + design.get("inc", []):
        args.append("-I" + moved(folder))
    models = sorted(os.path.join(tree, "rtl", "sim", name) for name in os.listdir(os.path.join(tree, "rtl", "sim")))
    return args + models + [moved(path) for path in design["files"]] + [moved(path) for path in bench["files"]]


def build(design, tree, folder):
    """Builds the bench of `tree` in `folder`; returns the log's last lines on failure."""
    command = ["verilator", "--binary", "--timing", "-j", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "--Mdir", os.path.join(folder, "obj"), "-o", "bench",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + bench_sources(design, tree)
    with open(os.path.join(folder, "build.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(os.path.join(folder, "build.log")) as log:
            return "".join(log.readlines()[-15:])
    return None


def run(design, folder, test):
    """One bench run; True when it passes."""
    period = design["clocks"][0]["period_ns"]
    command = [os.path.join(folder, "obj", "bench"), "+verilator+seed+1", "+test=" + test, "+period_ns=%s" % period]
    log_path = os.path.join(folder, "run_%s.log" % test)
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            return False
    with open(log_path) as log:
        lines = [line.rstrip("\n") for line in log if line.strip()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    return status == 0 and verdicts == ["BENCH PASS"] and not any("%Error" in line for line in lines)


def trial(design, tree, work, mutant):
    """Applies, builds and runs one mutant (or none); returns (name, verdict, detail)."""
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
    failure = build(design, copy, folder)
    if failure:
        return name, "error", "build failed:\n" + failure
    tests = mutant["runs"] if mutant else sorted({test for item in MUTANTS + [NULL_MUTANT] for test in item["runs"]})
    for test in tests:
        if not run(design, folder, test):
            return name, "killed" if mutant else "error", test
    return name, "survived" if mutant else "passed", " ".join(tests)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="designs/spm_column_eco2.json", help="design description of ECO 2")
    parser.add_argument("--tree", help="built tree to mutate, by default the one the design description names")
    parser.add_argument("--work", required=True, help="folder for the mutated copies, emptied first")
    parser.add_argument("--jobs", type=int, default=4, help="mutants built and run at once, one thread each")
    parser.add_argument("--only", nargs="*", help="names of the mutants to run")
    parser.add_argument("--with-null", action="store_true",
                        help="add a mutant that changes nothing, listed as one to kill, which must fail the script")
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)
    tree = args.tree or design_tree(design)
    if not os.path.isfile(os.path.join(tree, "rtl", "spm_ring_node.sv")):
        sys.exit("no built tree at %s (make eco-tree GRADE=900 SPARES=1 ECO_LEVEL=2)" % tree)
    mutants = [mutant for mutant in MUTANTS if not args.only or mutant["name"] in args.only]
    if args.with_null:
        mutants.append(NULL_MUTANT)
    for mutant in mutants:
        hunk(tree, mutant)

    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(trial, design, tree, work, mutant) for mutant in [None] + mutants]
        results = [future.result() for future in futures]

    # Table
    print("%-20s %-9s %s" % ("mutant", "verdict", "failing run, or the reason it survives"))
    open_items = 0
    reference = results[0]
    if reference[1] != "passed":
        print("%-20s %-9s %s" % ("(none)", reference[1], reference[2]))
        open_items += 1
    for mutant, (name, verdict, detail) in zip(mutants, results[1:]):
        note = detail
        if verdict == "survived" and name in SURVIVORS:
            verdict = "survived (listed)"
            note = SURVIVORS[name]
        elif verdict == "killed" and name in SURVIVORS:
            note = detail + ", though listed as a survivor: take it off the list"
        elif verdict == "survived":
            note = "passed %s, and not in the survivor list" % detail
            open_items += 1
        elif verdict == "error":
            open_items += 1
        print("%-20s %-9s %s" % (name, verdict, note.splitlines()[0] if verdict != "error" else note))
        print("%20s %s" % ("", mutant["what"]))
    killed = sum(1 for result in results[1:] if result[1] == "killed")
    print("%d of %d mutants killed, %d listed survivors, %d open, %.0f s" %
          (killed, len(mutants), sum(1 for result in results[1:] if result[1] == "survived" and result[0] in SURVIVORS),
           open_items, time.time() - start))
    print("ECO2 MUTANTS %s" % ("FAIL" if open_items else "PASS"))
    return 1 if open_items else 0


if __name__ == "__main__":
    sys.exit(main())
