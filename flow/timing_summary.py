#!/usr/bin/env python3
"""Summarize nextpnr runs: clock frequencies, hold, crossings and utilization.

Exits non-zero when a clock misses its target, a hold violation is reported,
a clock crossing is missing from the bound table or exceeds its bound, or a
log lacks a section it should have.
"""
import argparse
import json
import pathlib
import re
import sys

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
XDOM = re.compile(r"Max delay (?:(?:posedge|negedge) )?(\S+)\s+-> (?:(?:posedge|negedge) )?(\S+)\s*: ([0-9.]+) ns")
XDOM_LINE = re.compile(r"Max delay ")
HOLD = re.compile(r"(\d+) Hold/min time violations")
UTIL = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO", "DCCA"]


def read_bounds(path):
    bounds = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{path}:{number}: expected 'source destination bound_ns'")
        bounds[(fields[0], fields[1])] = float(fields[2])
    return bounds


def last_block(text):
    # nextpnr prints the timing summary after placement and again after routing
    marker = text.rfind("Info: Routing complete")
    if marker < 0:
        return None
    return text[marker:]


def summarize(run_dir, bounds):
    log = run_dir / "nextpnr.log"
    report = run_dir / "report.json"
    problems = []
    if not log.is_file() or not report.is_file():
        return [f"{run_dir}: missing nextpnr.log or report.json"], None
    text = last_block(log.read_text(errors="replace"))
    if text is None:
        return [f"{log}: no routed timing section"], None
    clocks = FMAX.findall(text)
    if not clocks:
        problems.append(f"{log}: no clock frequency lines")
    rows = []
    for name, achieved, verdict, target in clocks:
        rows.append((name, float(achieved), float(target), verdict))
        if verdict != "PASS":
            problems.append(f"{run_dir.name}: clock {name} {achieved} MHz below {target} MHz")
    holds = sum(int(n) for n in HOLD.findall(text))
    if holds:
        problems.append(f"{run_dir.name}: {holds} hold violations")
    crossings = []
    lines = [line for line in text.splitlines() if XDOM_LINE.search(line)]
    parsed = XDOM.findall(text)
    if len(parsed) != len(lines):
        problems.append(f"{log}: {len(lines) - len(parsed)} crossing lines could not be parsed")
    for src, dst, delay in parsed:
        delay = float(delay)
        bound = bounds.get((src, dst)) if bounds is not None else None
        crossings.append((src, dst, delay, bound))
        if bounds is not None:
            if bound is None:
                problems.append(f"{run_dir.name}: crossing {src} -> {dst} has no bound")
            elif delay > bound:
                problems.append(f"{run_dir.name}: crossing {src} -> {dst} {delay} ns exceeds {bound} ns")
    util = json.loads(report.read_text()).get("utilization")
    if not util:
        problems.append(f"{report}: no utilization section")
        util = {}
    return problems, (rows, holds, crossings, util)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="run folders holding nextpnr.log and report.json")
    parser.add_argument("--bounds", help="clock crossing bounds, one 'source destination ns' per line")
    args = parser.parse_args()
    bounds = read_bounds(args.bounds) if args.bounds else None

    failed = False
    for run in args.runs:
        run_dir = pathlib.Path(run)
        if run_dir.is_file():
            run_dir = run_dir.parent
        problems, data = summarize(run_dir, bounds)
        print(f"== {run_dir}")
        if data:
            rows, holds, crossings, util = data
            print(f"{'clock':<28}{'achieved MHz':>14}{'target MHz':>12}  result")
            for name, achieved, target, verdict in rows:
                print(f"{name:<28}{achieved:>14.2f}{target:>12.2f}  {verdict}")
            print(f"hold violations: {holds}")
            for src, dst, delay, bound in crossings:
                limit = "unbounded" if bound is None else f"bound {bound:.2f} ns"
                print(f"crossing {src} -> {dst}: {delay:.2f} ns, {limit}")
            for kind in UTIL:
                if kind in util:
                    print(f"{kind:<14}{util[kind]['used']:>8} of {util[kind]['available']}")
        for problem in problems:
            print(f"FAIL {problem}")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
