#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

from check_ways import MEETINGS, RTL_CELLS, break_rtl
from gate_sim import cell_models, simulate, testbench_lines

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
from fpi_model import REVISION_B, BucketTable, WayAccess, word_locator  # noqa: E402

TOP = "fpi_tb_slice"
CASES = ["insert_read", "replay_first", "rejected_waits", "same_key"]
MEETING_KEYS = ["insert_read", "replay_first", "rejected_waits"]
MEETING_NAMES = {"insert_read": "insert read at the touch's write edge (TB-3)",
                 "replay_first": "replay taken first (TB-7)",
                 "rejected_waits": "rejected lookup waiting (TB-3)",
                 "same_key": "insert of the touched key read at its write edge (TB-8 with TB-3)"}
SLICE_WAYS = 4
WAYS = re.compile(r"^WAYS watched (\d+) reads (\d+) touches (\d+) inserts (\d+) clears (\d+) drops (\d+) "
                  r"sweeps (\d+) faults (\d+)$")
CASE = re.compile(r"^CASE (\w+) aimed (\w+) (reached|MISS)$")
MISMATCH = "differs from the reference model"


# TRACE OF ONE CASE
def parse_trace(lines):
    rows, accesses, reads, writes, results = {}, [], [], [], []
    for line in lines:
        words = line.split()
        if words[0] == "ROW":
            rows[int(words[1])] = [int(w, 16) for w in words[2:6]]
        elif words[0] == "ACCESS":
            kind, due, bucket, signature, locator, allocates, positive, tag = words[1:9]
            accesses.append((WayAccess(kind, int(due), int(bucket), int(signature, 16), int(locator),
                                       allocates=allocates == "1", positive=positive == "1"), int(tag)))
        elif words[0] == "PIN" and words[1] == "READ":
            reads.append((int(words[2]), int(words[3])))
        elif words[0] == "PIN" and words[1] == "WRITE":
            pairs = tuple(sorted((int(w.split(":")[0]), int(w.split(":")[1], 16)) for w in words[4:]))
            writes.append((int(words[2]), int(words[3]), pairs))
        elif words[0] == "RESULT":
            tag, kind, replay, way, locator = (int(w) for w in words[1:6])
            results.append((tag, kind, replay, way, locator))
    return rows, accesses, reads, writes, results


def write_text(writes):
    return "; ".join(f"edge {edge} row {row} " + " ".join(f"{way}:{word:016x}" for way, word in words)
                     for edge, row, words in writes)


# REFERENCE MODEL
# The case's accesses, due at the edges that the bench gives, run on revision B's bucket table
# from the rows as the macros held them. Its reads, writes and hit ways must be the pins' and
# the results'.
def model_check(lines):
    rows, accesses, reads, writes, results = parse_trace(lines)
    if not accesses or not reads:
        return [f"no trace to run the model on ({len(accesses)} accesses, {len(reads)} reads)"], ""
    table = BucketTable(REVISION_B)
    for row, words in rows.items():
        table.macro[row] = list(words)
    try:
        outcomes = table.run([access for access, _ in accesses])
    except RuntimeError as error:
        return [f"the model stopped: {error}"], ""
    problems = []
    if sorted(table.reads) != sorted(reads):
        problems.append(f"reads at the pins {sorted(reads)}, the model {sorted(table.reads)}")
    expected = sorted((w.edge, w.row, w.words) for w in table.writes)
    if expected != sorted(writes):
        problems.append(f"writes at the pins {write_text(sorted(writes))}, the model {write_text(expected)}")

    for (access, tag), outcome in zip(accesses, outcomes):
        found = [r for r in results if r[0] == tag and r[2] == (1 if access.kind == "replay" else 0)]
        if access.kind == "replay":
            if not found or found[0][1] != 1 or found[0][4] != access.locator:
                problems.append(f"replay of tag {tag}: result {found}, expected a candidate with locator {access.locator}")
        elif access.kind == "lookup" and access.allocates:
            if not access.positive:
                want = (0, 0, 0)
            elif outcome.hit_way is not None:
                want = (1, outcome.hit_way, word_locator(outcome.image[outcome.hit_way]))
            else:
                want = None
            have = [(r[1], r[3], r[4]) for r in found]
            if (want is None and have) or (want is not None and have != [want]):
                problems.append(f"lookup of tag {tag}: result {have}, the model {want}")
    touches = [o for o in outcomes if o.touched]
    summary = (f"{len(reads)} reads, {len(writes)} writes and {len(results)} results"
               f"{'' if problems else ' as the model gives them'}; "
               f"the model touches {len(touches)} and drops {sum(o.dropped for o in touches)}")
    return [f"{MISMATCH}: {p}" for p in problems], summary


def judge(case, log_path, probe):
    lines = [line for line in testbench_lines(log_path, "") if line]
    bench = [line for line in lines if line.startswith("BENCH ")]
    ways = [WAYS.match(line) for line in lines if line.startswith("WAYS ")]
    verdicts = [CASE.match(line) for line in lines if line.startswith("CASE ") and CASE.match(line)]
    if not bench or not ways or ways[-1] is None or not verdicts:
        return False, f"{case}: no verdict from the bench, the way monitors or the case", None, None
    problems = []
    if bench[-1] != "BENCH PASS":
        problems.append(bench[-1])
    watched, faults = int(ways[-1].group(1)), int(ways[-1].group(8))
    if watched != SLICE_WAYS:
        problems.append(f"monitors in {watched} way macros, expected {SLICE_WAYS}")
    if faults:
        problems.append(f"{faults} faults at the way pins")
    trace = [line for line in lines if line.split()[0] in ("ROW", "ACCESS", "PIN", "RESULT")]
    mismatches, summary = model_check(trace)
    problems += mismatches
    aimed, outcome = verdicts[-1].group(2), verdicts[-1].group(3)
    timing = [line[len("TIMING "):] for line in lines if line.startswith("TIMING ")]
    text = f"{case}: aimed {aimed}, {outcome}; {summary}"
    if timing:
        text += f"; edges: {timing[-1].split(' ', 1)[1]}"
    counts = None
    if probe:
        found = [MEETINGS.match(line) for line in lines if line.startswith("MEETINGS ")]
        if not found or found[-1] is None:
            problems.append("no meeting counts from the probe")
        else:
            counts = [int(found[-1].group(i)) for i in range(1, 4)]
            text += "; meetings " + ", ".join(str(c) for c in counts)
    if problems:
        text += "; " + "; ".join(problems)
    return not problems, text, outcome == "reached", counts


def main():
    parser = argparse.ArgumentParser(description="Meetings of a touch's write and an insert, at revision B's slice")
    parser.add_argument("--design", required=True, help="the slice's design description, for its RTL files")
    parser.add_argument("--bench", action="append", required=True, help="bench files, packages first")
    parser.add_argument("--probe", help="the meeting probe, bound into the RTL's pipeline")
    parser.add_argument("--netlist", help="the slice's netlist; none for the RTL")
    parser.add_argument("--platform", help="kit folder, for the cell models of a netlist")
    parser.add_argument("--model", action="append", default=[], help="simulation models of the macros")
    parser.add_argument("--break-case", help="a case from tests/cases that changes one RTL file")
    parser.add_argument("--case", action="append", default=[], help="cases to run; default: all")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--jobs", type=int, default=1, help="simulations side by side")
    parser.add_argument("--unreachable", action="append", default=[],
                        help="MEETING=STATUS: a meeting that a proof shows cannot arise, with the proof's status file")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        with open(arguments.design) as design_file:
            design = json.load(design_file)
        if arguments.probe and arguments.netlist:
            raise ValueError("the meeting probe binds into the RTL's pipeline, not into a netlist")
        if arguments.netlist:
            level = "netlist " + os.path.basename(arguments.netlist)
            cells = cell_models(arguments.platform, os.path.join(arguments.work, "..", "cells"))
            sources = [os.path.abspath(f) for f in design["files"] if f.endswith("_pkg.sv")]
            sources.append(os.path.abspath(arguments.netlist))
        else:
            level = "RTL"
            cells = [os.path.abspath(c) for c in RTL_CELLS]
            if arguments.break_case:
                sources = break_rtl(arguments.break_case, design, os.path.join(arguments.work, "rtl"))
            else:
                sources = [os.path.abspath(f) for f in design["files"]]
        extra = [arguments.probe] if arguments.probe else []
        for path in cells + sources + arguments.model + arguments.bench + extra:
            if not os.path.exists(path):
                raise FileNotFoundError(path)
        unreachable = {}
        for entry in arguments.unreachable:
            key, _, status_path = entry.partition("=")
            if key not in MEETING_KEYS or not status_path:
                raise ValueError(f"--unreachable {entry} names no meeting and proof")
            with open(status_path) as status_file:
                words = status_file.read().split()
            if not words or words[0] != "PASS":
                raise ValueError(f"the proof that {MEETING_NAMES[key]} cannot arise did not pass ({status_path})")
            unreachable[key] = status_path
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL meetings: cannot read the inputs ({error})")
        return 1

    files = (cells + [os.path.abspath(m) for m in arguments.model] + sources
             + [os.path.abspath(f) for f in arguments.bench[:-1]] + [os.path.abspath(p) for p in extra]
             + [os.path.abspath(arguments.bench[-1])])
    cases = arguments.case or CASES
    period = design["clocks"][0]["period_ns"]

    def one_run(case):
        command = f"{arguments.simulate} +case={case} +period_ns={period}"
        return simulate(command, TOP, files, arguments.work, case, arguments.timeout)

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        outcomes = list(pool.map(one_run, cases))

    passed = []
    missed = []
    reached_cases = []
    meetings = [0, 0, 0]
    for case, (status, log_path) in zip(cases, outcomes):
        if status is None:
            print(f"{case}: the simulation did not finish (see {log_path})")
            passed.append(False)
            continue
        result, text, reached, counts = judge(case, log_path, arguments.probe)
        if counts:
            meetings = [m + c for m, c in zip(meetings, counts)]
        if reached is False:
            missed.append(case)
        elif reached:
            reached_cases.append(case)
        print(text if result else f"{text} (status {status}, see {log_path})")
        passed.append(result)

    # The probe counts on the RTL, the cases' own verdicts on both. A meeting that a proof
    # shows cannot arise must not be reached, and its case runs for the rules and the model.
    for case in list(missed):
        if case in unreachable:
            print(f"UNREACHABLE: the case {case} did not reach the meeting {MEETING_NAMES[case]}, "
                  f"which cannot arise (proof {unreachable[case]})")
            missed.remove(case)
        else:
            print(f"MISS: the case {case} did not reach the meeting {MEETING_NAMES[case]}")
    for case in unreachable:
        if case in reached_cases:
            print(f"FAIL: the case {case} reached the meeting {MEETING_NAMES[case]}, which the proof rules out")
            passed.append(False)
    if arguments.probe:
        print("meetings of a touch's write and an insert of its bucket, in all cases: "
              + ", ".join(f"{MEETING_NAMES[key]} {count}" for key, count in zip(MEETING_KEYS, meetings)))
        for key, count in zip(MEETING_KEYS, meetings):
            if key in unreachable and count:
                print(f"FAIL: the probe counted {count} of the meeting {MEETING_NAMES[key]}, which the proof rules out")
                passed.append(False)
            elif count == 0 and key not in unreachable:
                print(f"MISS: no case reached the meeting {MEETING_NAMES[key]}")
                passed.append(False)
    if missed:
        passed.append(False)
    verdict = "PASS" if passed and all(passed) else "FAIL"
    ruled_out = sum(1 for case in cases if case in unreachable and case not in reached_cases)
    print(f"{verdict} meetings {level}: {len(reached_cases)} of {len(cases)} cases reached their meeting"
          f"{f' and {ruled_out} aimed at one that cannot arise' if ruled_out else ''}, "
          f"{sum(1 for p in passed[:len(cases)] if p)} of {len(cases)} kept the rules and the model")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
