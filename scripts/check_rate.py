#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

from check_ways import RTL_CELLS
from gate_sim import cell_models, simulate, testbench_lines

TOP = "fpi_tb_rate"
BENCH = ["tb/fpi_tb_pkg.sv", "tb/fpi_tb_rules.sv", "tb/fpi_tb_hash_driver.sv", "tb/fpi_tb_axi_memory.sv",
         "tb/fpi_tb_ring_master.sv", "tb/fpi_tb_scoreboard.sv", "tb/fpi_tb_result_hold.sv", "tb/fpi_tb_rate.sv"]
RUNS = ["+test=orders", "+test=stream", "+test=stream +order=interleaved", "+test=drain", "+test=stall",
        "+test=counters", "+test=released"]
ORDERS = ["round_robin", "pairs", "interleaved", "blocks", "round_robin_wait", "interleaved_wait"]
FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)$")
ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))


# FIGURES EACH RUN MUST PRINT
def expected_figures(run):
    words = dict(word.lstrip("+").split("=", 1) for word in run.split() if "=" in word)
    test = words.get("test", "")
    if test == "orders":
        return [f"{kind}_{order}" for order in ORDERS for kind in ("batch_cycles", "hit_latency")]
    if test == "stream":
        order = words.get("order", "round_robin")
        return [f"{kind}_{order}" for kind in ("stream_cycles", "window_cycles", "window_bubbles")]
    if test == "drain":
        return [f"{kind}_{case}_stall{stall}" for stall in range(1, 5) for case in ("wait2", "wait16", "miss")
                for kind in ("macro_writes", "tail_cycles")]
    if test == "stall":
        return ["stall_recover_cycles"]
    if test == "counters":
        return ["stale_ways"]
    if test == "released":
        return ["released_after", "released_copies"]
    raise ValueError(f"no figures are known for the run {run}")


# SOURCES
# The design's RTL, from the repository or another folder, with a patch applied to a copy if one is given.
def design_sources(design, source, patch, folder):
    base = os.path.abspath(source) if source else ROOT
    files = [os.path.join(base, f) for f in design["files"]]
    if not patch:
        return files
    copy = os.path.join(folder, "src")
    shutil.rmtree(copy, ignore_errors=True)
    for path, relative in zip(files, design["files"]):
        os.makedirs(os.path.dirname(os.path.join(copy, relative)), exist_ok=True)
        shutil.copyfile(path, os.path.join(copy, relative))
    with open(patch) as patch_file:
        result = subprocess.run(["patch", "-d", copy, "-p1", "--batch", "--forward"], stdin=patch_file,
                                capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    # A file that the patch removes leaves the list. One that it adds has no place in the
    # design's compile order, so the check cannot run.
    added = re.findall(r"^\+\+\+ b/(\S+)", open(patch).read(), re.MULTILINE)
    unlisted = [f for f in added if f not in design["files"] and os.path.exists(os.path.join(copy, f))]
    if unlisted:
        raise ValueError(f"{patch} adds {', '.join(unlisted)}, which the design description does not list")
    print(f"patch {os.path.basename(patch)} applied to a copy of the sources")
    return [os.path.join(copy, f) for f in design["files"] if os.path.exists(os.path.join(copy, f))]


def judge(run, status, log_path):
    lines = testbench_lines(log_path, "")
    bench = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    figures = {}
    problems = []
    for line in lines:
        if line.startswith("FIGURE"):
            found = FIGURE.match(line)
            if found:
                figures[found.group(1)] = int(found.group(2))
            else:
                problems.append(f"unparsed figure line '{line}'")
    missing = [name for name in expected_figures(run) if name not in figures]
    if missing:
        problems.append("no figure " + ", ".join(missing))
    if not bench or bench[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in bench):
        problems.append(bench[-1] if bench else "no BENCH line")
    if status != 0:
        problems.append(f"the simulator ended with status {status}")
    return not problems, figures, problems, errors


def main():
    parser = argparse.ArgumentParser(description="Reorder buffer rate cases of release 1.1")
    parser.add_argument("--design", required=True, help="design description, for its RTL files")
    parser.add_argument("--source", help="folder that holds the design's rtl/ paths, instead of the repository")
    parser.add_argument("--patch", help="patch applied with -p1 to a copy of the sources first")
    parser.add_argument("--netlist", action="append", default=[], help="the top's netlist, then the slice's; none for the RTL")
    parser.add_argument("--platform", help="kit folder, for the cell models of a netlist")
    parser.add_argument("--model", action="append", default=[], help="simulation models of the macros")
    parser.add_argument("--run", action="append", default=[], help="plusargs of one run; default: every run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--jobs", type=int, default=1, help="simulations side by side")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    runs = arguments.run or RUNS

    try:
        with open(arguments.design) as design_file:
            design = json.load(design_file)
        for run in runs:
            expected_figures(run)
        if arguments.netlist:
            if arguments.source or arguments.patch:
                raise ValueError("--source and --patch change the RTL, not a netlist")
            level = "netlist " + " ".join(os.path.basename(n) for n in arguments.netlist)
            cells = cell_models(arguments.platform, os.path.join(arguments.work, "cells"))
            sources = [os.path.abspath(n) for n in arguments.netlist]
            # the bench reads the sizes of the RTL package
            sources += [os.path.join(ROOT, f) for f in design["files"] if f.endswith("_pkg.sv")]
        else:
            level = "RTL" + (f" with {os.path.basename(arguments.patch)}" if arguments.patch else "")
            cells = [os.path.join(ROOT, c) for c in RTL_CELLS]
            sources = design_sources(design, arguments.source, arguments.patch, arguments.work)
        bench = [os.path.join(ROOT, f) for f in BENCH]
        models = [os.path.abspath(m) for m in arguments.model]
        for path in cells + models + sources + bench:
            if not os.path.exists(path):
                raise FileNotFoundError(path)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL rate: cannot read the inputs ({error})")
        return 1

    files = cells + models + sources + bench
    period = design["clocks"][0]["period_ns"]

    def one_run(number, run):
        command = f"{arguments.simulate} {run} +period_ns={period}"
        return simulate(command, TOP, files, arguments.work, f"run{number}", arguments.timeout)

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        outcomes = list(pool.map(one_run, range(len(runs)), runs))

    summary = [f"rate cases on the {level}"]
    passed = []
    for run, (status, log_path) in zip(runs, outcomes):
        if status is None:
            text = f"{run}: FAIL, the simulation did not finish (see {log_path})"
            print(text)
            summary.append(text)
            passed.append(False)
            continue
        result, figures, problems, errors = judge(run, status, log_path)
        for name, value in figures.items():
            print(f"{run}: {name} {value}")
            summary.append(f"{run}: {name} {value}")
        for line in errors:
            print(f"{run}: {line}")
        text = f"{run}: PASS" if result else f"{run}: FAIL, " + "; ".join(problems) + f" (see {log_path})"
        print(text)
        summary.append(text)
        passed.append(result)

    verdict = "PASS" if passed and all(passed) else "FAIL"
    text = f"{verdict} rate {level}: {sum(passed)} of {len(runs)} runs pass"
    print(text)
    summary.append(text)
    with open(os.path.join(arguments.work, "rate_summary.txt"), "w") as out:
        out.write("\n".join(summary) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
