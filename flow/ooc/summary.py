#!/usr/bin/env python3
"""Check out-of-context runs against their clock targets and summarize them."""
import argparse
import json
import pathlib
import re
import sys

STAT_CELL = re.compile(r"^\s+(\d+)\s+([A-Za-z_][A-Za-z0-9_$]*)$")
STAT_TOTAL = re.compile(r"^\s+(\d+)\s+cells$")
CELLS = ["LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D"]


class Unparsed(Exception):
    pass


def read_targets(path):
    targets = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            raise Unparsed(f"{path}:{number}: expected 'net domain MHz'")
        targets.append((fields[0], fields[1], float(fields[2])))
    if not targets:
        raise Unparsed(f"{path}: no clocks")
    return targets


def read_stat(path, unit):
    lines = path.read_text().splitlines()
    try:
        start = lines.index(f"=== {unit} ===")
    except ValueError:
        raise Unparsed(f"{path}: no statistics for {unit}") from None
    total = None
    cells = {}
    for line in lines[start + 1:]:
        if line.startswith("==="):
            break
        match = STAT_TOTAL.match(line)
        if match:
            total = int(match.group(1))
            continue
        match = STAT_CELL.match(line)
        if match and total is not None:
            cells[match.group(2)] = int(match.group(1))
    # the per-type counts must add up, or a line was skipped
    if total is None or sum(cells.values()) != total:
        raise Unparsed(f"{path}: cell counts of {unit} do not add up to its total")
    return cells


def read_aliases(path):
    modules = json.loads(path.read_text())["modules"]
    tops = [m for m in modules.values() if int(m.get("attributes", {}).get("top", "0"), 2)]
    if len(tops) != 1:
        raise Unparsed(f"{path}: no single top module")
    names = {}
    for name, net in tops[0]["netnames"].items():
        names.setdefault(tuple(net["bits"]), set()).add(name)
    return {name: names[bits] for bits, group in names.items() for name in group}


def routed_log(path):
    text = path.read_text(errors="replace")
    marker = text.rfind("Info: Routing complete")
    if marker < 0:
        raise Unparsed(f"{path}: no routed timing section")
    return text[marker:]


def clock_of(endpoint):
    fields = endpoint.split()
    if len(fields) != 2 or fields[0] not in ("posedge", "negedge"):
        raise Unparsed(f"unexpected clock edge '{endpoint}' in report")
    return fields[1]


def worst_path(report, net):
    for entry in report.get("critical_paths", []):
        if clock_of(entry["from"]) == net and clock_of(entry["to"]) == net:
            steps = entry["path"]
            if not steps:
                break
            logic = sum(s["delay"] for s in steps if s["type"] != "routing")
            routing = sum(s["delay"] for s in steps if s["type"] == "routing")
            return {
                "edges": f"{entry['from'].split()[0]} -> {entry['to'].split()[0]}",
                "start": f"{steps[0]['from']['cell']}.{steps[0]['from']['port']}",
                "end": f"{steps[-1]['to']['cell']}.{steps[-1]['to']['port']}",
                "logic_ns": round(logic, 2),
                "routing_ns": round(routing, 2),
            }
    raise Unparsed(f"no critical path for clock {net} in report")


def check_unit(folder, unit):
    result = {"unit": unit, "pass": False, "problems": [], "clocks": [], "cells": {}}
    problems = result["problems"]
    try:
        stage, code = (folder / "exit").read_text().split()
        code = int(code)
    except (OSError, ValueError):
        problems.append("no exit status recorded")
        return result
    result["exit"] = {"stage": stage, "code": code}
    if stage != "nextpnr":
        problems.append(f"{stage} failed with exit code {code}, see {folder}/{stage}.log")
        return result
    if code != 0:
        problems.append(f"nextpnr exit code {code}, see {folder}/nextpnr.log")

    try:
        targets = read_targets(folder / "targets.txt")
        cells = read_stat(folder / "stat.txt", unit)
        result["cells"] = {kind: cells.get(kind, 0) for kind in CELLS}
        result["cells_other"] = {k: v for k, v in cells.items() if k not in CELLS}
        report = json.loads((folder / "report.json").read_text())
        fmax = report["fmax"]
        aliases = read_aliases(folder / f"{unit}.json")
        log = routed_log(folder / "nextpnr.log")
        reported = set()
        for net, domain, target in targets:
            if net not in aliases:
                raise Unparsed(f"clock {net} is not a net of {unit}")
            # a clock that leaves the unit as an output takes the output's name
            names = [name for name in fmax if name in aliases[net]]
            if len(names) > 1:
                raise Unparsed(f"clock {net} reported under several names")
            if not names:
                idle = [n for n in aliases[net] if f"Info: Clock '{n}' has no interior paths" in log]
                if not idle:
                    problems.append(f"clock {net} missing from the report")
                    continue
                result["clocks"].append({
                    "net": net, "domain": domain, "achieved_mhz": None,
                    "target_mhz": target, "pass": True, "worst_path": None,
                })
                continue
            name = names[0]
            reported.add(name)
            achieved = fmax[name]["achieved"]
            constraint = fmax[name]["constraint"]
            # nextpnr rounds the period to picoseconds
            if abs(constraint - target) > 0.05:
                problems.append(f"clock {net} constrained at {constraint:.2f} MHz, not {target:.2f}")
            met = achieved >= constraint
            result["clocks"].append({
                "net": net, "domain": domain, "achieved_mhz": round(achieved, 2),
                "target_mhz": target, "pass": met, "worst_path": worst_path(report, name),
            })
        for name in fmax:
            if name not in reported:
                problems.append(f"clock {name} has no target")
    except (OSError, KeyError, TypeError, ValueError, Unparsed) as error:
        problems.append(f"report not parsed: {error}")
    result["pass"] = not problems and all(c["pass"] for c in result["clocks"])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="folder holding one subfolder per unit")
    parser.add_argument("units", nargs="+")
    args = parser.parse_args()
    build = pathlib.Path(args.build)

    results = [check_unit(build / unit, unit) for unit in args.units]

    print(f"{'unit':<14}{'clock':<10}{'domain':<8}{'achieved MHz':>14}{'target MHz':>12}  result")
    for result in results:
        for clock in result["clocks"]:
            if clock["achieved_mhz"] is None:
                achieved, verdict = "-", "pass, no interior path"
            else:
                achieved = f"{clock['achieved_mhz']:.2f}"
                verdict = "pass" if clock["pass"] else "FAIL"
            print(f"{result['unit']:<14}{clock['net']:<10}{clock['domain']:<8}"
                  f"{achieved:>14}{clock['target_mhz']:>12.2f}  {verdict}")
        for problem in result["problems"]:
            print(f"{result['unit']:<14}FAIL {problem}")

    (build / "summary.json").write_text(json.dumps(results, indent=2) + "\n")
    failed = [r["unit"] for r in results if not r["pass"]]
    if failed:
        print(f"out-of-context timing failed: {' '.join(failed)}")
        return 1
    print(f"out-of-context timing met on all {len(results)} units")
    return 0


if __name__ == "__main__":
    sys.exit(main())
