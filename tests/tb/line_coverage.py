"""Line coverage of the RTL from a merged Verilator coverage file in lcov form.

usage: line_coverage.py MERGED.info RTL_FOLDER BAR_PERCENT

Prints the figure of every RTL file and the total, and exits non-zero when
the total is below the bar or no RTL line was found.
"""

import pathlib
import sys


def main(argv):
    if len(argv) != 4:
        raise SystemExit(__doc__.strip().splitlines()[2])
    info, rtl, bar = pathlib.Path(argv[1]), pathlib.Path(argv[2]).resolve(), float(argv[3])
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
    verdict = "meets" if percent >= bar else "is below"
    print(f"line coverage {percent:.1f}% {verdict} the bar of {bar:.0f}%")
    return 0 if percent >= bar else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
