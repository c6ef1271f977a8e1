#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

from gate_sim import cell_models, simulate, testbench_lines

GATES = 12          # a slice clock gate in each of four slices, and one for each of eight data banks
MACROS = 38
BANKS = 8
MONITORS = "tb/fpi_tb_gating.sv"
RTL_CELLS = ["sim/ICGx1_ASAP7_75t_R.v", "sim/AND2x2_ASAP7_75t_R.v", "sim/AO21x1_ASAP7_75t_R.v",
             "sim/INVx1_ASAP7_75t_R.v"]
CLOCK_GATE = re.compile(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s", re.M)
MACRO = re.compile(r"^\s*(fakeram\w+)\s", re.M)
GATING = re.compile(r"^GATING gates (\d+) macros (\d+) banks (\d+) latest (-?\d+) quiet edges \((.*)\) "
                    r"clear (\d+) faults (\d+)$")


# BINDS
# The monitors go into every clock gate cell and macro master that the sources use, so that the
# RTL and the netlists are checked by the same modules whatever the cells are named.
def write_binds(path, sources):
    gates = set()
    macros = set()
    for source in sources:
        with open(source, errors="replace") as text:
            body = text.read()
        gates.update(CLOCK_GATE.findall(body))
        macros.update(MACRO.findall(body))
    with open(path, "w") as out:
        for gate in sorted(gates):
            out.write(f"bind {gate} fpi_tb_gate_rules gate_rules (.CLK(CLK), .GCLK(GCLK));\n")
        for macro in sorted(macros):
            out.write(f"bind {macro} fpi_tb_macro_rules macro_rules (.clk(clk), .ce_in(ce_in));\n")
    return sorted(gates), sorted(macros)


# BAD CASE
# A copy of the RTL with one text replaced, for the check to fail on.
def break_rtl(case_path, design, folder):
    with open(case_path) as case_file:
        case = json.load(case_file)
    os.makedirs(folder, exist_ok=True)
    # The case names a file of rtl/; a revision's patched copy holds it under another folder.
    matches = [s for s in design["files"] if s == case["file"] or s.endswith("/" + case["file"])]
    if len(matches) != 1:
        raise ValueError(f"{case['file']} of {case_path} is {len(matches)} of the design's files, expected 1")
    copies = []
    for source in design["files"]:
        with open(source) as original:
            text = original.read()
        if source == matches[0]:
            if text.count(case["text"]) != 1:
                raise ValueError(f"{case['file']} does not hold the text of {case_path} exactly once")
            text = text.replace(case["text"], case["replacement"])
        copy = os.path.join(folder, os.path.basename(source))
        with open(copy, "w") as out:
            out.write(text)
        copies.append(os.path.abspath(copy))
    print(f"bad case {os.path.basename(case_path)}: {case['file']} changed")
    return copies


# The bench takes the design's sizes from its package, which a netlist does not hold.
def bench_files(design, netlist):
    package = [f for f in design["files"] if f.endswith("_pkg.sv")] if netlist else []
    return [os.path.abspath(f) for f in package + design["bench"]["files"] + [MONITORS]]


def judge(run, lines):
    bench = [line for line in lines if line.startswith("BENCH ")]
    gating = [GATING.match(line) for line in lines if line.startswith("GATING ")]
    if not bench or not gating or gating[-1] is None:
        return None, f"{run}: no verdict from the bench or the monitors"
    found = gating[-1]
    gates, macros, banks, latest = (int(found.group(i)) for i in (1, 2, 3, 4))
    where = found.group(5)
    clear, faults = int(found.group(6)), int(found.group(7))
    problems = []
    if bench[-1] != "BENCH PASS":
        problems.append(bench[-1])
    if (gates, macros, banks) != (GATES, MACROS, BANKS):
        problems.append(f"monitors in {gates} gates, {macros} macros and {banks} banks, expected {GATES}, {MACROS} and {BANKS}")
    if faults:
        problems.append(f"{faults} gating faults")
    text = f"{run}: latest activity {latest} edges into a quiet period ({where}), {clear} edges and accesses in quiet clears"
    if problems:
        text += "; " + "; ".join(problems)
    return {"pass": not problems, "latest": latest, "clear": clear}, text


def main():
    parser = argparse.ArgumentParser(description="Clock gate and macro enable rules, checked by the testbench")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", action="append", default=[], help="the top's netlist, then its blocks'; none for the RTL")
    parser.add_argument("--break-case", help="a case from tests/cases that changes one RTL file")
    parser.add_argument("--platform", help="kit folder, for the cell models of a netlist")
    parser.add_argument("--model", action="append", default=[], help="simulation models of the macros")
    parser.add_argument("--run", action="append", default=[], help="plusargs of one run; default: the bench's runs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        with open(arguments.design) as design_file:
            design = json.load(design_file)
        if arguments.netlist:
            level = "netlist " + " ".join(os.path.basename(n) for n in arguments.netlist)
            cells = cell_models(arguments.platform, os.path.join(arguments.work, "..", "cells"))
            sources = [os.path.abspath(n) for n in arguments.netlist]
        else:
            level = "RTL"
            cells = [os.path.abspath(c) for c in RTL_CELLS]
            if arguments.break_case:
                sources = break_rtl(arguments.break_case, design, os.path.join(arguments.work, "rtl"))
            else:
                sources = [os.path.abspath(f) for f in design["files"]]
        models = [os.path.abspath(m) for m in arguments.model]
        binds = os.path.abspath(os.path.join(arguments.work, "binds.sv"))
        gates, macros = write_binds(binds, cells + sources + models)
    except (OSError, ValueError, KeyError, FileNotFoundError) as error:
        print(f"FAIL gating: cannot read the inputs ({error})")
        return 1
    print(f"{level}: monitors bound into {', '.join(gates + macros)}")

    runs = arguments.run or design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    files = cells + models + sources + bench_files(design, bool(arguments.netlist)) + [binds]
    results = []
    for number, run in enumerate(runs):
        command = f"{arguments.simulate} {run} +period_ns={period}"
        status, log_path = simulate(command, "fpi_tb", files, arguments.work, f"run{number}", arguments.timeout)
        if status is None:
            print(f"{run}: the simulation did not finish (see {log_path})")
            results.append({"pass": False, "clear": 0})
            continue
        result, text = judge(run, testbench_lines(log_path, "BENCH") + testbench_lines(log_path, "GATING"))
        print(text if result else f"{text} (status {status}, see {log_path})")
        results.append(result or {"pass": False, "clear": 0})

    # A Bloom clear of a quiet block must have been seen, or the clear rule went unchecked.
    cleared = any(r["clear"] > 0 for r in results)
    if not cleared:
        print("no run held a Bloom clear in a quiet block")
    verdict = "PASS" if results and all(r["pass"] for r in results) and cleared else "FAIL"
    print(f"{verdict} gating {level}: {sum(r['pass'] for r in results)} of {len(results)} runs pass the clock gate "
          f"and macro enable rules")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
