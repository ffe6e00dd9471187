from dataclasses import dataclass

import numpy as np

from .labeling import COUNT_LIMIT, OVERFLOW
from .registers import MAX_RECORDS

CLASS_WHITE = 0
CLASS_RED = 1
CLASS_AMBER = 2
CLEARED_MIN = 4095
MANTISSA_BITS = 18

CORE_SUMS = ("area", "sum_x", "sum_y", "sum_xx", "sum_yy", "sum_xy")
HALO_SUMS = ("halo_count", "halo_sum_r", "halo_sum_c", "halo_sum_rc", "halo_sum_cc",
             "halo_sum_rr")


@dataclass
class LampObject:
    label: int
    tainted: bool
    xmin: int
    ymin: int
    xmax: int
    ymax: int
    area: int
    sum_x: int
    sum_y: int
    sum_xx: int
    sum_yy: int
    sum_xy: int
    halo_count: int
    halo_sum_r: int
    halo_sum_c: int
    halo_sum_rc: int
    halo_sum_cc: int
    halo_sum_rr: int
    cls: int
    low_conf: bool
    in_band: bool
    stamp: int = 0
    column: int = 0
    members: int = 0


def _square_sum(k):
    return k * (k + 1) * (2 * k + 1) // 6


def label_records(labeling, halo_labels, r, c):
    slots = labeling.allocations + 1
    record = {
        "xmin": np.full(slots, CLEARED_MIN, dtype=np.int64),
        "ymin": np.full(slots, CLEARED_MIN, dtype=np.int64),
        "xmax": np.zeros(slots, dtype=np.int64),
        "ymax": np.zeros(slots, dtype=np.int64),
    }
    for name in CORE_SUMS + HALO_SUMS:
        record[name] = np.zeros(slots, dtype=np.int64)

    # one core update per run, overflow runs dropped
    keep = labeling.labels != OVERFLOW
    label = labeling.labels[keep]
    y = labeling.rows[keep]
    x0 = labeling.x0[keep]
    x1 = labeling.x1[keep]
    n = x1 - x0 + 1
    sx = (x0 + x1) * n // 2
    np.minimum.at(record["xmin"], label, x0)
    np.minimum.at(record["ymin"], label, y)
    np.maximum.at(record["xmax"], label, x1)
    np.maximum.at(record["ymax"], label, y)
    np.add.at(record["area"], label, n)
    np.add.at(record["sum_x"], label, sx)
    np.add.at(record["sum_y"], label, n * y)
    np.add.at(record["sum_xx"], label, _square_sum(x1) - _square_sum(x0 - 1))
    np.add.at(record["sum_yy"], label, n * y * y)
    np.add.at(record["sum_xy"], label, y * sx)

    # halo pixels, overflow choices already removed
    where = halo_labels != 0
    label = halo_labels[where].astype(np.int64)
    hr = r[where].astype(np.int64)
    hc = c[where].astype(np.int64)
    np.add.at(record["halo_count"], label, 1)
    np.add.at(record["halo_sum_r"], label, hr)
    np.add.at(record["halo_sum_c"], label, hc)
    np.add.at(record["halo_sum_rc"], label, hr * hc)
    np.add.at(record["halo_sum_cc"], label, hc * hc)
    np.add.at(record["halo_sum_rr"], label, hr * hr)
    return record


def _fold(record, owner, count):
    folded = {}
    for name in ("xmin", "ymin"):
        folded[name] = np.full(count, CLEARED_MIN, dtype=np.int64)
        np.minimum.at(folded[name], owner, record[name][1:])
    for name in ("xmax", "ymax"):
        folded[name] = np.zeros(count, dtype=np.int64)
        np.maximum.at(folded[name], owner, record[name][1:])
    for name in CORE_SUMS + HALO_SUMS:
        folded[name] = np.zeros(count, dtype=np.int64)
        np.add.at(folded[name], owner, record[name][1:])
    return folded


def fold_into_roots(record, labeling):
    # every allocation into the root of its set at the end of the frame, collected or not
    labels = np.arange(1, labeling.allocations + 1)
    roots = np.array([labeling.root(int(label)) for label in labels], dtype=np.int64)
    folded = _fold(record, roots, labeling.allocations + 1)
    return folded, [int(label) for label in labels[roots == labels]]


def classify(halo_count, halo_sum_rc, halo_sum_cc, halo_sum_rr, regs):
    # one common shift to 18-bit mantissas
    halo_sum_rc, halo_sum_cc, halo_sum_rr = int(halo_sum_rc), int(halo_sum_cc), int(halo_sum_rr)
    shift = max(0, (halo_sum_cc | halo_sum_rr).bit_length() - MANTISSA_BITS)
    a = halo_sum_rc >> shift
    b = halo_sum_cc >> shift
    c = halo_sum_rr >> shift

    few = halo_count < regs.min_halo
    if halo_count == 0 or b == 0:
        return CLASS_WHITE, True
    if 256 * a >= regs.red_threshold * b:
        return CLASS_RED, few
    if regs.amber_low * b <= 256 * a < regs.amber_high * b:
        if 256 * a * a >= regs.fit_threshold * b * c:
            return CLASS_AMBER, few
        return CLASS_WHITE, True
    return CLASS_WHITE, few


def build_objects(labeling, halo_labels, r, c, regs):
    # one object per collected set, in collection order
    record = label_records(labeling, halo_labels, r, c)
    sets = labeling.sets
    owner = labeling.set_index()
    owner[owner < 0] = len(sets)
    folded = _fold(record, owner[1:], len(sets) + 1)

    columns = {name: values.tolist() for name, values in folded.items()}
    objects = []
    for index, collected in enumerate(sets):
        fields = {name: values[index] for name, values in columns.items()}
        cls, low_conf = classify(fields["halo_count"], fields["halo_sum_rc"],
                                 fields["halo_sum_cc"], fields["halo_sum_rr"], regs)
        objects.append(LampObject(
            label=collected.root, tainted=collected.tainted, cls=cls, low_conf=low_conf,
            in_band=regs.band_top <= fields["ymin"] <= regs.band_bottom,
            stamp=collected.stamp, column=collected.column, members=len(collected.members),
            **fields))
    return objects


def store_objects(collected, regs):
    # band objects from one end, others from the other, a band object displacing the last other
    limit = min(regs.max_records, MAX_RECORDS)
    band, other = [], []
    truncated = {CLASS_WHITE: 0, CLASS_RED: 0, CLASS_AMBER: 0}
    for obj in collected:
        if obj.tainted:
            continue
        if len(band) + len(other) < limit:
            (band if obj.in_band else other).append(obj)
        elif obj.in_band and other:
            truncated[other.pop().cls] += 1
            band.append(obj)
        else:
            truncated[obj.cls] += 1
    counts = {cls: min(count, COUNT_LIMIT) for cls, count in truncated.items()}
    return band + other, counts[CLASS_WHITE], counts[CLASS_RED], counts[CLASS_AMBER]
