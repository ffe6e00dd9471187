#!/usr/bin/env python3
"""Planted faults: draw them into the committed table, then show that the checks catch each one.

`draw` appends rows to faults.tsv and never rewrites a row. `run` applies every
row to a fresh copy of the repository, runs the check for the row's kind there
and passes only when that check fails.
"""
import argparse
import pathlib
import random
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
TABLE = pathlib.Path(__file__).with_name("faults.tsv")
COLUMNS = ["id", "kind", "file", "operator", "line"]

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

# the check that must fail on each kind of fault, run in the copy
CHECKS = {
    "rtl": ["make", "-s", "-C", "tests/tb", "run"],
    "constraints": ["python3", "scripts/check_pins.py", "--lpf", "constraints/fritillary.lpf",
                    "--sv", "rtl/fritillary_top.sv", "--top", "fritillary_top"],
}
CHECK_SECONDS = 1800


def read_table():
    if not TABLE.is_file():
        return []
    rows = []
    for number, text in enumerate(TABLE.read_text().splitlines(), 1):
        if number == 1:
            if text.split("\t") != COLUMNS:
                sys.exit(f"{TABLE}: header must be {' '.join(COLUMNS)}")
            continue
        fields = text.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"{TABLE}:{number}: expected {len(COLUMNS)} fields")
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
    rows = read_table()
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
                              "operator": generator.choice(usable), "line": line})
                next_id += 1
                break
            else:
                sys.exit(f"no line left to draw for {kind}")
    with TABLE.open("a") as table:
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


def failing_tests(result):
    # the testbench prints one PASS or FAIL line per test
    failed = set(re.findall(r"^FAIL ([^\s,]+)", result.stdout, re.M))
    passed = set(re.findall(r"^PASS ([^\s,]+)", result.stdout, re.M))
    if not failed and not passed:
        raise RuntimeError("check printed no test result")
    return failed


def run_check(kind, row=None):
    with tempfile.TemporaryDirectory(prefix="fault-") as folder:
        copy = pathlib.Path(folder) / "repo"
        shutil.copytree(ROOT, copy, symlinks=True,
                        ignore=shutil.ignore_patterns("build", ".git", "__pycache__", ".pytest_cache"))
        (copy / "build").mkdir()
        if row is not None:
            apply(row, copy)
        try:
            result = subprocess.run(CHECKS[kind], cwd=copy, capture_output=True, text=True,
                                    timeout=CHECK_SECONDS)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{kind} check timed out")
        return result


def run(args):
    rows = read_table()
    if args.ids:
        rows = [row for row in rows if row["id"] in args.ids]
    if not rows:
        sys.exit("no faults to run")

    # a fault is caught only by a check that passes without it
    baseline = {}
    for kind in sorted({row["kind"] for row in rows}):
        result = run_check(kind)
        if kind == "rtl":
            baseline[kind] = failing_tests(result)
            known = ", ".join(sorted(baseline[kind])) or "none"
            print(f"baseline {kind}: tests failing without a fault: {known}")
        elif result.returncode != 0:
            sys.exit(f"baseline {kind} check fails without a fault:\n{result.stdout}{result.stderr}")

    caught = missed = 0
    for row in rows:
        try:
            result = run_check(row["kind"], row)
            if row["kind"] == "rtl":
                new = failing_tests(result) - baseline["rtl"]
                detected = bool(new)
                detail = f" ({', '.join(sorted(new))})" if new else ""
            else:
                detected = result.returncode != 0
                detail = ""
        except RuntimeError as error:
            print(f"error {row['id']}: {error}")
            missed += 1
            continue
        verdict = "caught" if detected else "MISSED"
        print(f"{verdict} {row['id']}: {row['kind']} {row['file']} {row['operator']}: {row['line']}{detail}")
        caught += detected
        missed += not detected
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--rtl", type=int, default=0)
    drawing.add_argument("--constraints", type=int, default=0)
    running = sub.add_parser("run")
    running.add_argument("--ids", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        return draw(args)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
