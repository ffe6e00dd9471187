#!/usr/bin/env python3
"""Count the cells of each unit in a hierarchical ECP5 synthesis of the whole design."""
import argparse
import json
import pathlib
import re
import subprocess

TOP = "fritillary_top"

# units by instance path below the top, each path with its whole subtree
UNITS = [
    ("input capture", ["u_capture"], []),
    ("pixel conditioning", ["u_pixel_cond"], []),
    ("red-plane reconstruction", ["u_red_recon"], []),
    ("core mask and opening", ["u_core_open"], []),
    ("labeler, merge engine and collector", ["u_labeler"], []),
    ("halo attribution", ["u_halo_attr"], []),
    ("label accumulators", ["u_object_list/accum_bank", "u_object_list/accum_core_delta"], []),
    ("classifier, fold, store and list builder", ["u_object_list"],
     ["u_object_list/accum_bank", "u_object_list/accum_core_delta"]),
    ("Ethernet", ["u_eth"], ["u_eth/raw_window"]),
    ("control, health and raw window", ["u_ctl", "u_eth/raw_window"], []),
]

COLUMNS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D", "TRELLIS_FF"]


def synthesize(build):
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                            check=True).stdout.strip()
    cells = pathlib.Path(datdir) / "ecp5"

    # block RAM declaration with its parameters, as the project flow takes it
    library = (cells / "cells_sim.v").read_text()
    ram = re.search(r"\(\* blackbox \*\)\s*module DP16KD\(.*?endmodule", library, re.S).group(0)
    stub = build / "dp16kd_blackbox.v"
    stub.write_text(ram + "\n")

    rtl = pathlib.Path("rtl")
    sources = [cells / "cells_bb.v", stub, rtl / "lamp_pkg.sv"]
    sources += [path for path in sorted(rtl.glob("*.sv")) if path.name != "lamp_pkg.sv"]

    netlist = build / f"{TOP}.json"
    script = "\n".join([
        "read_slang --keep-hierarchy " + " ".join(str(path) for path in sources) + f" --top {TOP}",
        f"hierarchy -check -top {TOP}",
        f"synth_ecp5 -top {TOP} -noflatten -nowidelut -abc9",
        f"tee -o {build / 'stat.txt'} stat",
        f"write_json {netlist}",
    ])
    subprocess.run(["yosys", "-q", "-l", str(build / "yosys.log"), "-p", script], check=True)
    return netlist


def module_base(name):
    # slang names a kept module after its instance path, as module$path
    return name.lstrip("\\").split("$")[0]


class Design:
    def __init__(self, netlist):
        self.modules = json.loads(netlist.read_text())["modules"]
        self.totals = {}

    def children(self, module):
        for name, cell in self.modules[module]["cells"].items():
            kind = cell["type"]
            if kind in self.modules and not self.modules[kind].get("attributes", {}).get("blackbox"):
                yield name, kind

    def own(self, module):
        count = dict.fromkeys(COLUMNS, 0)
        for cell in self.modules[module]["cells"].values():
            if cell["type"] in count:
                count[cell["type"]] += 1
        return count

    def total(self, module):
        if module not in self.totals:
            count = self.own(module)
            for _, kind in self.children(module):
                for column, value in self.total(kind).items():
                    count[column] += value
            self.totals[module] = count
        return self.totals[module]

    def resolve(self, path):
        """Modules of an instance name, then of every instance of each named module below it."""
        first, *rest = path.split("/")
        kinds = [dict(self.children(TOP))[first]]
        for name in rest:
            kinds = [child for kind in kinds for _, child in self.children(kind)
                     if module_base(child) == name]
        if not kinds:
            raise SystemExit(f"unit_resources: no module at {path}")
        return kinds


def lut_sites(count):
    return count["LUT4"] + 2 * count["CCU2C"] + 6 * count["TRELLIS_DPR16X4"]


def add(left, right, sign=1):
    return {column: left[column] + sign * right[column] for column in COLUMNS}


SINGLE = ["u_eth/raw_window", "u_ctl/regfile", "u_labeler/label_collector",
          "u_labeler/label_free_fifo", "u_labeler/merge_engine", "u_object_list/accum_bank",
          "u_object_list/collect_fold", "u_object_list/object_store",
          "u_object_list/object_store/classifier", "u_object_list/list_writer", "u_ctl/phy_link"]

# rows whose growth over the release 1.0 figures is limited, and the limit
GROWTH_ROWS = ("label accumulators", "classifier, fold, store and list builder")
GROWTH_LIMIT = 0.10


def line(name, count, base=None):
    text = (f"{name:42} {lut_sites(count):>10} {count['LUT4']:>6} {count['CCU2C']:>6} "
            f"{count['TRELLIS_DPR16X4']:>7} {count['DP16KD']:>4} {count['MULT18X18D']:>4} "
            f"{count['TRELLIS_FF']:>6}")
    if base is not None:
        grown = lut_sites(count) - lut_sites(base)
        share = grown / lut_sites(base) if lut_sites(base) else 0.0
        text += (f" {lut_sites(base):>10} {grown:>+7} {share:>+7.1%} {base['DP16KD']:>5} "
                 f"{base['MULT18X18D']:>5}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/resources")
    parser.add_argument("--netlist", help="count an existing netlist instead of synthesizing")
    parser.add_argument("--json", help="write the figures to this file")
    parser.add_argument("--baseline", help="figures of an earlier release, written by --json")
    parser.add_argument("--check-growth", action="store_true",
                        help="fail when the accumulators and the classifier row grow past the limit")
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    netlist = pathlib.Path(arguments.netlist) if arguments.netlist else synthesize(build)
    design = Design(netlist)

    rows = []
    for unit, include, exclude in UNITS:
        count = dict.fromkeys(COLUMNS, 0)
        for path in include:
            for module in design.resolve(path):
                count = add(count, design.total(module))
        for path in exclude:
            for module in design.resolve(path):
                count = add(count, design.total(module), -1)
        rows.append((unit, count))
    rows.append(("top level itself", design.own(TOP)))
    rows.append(("whole design", design.total(TOP)))

    singles = []
    for path in SINGLE:
        modules = design.resolve(path)
        count = dict.fromkeys(COLUMNS, 0)
        for module in modules:
            count = add(count, design.total(module))
        singles.append((path if len(modules) == 1 else f"{path} ({len(modules)})", count))

    if arguments.json:
        pathlib.Path(arguments.json).write_text(json.dumps(
            {"units": dict(rows), "single": dict(singles)}, indent=1) + "\n")

    base = {"units": {}, "single": {}}
    if arguments.baseline:
        base = json.loads(pathlib.Path(arguments.baseline).read_text())
        for name, _ in rows + singles:
            if name not in base["units"] and name not in base["single"]:
                raise SystemExit(f"unit_resources: {name} is missing from {arguments.baseline}")

    header = (f"{'unit':42} {'LUT4 sites':>10} {'LUT4':>6} {'CCU2C':>6} {'DPR16X4':>7} "
              f"{'EBR':>4} {'MULT':>4} {'FF':>6}")
    if arguments.baseline:
        header += f" {'baseline':>10} {'grown':>7} {'share':>7} {'bEBR':>5} {'bMULT':>5}"
    print(header)
    for unit, count in rows:
        print(line(unit, count, base["units"].get(unit) if arguments.baseline else None))
    print()
    print("single units")
    for path, count in singles:
        print(line(path, count, base["single"].get(path) if arguments.baseline else None))

    if arguments.baseline:
        now = sum(lut_sites(count) for unit, count in rows if unit in GROWTH_ROWS)
        before = sum(lut_sites(base["units"][unit]) for unit in GROWTH_ROWS)
        share = (now - before) / before
        verdict = "within" if share <= GROWTH_LIMIT else "over"
        print()
        print(f"accumulators and classifier rows: {before} -> {now} LUT4 sites, {share:+.1%}, "
              f"{verdict} the limit of {GROWTH_LIMIT:.0%}")
        if arguments.check_growth and share > GROWTH_LIMIT:
            raise SystemExit(1)


if __name__ == "__main__":
    main()
