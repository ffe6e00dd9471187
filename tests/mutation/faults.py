#!/usr/bin/env python3
"""Planted faults: draw them into the committed table, then show that the checks catch each one.

`draw` appends rows to faults.tsv and never rewrites a row. `run` applies every
row to a fresh copy of the repository, runs the CI checks for the row's kind
there, the tests that the row names first, and passes only when one of them
fails where it passed without the fault. A fault that is not caught in its time
limit fails.
"""
import argparse
import concurrent.futures
import os
import pathlib
import random
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
TABLE = pathlib.Path(__file__).with_name("faults.tsv")
COLUMNS = ["id", "kind", "file", "operator", "tests", "line"]

# fault operators: name, pattern, replacement
RTL_OPERATORS = [
    ("eq_to_ne", r"==", "!="),
    ("ne_to_eq", r"!=", "=="),
    ("lt_to_le", r"(?<![<=])<(?![<=])", "<="),
    ("and_to_or", r"&&", "||"),
    ("or_to_and", r"\|\|", "&&"),
    ("plus_to_minus", r" \+ ", " - "),
    ("one_to_zero", r"1'b1", "1'b0"),
    ("zero_to_one", r"1'b0", "1'b1"),
]
LPF_OPERATORS = [
    ("site_to_bank_0", r'SITE "[A-Z]+[0-9]+"', 'SITE "C8"'),
    ("standard_to_33", r"IO_TYPE=LVCMOS(18|25)", "IO_TYPE=LVCMOS33"),
    ("standard_to_18", r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS18"),
    ("frequency_tenth", r"([0-9.]+) MHz", lambda m: f"{float(m.group(1)) / 10:g} MHz"),
]
OPERATORS = {"rtl": RTL_OPERATORS, "constraints": LPF_OPERATORS}

# the CI checks that each kind of fault must fail, run in the copy
CONSTRAINT_CHECKS = [
    ("pin check", ["python3", "scripts/check_pins.py", "--lpf", "constraints/fritillary.lpf",
                   "--sv", "rtl/fritillary_top.sv", "--top", "fritillary_top"]),
    ("pack", ["flow/pack.sh"]),
]

# A copy gets twice what its work took in the baseline run. The baseline tests
# ran on the same machine in the same make, so the factor covers the copies
# running side by side, not a slower machine. The constraint checks without a
# fault have no earlier figure and get a fixed bound, and the pin check takes
# about a second, so its limit needs a margin for the start of the process.
SLACK = 2.0
BUILD_FLOOR_SECONDS = 300
CONSTRAINT_BASELINE_SECONDS = 1800
CONSTRAINT_MARGIN_SECONDS = 60

# what the testbench reads, so its baseline result must be newer
TESTBENCH_INPUTS = ["rtl", "tests/tb", "tests/cases", "model"]
NETLIST = "build/synth/fritillary_top.json"
CASES = "build/tb/cases"
SIM_LOG = "build/tb/sim/build.log"


class TimeLimit(Exception):
    pass


def read_table(table):
    if not table.is_file():
        return []
    rows = []
    for number, text in enumerate(table.read_text().splitlines(), 1):
        if number == 1:
            if text.split("\t") != COLUMNS:
                sys.exit(f"{table}: header must be {' '.join(COLUMNS)}")
            continue
        fields = text.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"{table}:{number}: expected {len(COLUMNS)} fields")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def operator(kind, name):
    for entry in OPERATORS[kind]:
        if entry[0] == name:
            return entry
    sys.exit(f"unknown operator {name} for {kind}")


def candidates(kind, path):
    lines = []
    for text in path.read_text().splitlines():
        stripped = text.strip()
        if not stripped or stripped.startswith(("//", "#", "/*", "*")):
            continue
        if kind == "rtl" and (stripped.startswith(("logic", "localparam", "parameter", "input", "output", "import"))
                              or "assert" in stripped or "$" in stripped):
            continue
        usable = [name for name, pattern, _ in OPERATORS[kind] if re.search(pattern, stripped)]
        if usable:
            lines.append((stripped, usable))
    return lines


def draw(args):
    rows = read_table(args.table)
    taken = {(row["file"], row["line"]) for row in rows}
    generator = random.Random(args.seed)
    files = {"rtl": sorted((ROOT / "rtl").glob("*.sv")),
             "constraints": [ROOT / "constraints" / "fritillary.lpf"]}
    next_id = max((int(row["id"]) for row in rows), default=0) + 1
    added = []
    for kind, count in (("rtl", args.rtl), ("constraints", args.constraints)):
        for _ in range(count):
            for _attempt in range(1000):
                path = generator.choice(files[kind])
                options = candidates(kind, path)
                if not options:
                    continue
                line, usable = generator.choice(options)
                relative = str(path.relative_to(ROOT))
                if (relative, line) in taken:
                    continue
                taken.add((relative, line))
                added.append({"id": str(next_id), "kind": kind, "file": relative,
                              "operator": generator.choice(usable), "tests": "-", "line": line})
                next_id += 1
                break
            else:
                sys.exit(f"no line left to draw for {kind}")
    with args.table.open("a") as table:
        if not rows:
            table.write("\t".join(COLUMNS) + "\n")
        for row in added:
            table.write("\t".join(row[c] for c in COLUMNS) + "\n")
            print(f"drew {row['id']}: {row['kind']} {row['file']} {row['operator']}: {row['line']}")


def apply(row, copy):
    path = copy / row["file"]
    if not path.is_file():
        raise RuntimeError(f"fault {row['id']}: {row['file']} is missing")
    text = path.read_text().splitlines(keepends=True)
    matches = [i for i, line in enumerate(text) if line.strip() == row["line"]]
    if len(matches) != 1:
        raise RuntimeError(f"fault {row['id']}: line found {len(matches)} times in {row['file']}")
    _, pattern, replacement = operator(row["kind"], row["operator"])
    mutated, count = re.subn(pattern, replacement, text[matches[0]], count=1)
    if count != 1:
        raise RuntimeError(f"fault {row['id']}: operator {row['operator']} does not apply")
    text[matches[0]] = mutated
    path.write_text("".join(text))


def read_baseline(path):
    if path is None or not path.is_file():
        sys.exit(f"baseline {path} is missing: run make sim first")
    newest = max(source.stat().st_mtime for folder in TESTBENCH_INPUTS
                 for source in (ROOT / folder).rglob("*")
                 if source.is_file() and "__pycache__" not in source.parts)
    if path.stat().st_mtime < newest:
        sys.exit(f"baseline {path} is older than the testbench inputs: run make sim first")
    text = path.read_text()
    if not re.search(r"^\d+ passed, \d+ failed$", text, re.M):
        sys.exit(f"baseline {path} has no summary line")
    if re.search(r"^TIMEOUT", text, re.M):
        sys.exit(f"baseline {path} did not finish within its time limit")
    walls = {}
    failing = set()
    for verdict, name, wall in re.findall(r"^(PASS|FAIL) ([^\s,]+), wall (\d+) s", text, re.M):
        walls[name] = float(wall)
        if verdict == "FAIL":
            failing.add(name)
    if not walls:
        sys.exit(f"baseline {path} has no test result")
    return failing, walls


def baseline_build():
    # Verilator groups its C++ files by the build job count, so a copy builds
    # with the baseline's count and only the groups that the fault changes miss
    # the compiler cache
    log = ROOT / SIM_LOG
    found = re.search(r"Walltime ([\d.]+) s .* on (\d+) threads", log.read_text() if log.is_file() else "")
    if not found:
        raise RuntimeError(f"{SIM_LOG} has no build time: run make sim first")
    return int(found.group(2)), max(SLACK * float(found.group(1)), BUILD_FLOOR_SECONDS)


def test_limit(walls, jobs):
    # no order of these tests on this many jobs takes longer than this
    expected = sum(walls.values()) / jobs + max(walls.values())
    return SLACK * expected, expected


def make_copy(folder, row):
    if folder.exists():
        shutil.rmtree(folder)
    copy = folder / "repo"
    shutil.copytree(ROOT, copy, symlinks=True,
                    ignore=shutil.ignore_patterns("build", ".git", "__pycache__", ".pytest_cache"))
    (copy / "build").mkdir()

    # a fault of one kind leaves the inputs of the other kind's stages unchanged
    if row is None or row["kind"] == "constraints":
        if not (ROOT / NETLIST).is_file():
            raise RuntimeError(f"{NETLIST} is missing: run make synth first")
        (copy / NETLIST).parent.mkdir(parents=True)
        shutil.copy2(ROOT / NETLIST, copy / NETLIST)
    if row is not None and row["kind"] == "rtl" and (ROOT / CASES).is_dir():
        shutil.copytree(ROOT / CASES, copy / CASES)
    if row is not None:
        apply(row, copy)
    return copy


def stop(process, signal_number):
    try:
        os.killpg(process.pid, signal_number)
    except ProcessLookupError:
        pass


def wait_group(process):
    # the simulators still write into the copy until they are gone
    for _ in range(300):
        try:
            os.killpg(process.pid, 0)
        except ProcessLookupError:
            return
        time.sleep(0.1)
    stop(process, signal.SIGKILL)


def run_group(command, copy, limit, what, cwd=None):
    # the copy's make must not join the jobserver of the make that runs this script
    env = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    process = subprocess.Popen(command, cwd=cwd or copy, env=env, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=limit)
    except subprocess.TimeoutExpired:
        stop(process, signal.SIGKILL)
        process.communicate()
        raise TimeLimit(f"{what} unfinished after {limit:.0f} s")
    finally:
        wait_group(process)
    return process.returncode, output


def run_rtl(copy, row, baseline, jobs, named_only):
    failing, walls = baseline
    named = [] if row["tests"] == "-" else row["tests"].split()
    unknown = [name for name in named if name not in walls]
    if unknown:
        raise RuntimeError(f"tests {', '.join(unknown)} are not in the baseline")
    if named_only:
        if not named:
            raise RuntimeError("no tests named")
        walls = {name: walls[name] for name in named}

    threads, limit = baseline_build()
    started = time.monotonic()
    code, output = run_group(["make", "-s", "-C", "tests/tb", "sim", "cases", f"JOBS={threads}"], copy, limit,
                             f"testbench build (limit {limit:.0f} s)")
    if code != 0:
        raise RuntimeError("testbench build failed:\n" + "\n".join(output.splitlines()[-20:]))
    built = time.monotonic() - started

    limit, expected = test_limit(walls, jobs)
    build = copy / "build" / "tb"
    command = [sys.executable, str(copy / "tests" / "tb" / "run_tests.py"), "--suite", "ci",
               "--sim", str(build / "sim" / "Vtb_top"), "--cases", str(build / "cases"),
               "--out", str(build / "run"), "--jobs", str(jobs), "--time-limit", f"{limit:.0f}",
               "--stop-on-failure", "--known-failures", *sorted(failing)]
    if named:
        command += ["--first", *named]
    if named_only:
        command += ["--only", *named]
    explain = (f"limit {limit:.0f} s, {SLACK:g} x {expected:.0f} s from the baseline wall times "
               f"of {len(walls)} tests on {jobs} jobs")
    started = time.monotonic()
    # the runner stops itself at the limit, this is the last resort
    code, output = run_group(command, copy, limit + 120, f"tests ({explain})", cwd=build)
    tested = time.monotonic() - started

    figures = f"build {built:.0f} s, tests {tested:.0f} s of {limit:.0f} s"
    results = 0
    stalled = []
    for line in output.splitlines():
        found = re.match(r"(PASS|FAIL) ([^\s,]+)", line)
        if not found:
            continue
        results += 1
        verdict, name = found.groups()
        if verdict == "PASS" or name not in walls or name in failing:
            continue
        if "wall-clock time-out" in line:
            stalled.append(name)
            continue
        where = "named" if name in named else "not named in the table"
        return True, f"by {name}, {where}; {figures}"
    if stalled or re.search(r"^TIMEOUT", output, re.M):
        cut = f"wall-clock time-out of {', '.join(stalled)}" if stalled else "tests unfinished"
        raise TimeLimit(f"{cut} ({explain})")
    if not results:
        raise RuntimeError("testbench printed no test result:\n" + "\n".join(output.splitlines()[-20:]))
    return False, f"not caught, {results} tests passed; {figures}"


def run_constraints(copy, limits):
    failing = []
    seconds = {}
    for name, command in CONSTRAINT_CHECKS:
        started = time.monotonic()
        code, output = run_group(command, copy, limits[name], f"{name} (limit {limits[name]:.0f} s)")
        seconds[name] = time.monotonic() - started
        if code != 0:
            failing.append((name, output))
    return failing, seconds


def constraint_baseline(folder):
    copy = make_copy(folder / "baseline", None)
    failing, seconds = run_constraints(copy, {name: CONSTRAINT_BASELINE_SECONDS for name, _ in CONSTRAINT_CHECKS})
    if failing:
        raise RuntimeError("constraint checks fail without a fault:\n"
                           + "".join(f"{name}:\n{text}" for name, text in failing))
    shutil.rmtree(folder / "baseline")
    return seconds


def run_fault(row, folder, baseline, constraints, jobs, named_only):
    copy = make_copy(folder / row["id"], row)
    if row["kind"] == "rtl":
        detected, detail = run_rtl(copy, row, baseline, jobs, named_only)
    else:
        limits = {name: SLACK * seconds + CONSTRAINT_MARGIN_SECONDS for name, seconds in constraints.result().items()}
        failing, _ = run_constraints(copy, limits)
        detected = bool(failing)
        detail = ("by " + ", ".join(name for name, _ in failing) if failing
                  else "not caught, every constraint check passed")
    if detected:
        shutil.rmtree(folder / row["id"])
    return detected, detail


def run(args):
    rows = read_table(args.table)
    if args.ids:
        rows = [row for row in rows if row["id"] in args.ids]
    if not rows:
        sys.exit("no faults to run")
    folder = args.folder.resolve()
    folder.mkdir(parents=True, exist_ok=True)

    # a fault is caught only by a check that passes without it
    baseline = (set(), {})
    if any(row["kind"] == "rtl" for row in rows):
        baseline = read_baseline(args.baseline)
        print(f"baseline rtl: tests failing without a fault: {', '.join(sorted(baseline[0])) or 'none'}", flush=True)

    # the faults share the job budget, one job at least each
    parallel = max(1, min(len(rows), args.jobs))
    jobs = max(1, args.jobs // parallel)
    print(f"{len(rows)} faults, {parallel} side by side with {jobs} jobs each", flush=True)

    caught = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=parallel) as pool:
        constraints = None
        if any(row["kind"] == "constraints" for row in rows):
            constraints = pool.submit(constraint_baseline, folder)
        futures = {pool.submit(run_fault, row, folder, baseline, constraints, jobs, args.named_only): row
                   for row in rows}
        for future in concurrent.futures.as_completed(futures):
            row = futures[future]
            fault = f"{row['id']}: {row['kind']} {row['file']} {row['operator']}: {row['line']}"
            try:
                detected, detail = future.result()
            except TimeLimit as error:
                print(f"TIMEOUT {fault} (not decided: {error})", flush=True)
                failed += 1
                continue
            except (RuntimeError, OSError) as error:
                print(f"error {fault} ({error})", flush=True)
                failed += 1
                continue
            print(f"{'caught' if detected else 'MISSED'} {fault} ({detail})", flush=True)
            caught += detected
            failed += not detected
    print(f"{caught} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", type=pathlib.Path, default=TABLE)
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--rtl", type=int, default=0)
    drawing.add_argument("--constraints", type=int, default=0)
    running = sub.add_parser("run")
    running.add_argument("--ids", nargs="*")
    running.add_argument("--baseline", type=pathlib.Path, help="testbench output of make sim")
    running.add_argument("--folder", type=pathlib.Path, default=ROOT / "build" / "faults",
                         help="where the copies are made")
    running.add_argument("--jobs", type=int, default=os.cpu_count(), help="processes for all faults together")
    running.add_argument("--named-only", action="store_true", help="run only the tests that the table names")
    args = parser.parse_args()
    if args.command == "draw":
        return draw(args)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
