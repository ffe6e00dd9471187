#!/usr/bin/env python3
"""Summarize nextpnr runs: clock frequencies, hold, crossings, reset release
and utilization.

Exits non-zero when a clock misses its target, a hold violation is reported,
a clock crossing is missing from the bound table or exceeds its bound, a log
lacks a section it should have, or, with --resets, the report carries no
timing of the reset nets.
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

# reset flip-flop nets and the DCCA outputs that flow/global_resets.py gives them
RESETS = {"rst_pix": "rst_pix_global", "rst_ctl": "rst_ctl_global"}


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
    data = json.loads(report.read_text())
    util = data.get("utilization")
    if not util:
        problems.append(f"{report}: no utilization section")
        util = {}
    return problems, (rows, holds, crossings, util, reset_paths(data))


def period_ns(data, event):
    clock = event.split()[-1]
    constraint = data.get("fmax", {}).get(clock, {}).get("constraint")
    return 1000.0 / constraint if constraint else None


def worst_delay(value):
    # nextpnr gives a delay as a number or as its minimum and maximum
    return max(value) if isinstance(value, list) else float(value)


def reset_paths(data):
    """Worst timed path from each reset flip-flop through its DCCA to an LSR pin.

    Returns each reset's path, or None where the report has no figure, and
    the name of the report section that was read.
    """
    detailed = data.get("detailed_net_timings")
    found = {}
    if detailed is not None:
        nets = {entry.get("net"): entry for entry in detailed}
        for flop, net in RESETS.items():
            sinks = [sink for sink in nets.get(net, {}).get("endpoints", []) if sink.get("port") == "LSR"]
            if not sinks:
                found[flop] = None
                continue
            worst = max(sinks, key=lambda sink: worst_delay(sink["delay"]))
            driver = nets.get(flop, {}).get("driver", flop)
            found[flop] = (f"{driver} -> {net} -> {worst['cell']}.LSR of {len(sinks)} LSR pins",
                           worst_delay(worst["delay"]), period_ns(data, worst.get("event", "")),
                           worst.get("event", "?"), "arrival")
        return found, "detailed_net_timings"

    for flop, net in RESETS.items():
        found[flop] = None
        for path in data.get("critical_paths", []):
            segments = path.get("path", [])
            if segments and segments[-1]["to"].get("port") == "LSR" \
                    and any(segment.get("net") == net for segment in segments):
                delay = sum(segment["delay"] for segment in segments)
                found[flop] = (f"{segments[0]['from']['cell']} -> {net} -> {segments[-1]['to']['cell']}.LSR",
                               delay, period_ns(data, path["to"]), path["to"], "path with setup")
    return found, "critical_paths"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="run folders holding nextpnr.log and report.json")
    parser.add_argument("--bounds", help="clock crossing bounds, one 'source destination ns' per line")
    parser.add_argument("--resets", action="store_true",
                        help="fail when the report has no per-pin timing of the reset nets")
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
            rows, holds, crossings, util, (resets, section) = data
            print(f"{'clock':<28}{'achieved MHz':>14}{'target MHz':>12}  result")
            for name, achieved, target, verdict in rows:
                print(f"{name:<28}{achieved:>14.2f}{target:>12.2f}  {verdict}")
            print(f"hold violations: {holds}")
            for src, dst, delay, bound in crossings:
                limit = "unbounded" if bound is None else f"bound {bound:.2f} ns"
                print(f"crossing {src} -> {dst}: {delay:.2f} ns, {limit}")
            for flop, path in resets.items():
                if path is None and section == "detailed_net_timings":
                    print(f"reset {flop}: not timed, no LSR pin of {RESETS[flop]} in {section}")
                    continue
                if path is None:
                    print(f"reset {flop}: no figure, the report has no detailed_net_timings and no "
                          f"worst path through {RESETS[flop]}")
                    continue
                where, delay, period, event, kind = path
                against = f"{period:.2f} ns period" if period else "no period"
                print(f"reset {flop}: {delay:.2f} ns {kind} against the {against} of {event}, {where}")
            if args.resets and section != "detailed_net_timings":
                problems.append(f"{run_dir / 'report.json'}: no detailed_net_timings, so the reset paths "
                                "are not reported (nextpnr --detailed-timing-report)")
            elif args.resets:
                problems += [f"{run_dir.name}: reset {flop} has no timed path to an LSR pin"
                             for flop, path in resets.items() if path is None]
            for kind in UTIL:
                if kind in util:
                    print(f"{kind:<14}{util[kind]['used']:>8} of {util[kind]['available']}")
        for problem in problems:
            print(f"FAIL {problem}")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
