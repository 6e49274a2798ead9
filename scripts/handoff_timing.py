#!/usr/bin/env python3
"""Write the resolved hand-off SDC of a level, and hold it to the level's own constraints."""
import argparse
import json
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
TOLERANCE_PS = 1.0

# Commands that may start a line of a hand-off SDC, and those that may stand in brackets
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_clock_sense",
    "set_input_delay", "set_output_delay", "set_load", "set_driving_cell", "set_input_transition",
    "set_case_analysis", "set_timing_derate", "set_false_path", "set_max_delay", "set_min_delay",
    "set_multicycle_path", "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_min_pulse_width", "set_ideal_network", "set_logic_zero", "set_logic_one"}
OBJECT_COMMANDS = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
                   "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}


class CheckError(Exception):
    pass


def need(*paths):
    for path in paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError("missing or empty input %s" % path)


def session(settings, log, timeout=1800):
    """Run one sta session and return its figures; a crash, an error or a missing end line fails."""
    environment = dict(os.environ, **settings)
    command = ["sta", "-no_init", "-no_splash", "-threads", os.environ.get("HANDOFF_THREADS", "4"), "-exit",
               os.path.join(SCRIPTS, "handoff_timing.tcl")]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError("sta timed out after %d s, see %s" % (timeout, log))
    with open(log, "w") as file:
        file.write(result.stdout)
    figures = {}
    for line in result.stdout.splitlines():
        if line.startswith("figure "):
            words = line.split()
            if len(words) != 3:
                raise CheckError("unparsed line in %s: %s" % (log, line))
            figures[words[1]] = float(words[2])
    errors = [line for line in result.stdout.splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors or "complete" not in figures:
        raise CheckError("sta stopped (exit %d): %s, see %s" % (result.returncode,
                                                              errors[-1] if errors else "no end line", log))
    for name in ("setup_slack_ps", "hold_slack_ps", "setup_tns_ps", "hold_tns_ps",
                 "setup_violations", "hold_violations"):
        if name not in figures:
            raise CheckError("no figure %s in %s" % (name, log))
    return figures


def level_settings(arguments, corner):
    return {"HANDOFF_CORNER": corner, "HANDOFF_TOP": arguments.top, "HANDOFF_NETLISTS": " ".join(arguments.netlist),
            "HANDOFF_SPEF": arguments.spef,
            "HANDOFF_VIEWS": " ".join(arguments.view)}


def level_inputs(arguments, corners=CORNERS):
    return arguments.netlist + [arguments.spef] + [view.replace("@CORNER@", corner)
                                                   for view in arguments.view for corner in corners]


def corner_of(word):
    """The session's corner name for SS, FF, slow or fast."""
    for corner, tag in CORNERS.items():
        if word in (corner, tag):
            return corner
    raise CheckError("unknown corner %s, expected one of %s" % (word, " ".join(CORNERS.values())))


# Hand-off SDC

def logical_lines(text):
    """Lines of an SDC with backslash continuations joined and comments left out."""
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def unbraced(line):
    """The line with every braced word taken out, since Tcl substitutes nothing inside braces."""
    depth = 0
    kept = []
    for character in line:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    if depth:
        raise CheckError("unbalanced braces: %s" % line[:120])
    return "".join(kept)


def check_sdc(path):
    """Fail unless every line is a plain SDC command with literal values."""
    need(path)
    lines = logical_lines(open(path).read())
    commands = {}
    for line in lines:
        bare = unbraced(line)
        word = bare.split()[0]
        if word not in SDC_COMMANDS:
            raise CheckError("%s: not a plain SDC command: %s" % (path, line[:120]))
        if "$" in bare or ";" in bare:
            raise CheckError("%s: substitution left in: %s" % (path, line[:120]))
        for inner in re.findall(r"\[\s*(\S+)", bare):
            if inner not in OBJECT_COMMANDS:
                raise CheckError("%s: command %s in brackets: %s" % (path, inner, line[:120]))
        for value in re.findall(r"(?<![\w\-\[])(-?\d[\d.eE+\-]*)(?![\w\]])", bare):
            float(value)
        commands[word] = commands.get(word, 0) + 1
    for required in ("create_clock", "set_input_delay", "set_output_delay"):
        if required not in commands:
            raise CheckError("%s: no %s" % (path, required))
    return commands


def library_derates_sorted(lines):
    """Each run of derates on library cells in one fixed order.

    The session writes them in an order that changes from run to run, which
    would change the checksum of an SDC whose constraints are the same."""
    result = []
    run = []
    for line in lines + [""]:
        if line.startswith("set_timing_derate ") and "[get_lib_cells " in line:
            run.append(line)
            continue
        result += sorted(run)
        run = []
        result.append(line)
    return result[:-1]


def write_sdc(arguments):
    corner = corner_of(arguments.corner)
    tag = CORNERS[corner]
    need(arguments.sdc, *level_inputs(arguments, [corner]))
    os.makedirs(arguments.work, exist_ok=True)
    name = "%s_%s_%s" % (arguments.top, arguments.mode, tag)
    written = os.path.join(arguments.work, name + ".written.sdc")
    settings = dict(level_settings(arguments, corner), HANDOFF_SDC=arguments.sdc, HANDOFF_MODE=arguments.mode,
                    HANDOFF_WRITE_SDC=written)
    if os.path.exists(written):
        os.remove(written)
    session(settings, os.path.join(arguments.work, name + ".write.log"))
    need(written)
    body = "".join(library_derates_sorted(open(written).read().splitlines(keepends=True)))
    header = ("# %s constraints, mode %s, corner %s, as a timing session of the routed level at %s holds them\n"
              "# Port delays count from the clock arrival at the -reference_pin register, chosen at %s.\n"
              "set_units -time ps -capacitance fF\n" % (arguments.top, arguments.mode, tag, tag, tag))
    temporary = arguments.output + ".part"
    with open(temporary, "w") as file:
        file.write(header + body)
    commands = check_sdc(temporary)
    os.replace(temporary, arguments.output)
    print("%s: %s" % (arguments.output, ", ".join("%d %s" % (count, command)
                                                   for command, count in sorted(commands.items()))))


# Comparison with the own constraints

def check(arguments):
    for placeholder in ("@MODE@", "@CORNER@"):
        if placeholder not in arguments.handoff_sdc:
            raise CheckError("--handoff-sdc needs %s, for each mode and corner has an SDC of its own" % placeholder)
    handoff_sdcs = {(tag, mode): arguments.handoff_sdc.replace("@MODE@", mode).replace("@CORNER@", tag)
                    for tag in CORNERS.values() for mode in MODES}
    need(arguments.sdc, *handoff_sdcs.values(), *level_inputs(arguments))
    for path in handoff_sdcs.values():
        check_sdc(path)
    os.makedirs(arguments.work, exist_ok=True)
    os.makedirs(arguments.reports, exist_ok=True)
    rows = []
    failures = 0
    for corner, tag in CORNERS.items():
        for mode in MODES:
            name = "%s_%s_%s" % (arguments.top, tag, mode)
            base = level_settings(arguments, corner)
            own = session(dict(base, HANDOFF_SDC=arguments.sdc, HANDOFF_MODE=mode),
                          os.path.join(arguments.work, name + ".own.log"))
            paths = os.path.join(arguments.work, name + ".paths")
            handed = session(dict(base, HANDOFF_SDC=handoff_sdcs[tag, mode], HANDOFF_REPORT=paths),
                             os.path.join(arguments.work, name + ".handoff.log"))
            need(paths)
            for figure in ("setup_slack_ps", "hold_slack_ps"):
                difference = handed[figure] - own[figure]
                passed = abs(difference) <= TOLERANCE_PS
                failures += not passed
                rows.append({"level": arguments.top, "corner": tag, "mode": mode, "figure": figure,
                             "handoff_sdc": os.path.basename(handoff_sdcs[tag, mode]),
                             "own_ps": own[figure], "handoff_ps": handed[figure],
                             "difference_ps": round(difference, 3), "pass": passed})
                print("%-10s %s %-5s %-14s own %9.3f  hand-off %9.3f  difference %7.3f  %s"
                      % (arguments.top, tag, mode, figure, own[figure], handed[figure], difference,
                         "pass" if passed else "FAIL"))
            write_report(os.path.join(arguments.reports, name + ".rpt"), arguments.top, tag, mode,
                         handoff_sdcs[tag, mode], handed, paths)
    with open(os.path.join(arguments.reports, arguments.top + "_sdc_check.json"), "w") as file:
        json.dump({"tolerance_ps": TOLERANCE_PS, "own_constraints": arguments.sdc, "rows": rows}, file, indent=1)
    if failures:
        print("%d slack figures of the hand-off SDC differ from the own constraints by over %.1f ps"
              % (failures, TOLERANCE_PS))
        return 1
    print("hand-off SDC of %s matches its own constraints within %.1f ps" % (arguments.top, TOLERANCE_PS))
    return 0


def write_report(path, top, corner, mode, sdc, figures, paths):
    with open(path, "w") as file:
        file.write("%s, %s corner, mode %s, constraints %s\n\n" % (top, corner, mode, os.path.basename(sdc)))
        for kind in ("setup", "hold"):
            file.write("%-6s worst slack %9.3f ps   total negative slack %9.3f ps   violating endpoints %d\n"
                       % (kind, figures[kind + "_slack_ps"], figures[kind + "_tns_ps"],
                          figures[kind + "_violations"]))
        file.write("\nTen worst setup and hold paths of each path group\n\n")
        file.write(open(paths).read())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("write", "check", "lint"))
    parser.add_argument("--top", help="design to link")
    parser.add_argument("--netlist", action="append", default=[], help="Verilog netlist")
    parser.add_argument("--spef", help="parasitics of the level")
    parser.add_argument("--view", action="append", default=[], help="Liberty view, with @CORNER@ for the corner")
    parser.add_argument("--sdc", help="the level's own constraints")
    parser.add_argument("--mode", choices=MODES, help="mode of the SDC to write")
    parser.add_argument("--corner", help="corner of the SDC to write: SS or FF (slow, fast)")
    parser.add_argument("--output", help="hand-off SDC to write, or to lint")
    parser.add_argument("--handoff-sdc", help="hand-off SDC, with @MODE@ for the mode and @CORNER@ for SS or FF")
    parser.add_argument("--work", help="folder for logs")
    parser.add_argument("--reports", help="folder for the timing reports")
    arguments = parser.parse_args()
    if arguments.action == "lint":
        commands = check_sdc(arguments.output)
        print("%s: plain SDC, %d commands" % (arguments.output, sum(commands.values())))
        return 0
    if not (arguments.top and arguments.netlist and arguments.spef and arguments.sdc and arguments.work):
        raise CheckError("--top, --netlist, --spef, --sdc and --work are needed")
    if arguments.action == "write":
        if not (arguments.mode and arguments.corner and arguments.output):
            raise CheckError("--mode, --corner and --output are needed")
        write_sdc(arguments)
        return 0
    if not (arguments.handoff_sdc and arguments.reports):
        raise CheckError("--handoff-sdc and --reports are needed")
    return check(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print("FAIL: %s" % error)
        sys.exit(1)
