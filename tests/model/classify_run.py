#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass, replace

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from support import ROOT, run, scene_registers  # noqa: E402
from cases.scenes import build_scene, scene_names  # noqa: E402
from lampmodel import objects as model_objects  # noqa: E402
from reference import check_frame  # noqa: E402

BAR = 0.95
CLASSES = ("white", "red", "amber")

# label capacity is scored apart from classification
OUTSIDE_BAR = ("overflow",)

MANTISSA = 18


@dataclass(frozen=True)
class Thresholds:
    red: int
    amber_low: int
    amber_high: int
    fit: int

    def text(self):
        return (f"red {self.red}, amber {self.amber_low} to {self.amber_high}, fit {self.fit} "
                f"(in 1/256: {self.red / 256:.3f}, {self.amber_low / 256:.3f} to "
                f"{self.amber_high / 256:.3f}, {self.fit / 256:.3f})")


# release 1.0 reset value of the red threshold, with no amber window
RELEASE_ONE = Thresholds(154, 0, 0, 0)


def mantissas(sum_rc, sum_cc, sum_rr):
    shift = max(0, (sum_cc | sum_rr).bit_length() - MANTISSA)
    return sum_rc >> shift, sum_cc >> shift, sum_rr >> shift


def classify_origin(count, sum_rc, sum_cc, sum_rr, limits, min_halo):
    # class and low-confidence flag in integers, as the classifier forms them
    a, b, c = mantissas(sum_rc, sum_cc, sum_rr)
    low = count < min_halo
    if count == 0 or b == 0:
        return "white", True
    if 256 * a >= limits.red * b:
        return "red", low
    window = limits.amber_low * b <= 256 * a < limits.amber_high * b
    if window and 256 * a * a >= limits.fit * b * c:
        return "amber", low
    return "white", low or window


def centred(count, sum_r, sum_c, sum_rc, sum_cc, sum_rr):
    if count == 0:
        return 0.0, 0.0, 0.0
    return (sum_rc - sum_r * sum_c / count, sum_cc - sum_c * sum_c / count,
            sum_rr - sum_r * sum_r / count)


def classify_means(count, sum_r, sum_c, sum_rc, sum_cc, sum_rr, limits, min_halo):
    # the same rule about the means, in floating point, for the comparison of the forms
    a, b, c = centred(count, sum_r, sum_c, sum_rc, sum_cc, sum_rr)
    low = count < min_halo
    if count < 2 or b <= 0:
        return "white", True
    if 256 * a >= limits.red * b:
        return "red", low
    window = limits.amber_low * b <= 256 * a < limits.amber_high * b
    if window and 256 * a * a >= limits.fit * b * c:
        return "amber", low
    return "white", low or window


def footprint(source, shape):
    # the intended core, at least the 3x3 square round the source's axis
    reach = max(source.radius, 1.5)
    points = source.core_points()
    ys = [p[0] for p in points]
    xs = [p[1] for p in points]
    top = max(int(np.floor(min(ys) - reach)), 0)
    bottom = min(int(np.ceil(max(ys) + reach)) + 1, shape[0])
    left = max(int(np.floor(min(xs) - reach)), 0)
    right = min(int(np.ceil(max(xs) + reach)) + 1, shape[1])
    if top >= bottom or left >= right:
        return None
    yy, xx = np.mgrid[top:bottom, left:right].astype(float)
    distance = np.full(yy.shape, np.inf)
    segments = list(zip(points[:-1], points[1:])) or [(points[0], points[0])]
    for (y0, x0), (y1, x1) in segments:
        dy, dx = y1 - y0, x1 - x0
        length = dy * dy + dx * dx
        along = 0.0 if length == 0 else np.clip(((yy - y0) * dy + (xx - x0) * dx) / length, 0, 1)
        distance = np.minimum(distance, np.hypot(yy - (y0 + along * dy), xx - (x0 + along * dx)))
    inside = distance <= reach
    return yy[inside].astype(int), xx[inside].astype(int)


def model_class_name(value):
    return {model_objects.CLASS_WHITE: "white", model_objects.CLASS_RED: "red",
            model_objects.CLASS_AMBER: "amber"}[value]


def register_settings(regs, limits):
    regs.red_threshold = limits.red
    regs.amber_low = limits.amber_low
    regs.amber_high = limits.amber_high
    regs.fit_threshold = limits.fit
    return regs


def score_scene(name, seed, width, height, release="1.1", limits=None):
    raw, sources = build_scene(name, seed, width, height, release=release)
    started = time.time()
    regs = scene_registers(raw)
    if limits is not None:
        register_settings(regs, limits)
    result, regs, number = run(raw, regs)
    ref = check_frame(result, regs, frame_number=number)

    # labels are recycled, so a component finds its model object by core box and area
    def key(obj):
        return (int(obj.xmin), int(obj.ymin), int(obj.xmax), int(obj.ymax), int(obj.area))

    by_key = {key(obj): obj for obj in result.objects}
    by_component = {obj.component: by_key.get(key(obj)) for obj in ref.objects}
    tainted_components = {obj.component for obj in ref.objects if obj.tainted}
    sent = {key(obj) for obj in result.sent}

    # component of every source
    matches = []
    for source in sources:
        pixels = footprint(source, raw.shape)
        component = 0
        core = False
        if pixels is not None:
            ids = ref.components[pixels]
            ids = ids[ids > 0]
            if len(ids):
                component = Counter(ids.tolist()).most_common(1)[0][0]
            core = bool((result.core[pixels]).any())
        matches.append((source, component, core))
    members = defaultdict(list)
    for source, component, _ in matches:
        if component:
            members[component].append(source)

    rows = []
    for source, component, core in matches:
        row = {"kind": source.kind, "cls": source.cls, "emitter": source.emitter,
               "expect": source.expect, "tag": source.tag, "ratio": round(source.ratio, 4),
               "x": round(source.x, 1), "y": round(source.y, 1),
               "radius": round(source.radius, 2)}
        obj = by_component.get(component)
        if not component:
            row["lost"] = ("core removed by the opening" if core
                           else "no pixel at the core threshold")
        elif component not in by_component:
            row["lost"] = "no label left, only overflow runs"
        elif component in tainted_components:
            row["lost"] = "tainted by a label overflow, not sent"
        elif obj is None:
            row["lost"] = f"component {component} missing from the model"
        else:
            group = members[component]
            classes = {member.cls for member in group}
            expected = {member.expect for member in group}
            if len(classes) == 1:
                row["want"] = source.cls
            elif len(expected) == 1 and "" not in expected:
                row["want"] = source.expect
            else:
                row["want"] = None
            row.update(object=key(obj), sent=key(obj) in sent, members=len(group),
                       classes=sorted(classes), count=int(obj.halo_count),
                       sum_r=int(obj.halo_sum_r), sum_c=int(obj.halo_sum_c),
                       sum_rc=int(obj.halo_sum_rc), sum_cc=int(obj.halo_sum_cc),
                       sum_rr=int(obj.halo_sum_rr),
                       model_cls=model_class_name(obj.cls), model_low=bool(obj.low_conf))
        rows.append(row)

    return {"scene": name, "seed": seed, "release": release, "width": width, "height": height,
            "seconds": round(time.time() - started, 1), "labels_given": result.labels_given,
            "label_overflow": bool(result.label_overflow), "objects": len(result.objects),
            "sent": len(result.sent), "records_checked": len(ref.sent),
            "min_halo": regs.min_halo,
            "limits": list(vars(limits).values()) if limits else None, "sources": rows}


# scoring

def judge(row, limits, form, min_halo):
    if "lost" in row:
        return None, False, row["lost"]
    if form == "origin":
        got, low = classify_origin(row["count"], row["sum_rc"], row["sum_cc"], row["sum_rr"],
                                   limits, min_halo)
    else:
        got, low = classify_means(row["count"], row["sum_r"], row["sum_c"], row["sum_rc"],
                                  row["sum_cc"], row["sum_rr"], limits, min_halo)
    if row["want"] is None:
        return got, low, "merged with a source of another class"
    if got != row["want"]:
        if row["count"] == 0:
            return got, low, "no halo pixel, white by rule"
        return got, low, f"{row['want']} classed {got}"
    return got, low, None


def slope_of(row, form):
    if form == "origin":
        a, b, _ = mantissas(row["sum_rc"], row["sum_cc"], row["sum_rr"])
        return a / b if b else None
    a, b, _ = centred(row["count"], row["sum_r"], row["sum_c"], row["sum_rc"], row["sum_cc"],
                      row["sum_rr"])
    return a / b if b > 0 and row["count"] >= 2 else None


def fit_of(row, form):
    if form == "origin":
        a, b, c = mantissas(row["sum_rc"], row["sum_cc"], row["sum_rr"])
    else:
        a, b, c = centred(row["count"], row["sum_r"], row["sum_c"], row["sum_rc"],
                          row["sum_cc"], row["sum_rr"])
    return a * a / (b * c) if b > 0 and c > 0 else None


def evaluate(scenes, limits, form="origin"):
    judged = []
    for scene in scenes:
        rows = []
        for row in scene["sources"]:
            got, low, cause = judge(row, limits, form, scene["min_halo"])
            rows.append(dict(row, got=got, low=low, cause=cause, correct=cause is None))
        judged.append(dict(scene, sources=rows))
    return judged


def shares(judged):
    totals = Counter()
    for scene in judged:
        group = "outside" if scene["scene"] in OUTSIDE_BAR else "inside"
        for row in scene["sources"]:
            for part in ("all", group):
                totals[part, "sources"] += 1
                totals[part, "correct"] += row["correct"]
    return {part: (totals[part, "correct"], totals[part, "sources"])
            for part in ("all", "inside", "outside")}


def share_text(counts):
    correct, total = counts
    return f"{correct} of {total} ({100 * correct / max(total, 1):.2f}%)"


# tuning

def _bins(scenes, form):
    # slope and fit of every scorable source in 1/256, floored as the integer compares see them
    slope_bins, fit_bins, wants, weights = [], [], [], []
    constant = 0.0
    totals = shares(evaluate(scenes, RELEASE_ONE, form))
    all_total, inside_total = totals["all"][1], totals["inside"][1]
    for scene in scenes:
        weight = 1.0 / all_total + (0.0 if scene["scene"] in OUTSIDE_BAR else 1.0 / inside_total)
        for row in scene["sources"]:
            if "lost" in row or row["want"] is None:
                continue
            if form == "origin":
                a, b, c = mantissas(row["sum_rc"], row["sum_cc"], row["sum_rr"])
                empty = row["count"] == 0 or b == 0
            else:
                a, b, c = centred(row["count"], row["sum_r"], row["sum_c"], row["sum_rc"],
                                  row["sum_cc"], row["sum_rr"])
                empty = row["count"] < 2 or b <= 0
            if empty:
                constant += weight * (row["want"] == "white")
                continue
            if form == "origin":
                slope = (256 * a) // b
                fit = (256 * a * a) // (b * c) if c else 256
            else:
                slope = np.floor(256 * a / b)
                fit = np.floor(256 * a * a / (b * c)) if c > 0 else 256
            slope_bins.append(int(min(max(slope, -1), 600)))
            fit_bins.append(int(min(max(fit, 0), 256)))
            wants.append(CLASSES.index(row["want"]))
            weights.append(weight)
    return (np.array(slope_bins) + 1, np.array(fit_bins), np.array(wants), np.array(weights),
            constant)


def tune(scenes, form="origin", fit_values=range(0, 257, 2), red_values=range(100, 256)):
    # best weighted score of the two bar shares over every threshold set, window by prefix sums
    slope, fit, want, weight, constant = _bins(scenes, form)
    size = 603
    best = (-1.0, None)
    white_weight = np.bincount(slope[want == 0], weight[want == 0], size)
    red_weight = np.bincount(slope[want == 1], weight[want == 1], size)
    for fit_threshold in fit_values:
        passes = fit >= fit_threshold
        amber_pass = np.bincount(slope[passes & (want == 2)], weight[passes & (want == 2)], size)
        white_pass = np.bincount(slope[passes & (want == 0)], weight[passes & (want == 0)], size)
        gain = np.concatenate([[0.0], np.cumsum(amber_pass - white_pass)])
        white_below = np.concatenate([[0.0], np.cumsum(white_weight)])
        red_above = np.concatenate([[0.0], np.cumsum(red_weight[::-1])])[::-1]
        for red in red_values:
            # bins hold slope + 1, so threshold t starts at bin t + 1
            top = red + 1
            window = gain[:top + 1]
            best_high = np.maximum.accumulate(window[::-1])[::-1]
            lows = np.arange(0, top + 1)
            value = best_high - window
            low = int(np.argmax(value))
            score = constant + white_below[top] + red_above[top] + value[low]
            if score > best[0] + 1e-12:
                high = low + int(np.argmax(window[low:] - window[low]))
                best = (score, Thresholds(red, max(int(lows[low]) - 1, 0), max(high - 1, 0),
                                          fit_threshold))
    return centre_plateau(scenes, best[1], form, fixed=("fit",) if len(fit_values) == 1 else ())


def centre_plateau(scenes, limits, form, fixed=()):
    # move each threshold to the middle of the values that keep the best score
    def value(candidate):
        counts = shares(evaluate(scenes, candidate, form))
        return sum(correct / total for correct, total in (counts["all"], counts["inside"]))

    best = value(limits)
    for field, low, high in (("red", 100, 300), ("fit", 0, 256), ("amber_high", 0, 300),
                             ("amber_low", 0, 300)):
        if field in fixed:
            continue
        start = getattr(limits, field)
        keep = [start]
        for step in (-1, 1):
            probe = start + step
            while low <= probe <= high:
                candidate = replace(limits, **{field: probe})
                if candidate.amber_low > candidate.amber_high or value(candidate) < best - 1e-12:
                    break
                keep.append(probe)
                probe += step
        limits = replace(limits, **{field: (min(keep) + max(keep)) // 2})
        best = max(best, value(limits))
    return limits


# report

def confusion(judged):
    table = Counter()
    for scene in judged:
        for row in scene["sources"]:
            if "lost" in row:
                table[row["cls"], "no object"] += 1
            elif row["want"] is None:
                table["mixed", row["got"]] += 1
            else:
                table[row["want"], row["got"]] += 1
    lines = ["| True class | white | red | amber | no object |", "| --- | --- | --- | --- | --- |"]
    for cls in CLASSES + ("mixed",):
        cells = [str(table[cls, got]) for got in CLASSES + ("no object",)]
        if any(cell != "0" for cell in cells):
            lines.append(f"| {cls} | " + " | ".join(cells) + " |")
    return lines


def scene_lines(judged):
    lines = ["| Scene | Seed | Sources | Correct | Misses | Objects | Sent | Labels given |",
             "| --- | --- | --- | --- | --- | --- | --- | --- |"]
    for scene in judged:
        sources = scene["sources"]
        correct = sum(row["correct"] for row in sources)
        lines.append(f"| {scene['scene']} | {scene['seed']} | {len(sources)} | {correct} | "
                     f"{len(sources) - correct} | {scene['objects']} | {scene['sent']} | "
                     f"{scene['labels_given']}{' overflow' if scene['label_overflow'] else ''} |")
    return lines


def miss_lines(judged, form):
    lines = []
    causes = Counter()
    for scene in judged:
        for row in scene["sources"]:
            if row["correct"]:
                continue
            slope = fit = None
            if "lost" not in row:
                slope, fit = slope_of(row, form), fit_of(row, form)
            detail = "" if slope is None else f", slope {slope:.3f} fit {fit:.3f} halo {row['count']}"
            emitter = row["emitter"] or row["cls"]
            causes[row["cause"], emitter] += 1
            lines.append(f"  {scene['scene']} {scene['seed']}: {row['cls']} {row['kind']} "
                         f"({emitter}{', ' + row['tag'] if row['tag'] else ''}) at "
                         f"({row['x']}, {row['y']}) radius {row['radius']}: {row['cause']}{detail}")
    summary = [f"  {count:5d}  {cause}, {emitter}" for (cause, emitter), count
               in sorted(causes.items(), key=lambda item: -item[1])]
    return summary, lines


def slope_lines(judged, form):
    values = defaultdict(list)
    for scene in judged:
        for row in scene["sources"]:
            if "lost" in row or row["want"] is None or row["members"] > 1:
                continue
            slope = slope_of(row, form)
            if slope is not None:
                values[row["emitter"] or row["cls"]].append((slope, fit_of(row, form)))
    lines = [f"  {'emitter':22} {'objects':>7} {'slope p1':>9} {'median':>7} {'p99':>7} "
             f"{'fit p1':>7} {'median':>7}"]
    for emitter, pairs in sorted(values.items(), key=lambda item: np.median([p[0] for p in item[1]])):
        slopes = np.array([p[0] for p in pairs])
        fits = np.array([p[1] for p in pairs if p[1] is not None])
        p1, p50, p99 = np.percentile(slopes, [1, 50, 99])
        f1, f50 = np.percentile(fits, [1, 50]) if len(fits) else (np.nan, np.nan)
        lines.append(f"  {emitter:22} {len(slopes):7d} {p1:9.3f} {p50:7.3f} {p99:7.3f} "
                     f"{f1:7.3f} {f50:7.3f}")
    return lines


def exact_fractions(scenes):
    # every single-source object given its source's own red fraction as a halo of one colour
    exact = []
    for scene in scenes:
        rows = []
        for row in scene["sources"]:
            if "lost" not in row and row["want"] is not None and row["members"] == 1:
                red = round(row["ratio"] * 4000)
                count = max(scene["min_halo"], 1)
                row = dict(row, count=count, sum_r=count * red, sum_c=count * 4000,
                           sum_rc=count * red * 4000, sum_cc=count * 4000 * 4000,
                           sum_rr=count * red * red)
            rows.append(row)
        exact.append(dict(scene, sources=rows))
    return exact


def transfer_lines(judged):
    # measured slope against the source's red fraction, least squares per scene group
    points = defaultdict(list)
    for scene in judged:
        group = "label capacity" if scene["scene"] in OUTSIDE_BAR else (
            "city lights" if scene["scene"] == "crowd" else "other scenes")
        for row in scene["sources"]:
            if "lost" in row or row["want"] is None or row["members"] > 1:
                continue
            slope = slope_of(row, "origin")
            if slope is not None and row["tag"] != "small_halo":
                points[group].append((row["ratio"], slope))
    lines = []
    for group, pairs in points.items():
        ratio, slope = np.array(pairs).T
        gain, offset = np.polyfit(ratio, slope, 1)
        spread = np.std(slope - (gain * ratio + offset))
        lines.append(f"  {group}: slope = {gain:.3f} R/C + {offset:.3f}, residual sd {spread:.3f}, "
                     f"{len(pairs)} objects")
    return lines


def emitter_lines(judged):
    table = defaultdict(Counter)
    for scene in judged:
        for row in scene["sources"]:
            if "lost" in row or row["want"] is None or row["members"] > 1:
                continue
            table[row["emitter"] or row["cls"]][row["got"]] += 1
    lines = [f"  {'emitter':22} {'white':>6} {'red':>6} {'amber':>6}"]
    for emitter, counts in sorted(table.items()):
        lines.append(f"  {emitter:22} " + " ".join(f"{counts[cls]:6d}" for cls in CLASSES))
    return lines


def agreement(judged, limits):
    # the model's own class against the integer rule, object by object
    differences = []
    for scene in judged:
        for row in scene["sources"]:
            if "lost" in row:
                continue
            got, low = classify_origin(row["count"], row["sum_rc"], row["sum_cc"], row["sum_rr"],
                                       limits, scene["min_halo"])
            if (got, low) != (row["model_cls"], row["model_low"]):
                differences.append(f"{scene['scene']} {scene['seed']} object {row['object']}: "
                                   f"rule {got}{' low' if low else ''}, model "
                                   f"{row['model_cls']}{' low' if row['model_low'] else ''}")
    return differences


def run_scenes(jobs, names, seeds, width, height, release, limits=None):
    tasks = [(name, seed, width, height, release, limits) for name in names for seed in seeds]
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(score_scene, *task) for task in tasks]
        scenes = []
        for future in futures:
            scene = future.result()
            print(f"{scene['release']} {scene['scene']} {scene['seed']}: "
                  f"{scene['records_checked']} records equal to the reference, "
                  f"{scene['seconds']} s", flush=True)
            scenes.append(scene)
    return scenes


def block(title, judged):
    counts = shares(judged)
    return [f"{title}: all scenes {share_text(counts['all'])}, without label capacity "
            f"{share_text(counts['inside'])}, label capacity {share_text(counts['outside'])}"]


def main():
    parser = argparse.ArgumentParser(description="set the class thresholds on some seeds and "
                                     "score the model's classification on others")
    parser.add_argument("--scenes", nargs="+", default=scene_names())
    parser.add_argument("--tune-seeds", nargs="+", type=int, default=[1, 2, 3])
    parser.add_argument("--score-seeds", nargs="+", type=int, default=[4, 5, 6])
    parser.add_argument("--release-seeds", nargs="+", type=int, default=[1, 2, 3])
    parser.add_argument("--width", type=int, default=3840)
    parser.add_argument("--height", type=int, default=2160)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--limits", nargs=4, type=int, metavar=("RED", "LOW", "HIGH", "FIT"),
                        help="score these thresholds instead of tuning them")
    parser.add_argument("--json", type=pathlib.Path,
                        default=ROOT / "build" / "ref" / "classification.json")
    args = parser.parse_args()
    failures = []

    # model runs, then thresholds from the tuning seeds alone
    tuning = run_scenes(args.jobs, args.scenes, args.tune_seeds, args.width, args.height, "1.1")
    forms = {}
    for form in ("origin", "means"):
        chosen = Thresholds(*args.limits) if args.limits and form == "origin" else tune(tuning, form)
        forms[form] = chosen
    without_fit = tune(tuning, "origin", fit_values=[0])
    limits = forms["origin"]

    # scored seeds with the chosen thresholds in the model's registers
    scoring = run_scenes(args.jobs, args.scenes, args.score_seeds, args.width, args.height,
                         "1.1", limits)
    release = run_scenes(args.jobs, scene_names("1.0"), args.release_seeds, args.width,
                         args.height, "1.0", limits)

    lines = []
    for form, chosen in forms.items():
        lines.append(f"{form} form thresholds from seeds {args.tune_seeds}: {chosen.text()}")
    lines.append(f"origin form without the fit test, tuned alone: {without_fit.text()}")
    lines.append("")
    for title, scenes in (("tuning seeds", tuning), ("scored seeds", scoring)):
        for form, chosen in forms.items():
            lines += block(f"{title}, {form}", evaluate(scenes, chosen, form))
        lines += block(f"{title}, origin, fit threshold 0",
                       evaluate(scenes, replace(limits, fit=0), "origin"))
        lines += block(f"{title}, origin, without the fit test, tuned alone",
                       evaluate(scenes, without_fit, "origin"))

    judged = evaluate(scoring, limits, "origin")
    scored_counts = shares(judged)
    for part in ("all", "inside"):
        correct, total = scored_counts[part]
        if correct < BAR * total:
            failures.append(f"bar missed on the scored seeds ({part}): {share_text(scored_counts[part])}")

    release_new = evaluate(release, limits, "origin")
    release_old = evaluate(release, RELEASE_ONE, "origin")
    lines.append("")
    lines += block("release 1.0 scenes, release 1.0 rule", release_old)
    lines += block("release 1.0 scenes, new rule", release_new)
    regressions = []
    for old_scene, new_scene in zip(release_old, release_new):
        for old, new in zip(old_scene["sources"], new_scene["sources"]):
            if old["correct"] and not new["correct"]:
                regressions.append((new_scene["scene"], new_scene["seed"], new))
    lines.append(f"release 1.0 sources correct before and missed now: {len(regressions)}")
    counted = Counter((scene, row["cause"]) for scene, _, row in regressions)
    for (scene, cause), count in sorted(counted.items()):
        lines.append(f"  {count:5d}  {scene}: {cause}")

    lines.append("")
    lines.append("scored seeds, origin form, by class:")
    lines += confusion(judged)
    lines.append("")
    lines += scene_lines(judged)
    summary, details = miss_lines(judged, "origin")
    lines += ["", "misses by cause:"] + summary
    lines.append("")
    ceiling = tune(exact_fractions(tuning))
    lines += block(f"scored seeds with exact red fractions, thresholds {ceiling.text()}",
                   evaluate(exact_fractions(scoring), ceiling, "origin"))
    lines.append("measured slope against red fraction, scored seeds:")
    lines += transfer_lines(judged)
    lines.append("classes given by emitter, single-source objects, scored seeds:")
    lines += emitter_lines(judged)
    lines.append("")
    lines.append("slope and fit through the origin by emitter, single-source objects, scored seeds:")
    lines += slope_lines(judged, "origin")
    lines.append("slope and fit about the means by emitter, single-source objects, scored seeds:")
    lines += slope_lines(evaluate(scoring, forms["means"], "means"), "means")

    # the model's own classes
    differences = agreement(judged, limits) + agreement(release_new, limits)
    lines.append(f"\nmodel class against the integer rule: {len(differences)} differences "
                 f"over {sum(len(s['sources']) for s in scoring + release)} sources")
    lines += differences[:20]
    if differences:
        failures.append("model class differs from the integer rule")

    lines += ["", "misses on the scored seeds:"] + details
    print("\n".join(lines))
    args.json.parent.mkdir(parents=True, exist_ok=True)
    args.json.write_text(json.dumps({"limits": vars(limits), "means": vars(forms["means"]),
                                     "tuning": tuning, "scoring": scoring, "release": release},
                                    indent=1))
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
