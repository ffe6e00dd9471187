"""Line coverage of the RTL from a merged Verilator coverage file in lcov form.

usage: line_coverage.py MERGED.info RTL_FOLDER BAR_PERCENT TEST_SUMMARY

Prints the figure of every RTL file and the total, and exits non-zero when
the total is below the bar, no RTL line was found, or the summary of the
runs that produced the coverage (the output of run_tests.py) is missing,
holds a line that is not a test's PASS or FAIL or its closing count, or
reports a failed test, because a failing run can execute lines that a
correct one would not.
"""

import pathlib
import re
import sys


def main(argv):
    if len(argv) != 5:
        raise SystemExit(__doc__.strip().splitlines()[2])
    info, rtl, bar = pathlib.Path(argv[1]), pathlib.Path(argv[2]).resolve(), float(argv[3])
    summary = pathlib.Path(argv[4])
    lines = {}
    source = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            path = pathlib.Path(line[3:]).resolve()
            source = path if path.parent == rtl else None
        elif line.startswith("DA:") and source is not None:
            number, hits = line[3:].split(",")[:2]
            key = (source.name, int(number))
            lines[key] = max(lines.get(key, 0), int(hits))
        elif line == "end_of_record":
            source = None
    if not lines:
        print(f"no line of {rtl} in {info}")
        return 1

    files = sorted({name for name, _ in lines})
    print(f"{'file':28s} {'lines':>6s} {'hit':>6s} {'cover':>7s}")
    for name in files:
        total = sum(1 for key in lines if key[0] == name)
        hit = sum(1 for key, hits in lines.items() if key[0] == name and hits)
        print(f"{name:28s} {total:6d} {hit:6d} {100.0 * hit / total:6.1f}%")
    total = len(lines)
    hit = sum(1 for hits in lines.values() if hits)
    percent = 100.0 * hit / total
    print(f"{'total':28s} {total:6d} {hit:6d} {percent:6.1f}%")
    absent = sorted(path.name for path in rtl.glob("*.sv") if path.name not in files)
    if absent:
        print(f"files without coverage points: {', '.join(absent)}")

    runs, problem = test_runs(summary)
    if problem:
        print(f"line coverage {percent:.1f}% is not accepted: {problem}")
        return 1
    passed, failed = runs
    if failed or not passed:
        print(f"line coverage {percent:.1f}% is not accepted: {failed} of {passed + failed} runs failed")
        return 1
    verdict = "meets" if percent >= bar else "is below"
    print(f"line coverage {percent:.1f}% over {passed} passing runs {verdict} the bar of {bar:.0f}%")
    return 0 if percent >= bar else 1


def test_runs(summary):
    """(passed, failed) from the runner's output, or a problem: every line
    must be a PASS or FAIL line of one test, and the closing count must agree
    with them; a stop, a time-out or any other line is a problem."""
    try:
        lines = [line.strip() for line in summary.read_text().splitlines() if line.strip()]
    except OSError as error:
        return None, f"no test summary: {error}"
    if not lines:
        return None, f"no test summary in {summary}"
    found = re.fullmatch(r"(\d+) passed, (\d+) failed", lines[-1])
    if not found:
        return None, f"the last line of {summary} is not the runner's count: {lines[-1]!r}"
    counts = {"PASS": 0, "FAIL": 0}
    for line in lines[:-1]:
        kind = line.split(" ", 1)[0]
        if kind not in counts:
            return None, f"unexpected line in {summary}: {line!r}"
        counts[kind] += 1
    passed, failed = int(found.group(1)), int(found.group(2))
    if (counts["PASS"], counts["FAIL"]) != (passed, failed):
        return None, (f"{counts['PASS']} PASS and {counts['FAIL']} FAIL lines against the count "
                      f"{passed} passed, {failed} failed")
    return (passed, failed), None


if __name__ == "__main__":
    sys.exit(main(sys.argv))
