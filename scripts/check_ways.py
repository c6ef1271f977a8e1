#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

from gate_sim import cell_models, simulate, testbench_lines

WAY_MACROS = 16     # four bucket ways in each of four slices
RTL_CELLS = ["sim/ICGx1_ASAP7_75t_R.v", "sim/AND2x2_ASAP7_75t_R.v", "sim/AO21x1_ASAP7_75t_R.v",
             "sim/INVx1_ASAP7_75t_R.v"]
WAYS = re.compile(r"^WAYS watched (\d+) reads (\d+) touches (\d+) inserts (\d+) clears (\d+) drops (\d+) "
                  r"sweeps (\d+) faults (\d+)$")
UNWATCHED = "way pins not watched"
MEETINGS = re.compile(r"^MEETINGS insert_read (\d+) replay_first (\d+) rejected_waits (\d+)$")
MEETING_NAMES = ["insert read at the touch's write edge (TB-3)", "replay taken first (TB-7)",
                 "rejected lookup waiting (TB-3)"]


# BAD CASE
# A copy of the patched RTL with one text replaced, for the check to fail on.
def break_rtl(case_path, design, folder):
    with open(case_path) as case_file:
        case = json.load(case_file)
    os.makedirs(folder, exist_ok=True)
    copies = []
    for source in design["files"]:
        with open(source) as original:
            text = original.read()
        if os.path.basename(source) == os.path.basename(case["file"]):
            if text.count(case["text"]) != 1:
                raise ValueError(f"{source} does not hold the text of {case_path} exactly once")
            text = text.replace(case["text"], case["replacement"])
        copy = os.path.join(folder, os.path.basename(source))
        with open(copy, "w") as out:
            out.write(text)
        copies.append(os.path.abspath(copy))
    print(f"bad case {os.path.basename(case_path)}: {case['file']} changed")
    return copies


def judge(run, lines, touch_run):
    bench = [line for line in lines if line.startswith("BENCH ")]
    found = [WAYS.match(line) for line in lines if line.startswith("WAYS ")]
    if not bench or not found or found[-1] is None:
        return None, f"{run}: no verdict from the bench or the way monitors"
    watched, reads, touches, inserts, clears, drops, sweeps, faults = (int(found[-1].group(i)) for i in range(1, 9))
    problems = []
    if bench[-1] != "BENCH PASS":
        problems.append(bench[-1])
    if watched != WAY_MACROS:
        problems.append(f"monitors in {watched} way macros, expected {WAY_MACROS}")
    if faults:
        problems.append(f"{faults} faults at the way pins")
    if touch_run and (touches == 0 or any(UNWATCHED in line for line in lines)):
        problems.append("the touch run checked no touch at the pins")
    text = (f"{run}: {reads} reads, {touches} touches, {inserts} inserts, {clears} clears, "
            f"{drops} inserts on an unwritten touch, {sweeps} sweeps")
    if problems:
        text += "; " + "; ".join(problems)
    return not problems, text


def main():
    parser = argparse.ArgumentParser(description="Bucket way rules of revision B, checked at the way macros' pins")
    parser.add_argument("--design", required=True, help="revision B's design description")
    parser.add_argument("--monitor", required=True, help="the way monitors and their binds")
    parser.add_argument("--netlist", action="append", default=[], help="the top's netlist, then its blocks'; none for the RTL")
    parser.add_argument("--break-case", help="a case from tests/cases that changes one RTL file")
    parser.add_argument("--platform", help="kit folder, for the cell models of a netlist")
    parser.add_argument("--model", action="append", default=[], help="simulation models of the macros")
    parser.add_argument("--run", action="append", default=[], help="plusargs of one run; default: the bench's runs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--probe", action="append", default=[],
                        help="the meeting probe, bound into the RTL's pipelines, whose counts every run must print")
    parser.add_argument("--jobs", type=int, default=1, help="simulations side by side")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        with open(arguments.design) as design_file:
            design = json.load(design_file)
        if arguments.netlist:
            level = "netlist " + " ".join(os.path.basename(n) for n in arguments.netlist)
            cells = cell_models(arguments.platform, os.path.join(arguments.work, "..", "cells"))
            sources = [os.path.abspath(n) for n in arguments.netlist]
            package = [os.path.abspath(f) for f in design["files"] if f.endswith("_pkg.sv")]
        else:
            level = "RTL"
            cells = [os.path.abspath(c) for c in RTL_CELLS]
            if arguments.break_case:
                sources = break_rtl(arguments.break_case, design, os.path.join(arguments.work, "rtl"))
            else:
                sources = [os.path.abspath(f) for f in design["files"]]
            package = []
        if arguments.probe and arguments.netlist:
            raise ValueError("the meeting probe binds into the RTL's pipelines, not into a netlist")
        for path in [arguments.monitor] + arguments.probe + arguments.model + arguments.netlist + design["bench"]["files"]:
            if not os.path.exists(path):
                raise FileNotFoundError(path)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL ways: cannot read the inputs ({error})")
        return 1

    runs = arguments.run or design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    files = (cells + [os.path.abspath(m) for m in arguments.model] + sources + package
             + [os.path.abspath(f) for f in design["bench"]["files"]] + [os.path.abspath(arguments.monitor)]
             + [os.path.abspath(p) for p in arguments.probe])
    def one_run(number, run):
        command = f"{arguments.simulate} {run} +period_ns={period}"
        return simulate(command, "fpi_tb", files, arguments.work, f"run{number}", arguments.timeout)

    # Runs side by side share nothing but the folder, in which each has its own file list and log
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        outcomes = list(pool.map(one_run, range(len(runs)), runs))
    passed = []
    meetings = [0, 0, 0]
    for run, (status, log_path) in zip(runs, outcomes):
        if status is None:
            print(f"{run}: the simulation did not finish (see {log_path})")
            passed.append(False)
            continue
        result, text = judge(run, testbench_lines(log_path, "BENCH") + testbench_lines(log_path, "WAYS")
                             + testbench_lines(log_path, "NOTE"), "test=touch" in run)
        if arguments.probe:
            found = [MEETINGS.match(line) for line in testbench_lines(log_path, "MEETINGS")]
            if not found or found[-1] is None:
                result = False
                text += "; no meeting counts from the probe"
            else:
                counts = [int(found[-1].group(i)) for i in range(1, 4)]
                meetings = [m + c for m, c in zip(meetings, counts)]
                text += "; meetings " + ", ".join(str(c) for c in counts)
        print(text if result else f"{text} (status {status}, see {log_path})")
        passed.append(bool(result))

    # A touch's write due with an insert of its bucket waiting: how often each outcome was reached
    if arguments.probe:
        print("meetings of a touch's write and an insert of its bucket, in all runs: "
              + ", ".join(f"{name} {count}" for name, count in zip(MEETING_NAMES, meetings)))
        for name, count in zip(MEETING_NAMES, meetings):
            if count == 0:
                print(f"MISS: no run reached the meeting {name}")
        if meetings[0] == 0:
            print("the touch cases never read an insert at a touch's write edge")
            passed.append(False)

    if not any("test=touch" in run for run in runs):
        print("no touch run, so the directed cases went unchecked at the pins")
        passed.append(False)
    verdict = "PASS" if passed and all(passed) else "FAIL"
    print(f"{verdict} ways {level}: {sum(passed)} of {len(runs)} runs keep the bucket way rules of revision B")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
