from dataclasses import dataclass, field, fields

import numpy as np

from .labeling import OVERFLOW_LABEL, allocate, runs_of, two_pass
from .sets import label_sets
from .records import (FLAG_COLLECTOR_LATE, FLAG_GEOMETRY, FLAG_LABEL_OVERFLOW, FLAG_LAST,
                      FLAG_QUEUE_OVERFLOW, FLAG_TRUNCATED, RECORDS_PER_DATAGRAM, encode_header,
                      encode_record)

MAX_RECORDS = 512
COUNT_LIMIT = 65535
MANTISSA_BITS = 18

# window offsets by ring, then row, then column
HALO_OFFSETS = tuple(sorted(
    ((dy, dx) for dy in range(-3, 4) for dx in range(-3, 4) if (dy, dx) != (0, 0)),
    key=lambda offset: (max(abs(offset[0]), abs(offset[1])), offset[0], offset[1])))

WHITE = 0
RED = 1
AMBER = 2


@dataclass
class ReferenceObject:
    label: int
    component: int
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
    halo_count: int = 0
    halo_sum_r: int = 0
    halo_sum_c: int = 0
    halo_sum_rc: int = 0
    halo_sum_cc: int = 0
    halo_sum_rr: int = 0
    cls: int = WHITE
    low_conf: bool = False
    in_band: bool = False
    end_column: int = 0

    def record(self):
        values = {f.name: int(getattr(self, f.name)) for f in fields(self) if f.name != "end_column"}
        values["reserved"] = 0
        return values


@dataclass
class ReferenceFrame:
    components: np.ndarray
    count: int
    labels_needed: int
    labels_given: int
    label_overflow: bool
    objects: list
    sent: list
    truncated_white: int
    truncated_red: int
    truncated_amber: int
    tainted_count: int
    untainted_count: int
    halo_owner: np.ndarray
    root: np.ndarray
    tainted: np.ndarray
    withheld_flags: int = 0
    by_label: dict = field(default_factory=dict)

    def flags(self):
        flags = self.withheld_flags
        if self.label_overflow and not self.late:
            flags |= FLAG_LABEL_OVERFLOW
        if not self.withheld_flags and self.truncated_white + self.truncated_red + self.truncated_amber:
            flags |= FLAG_TRUNCATED
        return flags

    @property
    def late(self):
        return bool(self.withheld_flags & FLAG_COLLECTOR_LATE)

    def header_counts(self):
        # a collector-late frame reports no label counts
        if self.late:
            return 0, 0, 0
        return self.tainted_count, self.labels_given, self.untainted_count

    def datagrams(self, frame_number):
        records = [encode_record(obj.record()) for obj in self.sent]
        chunks = [records[i:i + RECORDS_PER_DATAGRAM]
                  for i in range(0, len(records), RECORDS_PER_DATAGRAM)] or [[]]
        payloads = []
        tainted, labels_given, untainted = self.header_counts()
        for index, chunk in enumerate(chunks):
            flags = self.flags() | (FLAG_LAST if index == len(chunks) - 1 else 0)
            header = encode_header({
                "type": 1, "version": 1, "index": index, "frame": frame_number,
                "records": len(chunk), "list_records": len(records), "flags": flags,
                "tainted": tainted, "truncated_white": self.truncated_white,
                "truncated_red": self.truncated_red, "truncated_amber": self.truncated_amber,
                "labels_given": labels_given,
                "untainted": untainted,
            })
            payloads.append(header + b"".join(chunk))
        return payloads


def _register(regs, name):
    return int(getattr(regs, name))


def _group(ids, count, columns):
    # int64 reductions over pixels sorted by id, exact where float weights would round
    order = np.argsort(ids, kind="stable")
    ids = ids[order]
    present, first = np.unique(ids, return_index=True)
    result = {}
    for name, (values, reduce) in columns.items():
        values = np.asarray(values, dtype=np.int64)[order]
        full = np.zeros(count + 1, dtype=np.int64)
        if len(present):
            full[present] = reduce.reduceat(values, first)
        result[name] = full
    return result, present


def halo_owner(opened, components, c, rflag, halo_floor, sat_level, use_flag=True):
    opened = np.asarray(opened, dtype=bool)
    c = np.asarray(c)
    height, width = opened.shape
    candidate = ~opened & (c >= halo_floor) & (c < sat_level)
    if use_flag:
        candidate &= ~np.asarray(rflag, dtype=bool)

    padded = np.zeros((height + 6, width + 6), dtype=np.int32)
    padded[3:-3, 3:-3] = np.where(opened, components, 0)
    owner = np.zeros((height, width), dtype=np.int32)
    for dy, dx in HALO_OFFSETS:
        shifted = padded[3 + dy:3 + dy + height, 3 + dx:3 + dx + width]
        take = (owner == 0) & (shifted > 0)
        owner[take] = shifted[take]
    owner[~candidate] = 0
    return owner


def mantissas(sum_rc, sum_cc, sum_rr):
    shift = max(0, (int(sum_cc) | int(sum_rr)).bit_length() - MANTISSA_BITS)
    return int(sum_rc) >> shift, int(sum_cc) >> shift, int(sum_rr) >> shift


def classify(halo_count, sum_rc, sum_cc, sum_rr, regs):
    red_threshold = _register(regs, "red_threshold")
    amber_low = _register(regs, "amber_low")
    amber_high = _register(regs, "amber_high")
    fit_threshold = _register(regs, "fit_threshold")
    low = halo_count < _register(regs, "min_halo")

    a, b, c = mantissas(sum_rc, sum_cc, sum_rr)
    if halo_count == 0 or b == 0:
        return WHITE, True
    if 256 * a >= red_threshold * b:
        return RED, low
    window = amber_low * b <= 256 * a < amber_high * b
    if window and 256 * a * a >= fit_threshold * b * c:
        return AMBER, low
    return WHITE, low or window


def store(objects, limit):
    # the finished-object store in the order sets end: band objects fill one
    # end and the others the other, and a band object arriving at a full store
    # displaces the most recently stored other object
    band, other = [], []
    truncated = {WHITE: 0, RED: 0, AMBER: 0}
    for obj in sorted(objects, key=lambda obj: (obj.ymax + 1, obj.end_column)):
        if len(band) + len(other) < limit:
            (band if obj.in_band else other).append(obj)
        elif obj.in_band and other:
            truncated[other.pop().cls] += 1
            band.append(obj)
        else:
            truncated[obj.cls] += 1
    return band + other, {cls: min(count, COUNT_LIMIT) for cls, count in truncated.items()}


def reference_frame(opened, r, c, rflag, regs, bad_frame=False, queue_overflow=False,
                    collector_late=False, use_flag=True, allocation="group"):
    opened = np.asarray(opened, dtype=bool)
    components, count = two_pass(opened)
    runs = runs_of(opened, components, allocation)
    allocation = allocate(runs, count)

    # core features over the pixels of each component
    ys, xs = np.nonzero(opened)
    ids = components[ys, xs]
    ys = ys.astype(np.int64)
    xs = xs.astype(np.int64)
    core, _ = _group(ids, count, {
        "xmin": (xs, np.minimum), "ymin": (ys, np.minimum),
        "xmax": (xs, np.maximum), "ymax": (ys, np.maximum),
        "area": (np.ones_like(xs), np.add), "sum_x": (xs, np.add), "sum_y": (ys, np.add),
        "sum_xx": (xs * xs, np.add), "sum_yy": (ys * ys, np.add), "sum_xy": (xs * ys, np.add),
    })

    # halo sums under the nearest core pixel
    owner = halo_owner(opened, components, c, rflag, _register(regs, "halo_floor"),
                       _register(regs, "sat_level"), use_flag)
    hy, hx = np.nonzero(owner)
    hr = np.asarray(r)[hy, hx].astype(np.int64)
    hc = np.asarray(c)[hy, hx].astype(np.int64)
    halo, _ = _group(owner[hy, hx], count, {
        "halo_count": (np.ones_like(hr), np.add), "halo_sum_r": (hr, np.add),
        "halo_sum_c": (hc, np.add), "halo_sum_rc": (hr * hc, np.add),
        "halo_sum_cc": (hc * hc, np.add), "halo_sum_rr": (hr * hr, np.add),
    })

    # first column of each component's last row, where its set ends
    end_column = np.full(count + 1, -1, dtype=np.int64)
    last_row = core["ymax"]
    on_last = ys == last_row[ids]
    for component, x in zip(ids[on_last][::-1].tolist(), xs[on_last][::-1].tolist()):
        end_column[component] = x

    # a component is sent only when all of its runs lie in one untainted set
    labeled = label_sets(opened)
    run_tainted = np.ones(len(labeled.rows), dtype=bool)
    for found in labeled.collected:
        run_tainted[found.runs] = found.tainted
    run_component = components[labeled.rows, labeled.starts]
    in_set = np.zeros(count + 1, dtype=bool)
    tainted = np.zeros(count + 1, dtype=bool)
    in_set[run_component[np.asarray(labeled.run_set) >= 0]] = True
    np.logical_or.at(tainted, run_component, run_tainted)

    band_top = _register(regs, "band_top")
    band_bottom = _register(regs, "band_bottom")
    objects = []
    for component in range(1, count + 1):
        if not in_set[component]:
            continue
        label = int(allocation.root[component])
        values = {name: int(column[component]) for name, column in core.items()}
        values.update({name: int(column[component]) for name, column in halo.items()})
        cls, low_conf = classify(values["halo_count"], values["halo_sum_rc"], values["halo_sum_cc"],
                                 values["halo_sum_rr"], regs)
        objects.append(ReferenceObject(
            label=label, component=component, tainted=bool(tainted[component]),
            cls=cls, low_conf=low_conf, in_band=band_top <= values["ymin"] <= band_bottom,
            end_column=int(end_column[component]), **values))
    objects.sort(key=lambda obj: obj.label)

    untainted = [obj for obj in objects if not obj.tainted]
    limit = min(_register(regs, "max_records"), MAX_RECORDS)
    withheld = ((FLAG_GEOMETRY if bad_frame else 0) | (FLAG_QUEUE_OVERFLOW if queue_overflow else 0)
                | (FLAG_COLLECTOR_LATE if collector_late else 0))
    sent, truncated = store(untainted, limit)
    if withheld:
        sent, truncated = [], {WHITE: 0, RED: 0, AMBER: 0}

    return ReferenceFrame(
        components=components, count=count, labels_needed=allocation.labels_needed,
        labels_given=labeled.labels_given, label_overflow=labeled.label_overflow,
        objects=objects, sent=sent,
        truncated_white=truncated[WHITE], truncated_red=truncated[RED],
        truncated_amber=truncated[AMBER],
        tainted_count=labeled.tainted_count, untainted_count=labeled.untainted_count,
        halo_owner=owner, root=allocation.root, tainted=tainted,
        withheld_flags=withheld, by_label={obj.label: obj for obj in objects})
