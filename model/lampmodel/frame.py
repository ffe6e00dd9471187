from dataclasses import dataclass

import numpy as np

from .labeling import COUNT_LIMIT, attribute_halo, find_runs, label_plane, label_runs
from .objects import build_objects, store_objects
from .packets import (FLAG_COLLECTOR_LATE, FLAG_EARLIER_DROP, FLAG_GEOMETRY, FLAG_LABEL_OVERFLOW,
                      FLAG_QUEUE_OVERFLOW, FLAG_TRUNCATED, object_datagrams, pack_record)
from .pixels import condition, core_and_opening, reconstruct
from .registers import check_registers


@dataclass
class FrameResult:
    frame_number: int
    cond: np.ndarray
    r: np.ndarray
    c: np.ndarray
    rflag: np.ndarray
    core: np.ndarray
    eroded: np.ndarray
    opened: np.ndarray
    labels: np.ndarray
    halo_labels: np.ndarray
    runs: list
    allocations: int
    labels_given: int
    label_overflow: bool
    live_rows: np.ndarray
    live_peak: int
    pairs: list
    collected: list
    set_index: np.ndarray
    objects: list
    sent: list
    truncated_white: int
    truncated_red: int
    truncated_amber: int
    tainted_count: int
    untainted_count: int
    withheld: bool
    flags: int
    datagrams: list


def process_frame(raw, regs, state, bad_frame=False, queue_overflow=False, collector_late=False):
    check_registers(regs)
    raw = np.asarray(raw)
    expected = (regs.active_height, 4 * regs.active_width)
    if raw.shape != expected:
        raise ValueError(f"frame shape {raw.shape} does not match the registers {expected}")
    if not np.issubdtype(raw.dtype, np.integer):
        raise ValueError("raw values must be integers")
    if raw.size and (raw.min() < 0 or raw.max() > 4095):
        raise ValueError("raw values must be RAW12")

    # pixel planes
    cond = condition(raw, regs)
    r, c, rflag = reconstruct(cond, regs)
    core, eroded, opened = core_and_opening(c, regs)

    # labels, collection and halo
    labeling = label_runs(*find_runs(opened), height=regs.active_height)
    labels = label_plane(opened, labeling)
    halo_labels = attribute_halo(labels, opened, c, rflag, regs)

    # objects in collection order, and the store
    collected = build_objects(labeling, halo_labels, r, c, regs)
    tainted = sum(1 for obj in collected if obj.tainted)
    tainted_count = min(tainted, COUNT_LIMIT)
    untainted_count = min(len(collected) - tainted, COUNT_LIMIT)

    # the header carries the count of accepted frames, this one included
    state.frame_number = (state.frame_number + 1) & 0xFFFFFFFF
    frame_number = state.frame_number
    flags = FLAG_EARLIER_DROP if state.earlier_drop else 0
    state.earlier_drop = False
    if labeling.label_overflow and not collector_late:
        flags |= FLAG_LABEL_OVERFLOW

    withheld = bad_frame or queue_overflow or collector_late
    if withheld:
        flags |= ((FLAG_GEOMETRY if bad_frame else 0) | (FLAG_QUEUE_OVERFLOW if queue_overflow else 0)
                  | (FLAG_COLLECTOR_LATE if collector_late else 0))
        sent, truncated_white, truncated_red, truncated_amber = [], 0, 0, 0
    else:
        sent, truncated_white, truncated_red, truncated_amber = store_objects(collected, regs)
        if truncated_white or truncated_red or truncated_amber:
            flags |= FLAG_TRUNCATED
    # a late frame's labels no longer follow the release rule, so its label
    # counts are not reported
    datagrams = object_datagrams(
        frame_number, [pack_record(obj) for obj in sent], flags,
        tainted=0 if collector_late else tainted_count, truncated_white=truncated_white,
        truncated_red=truncated_red, truncated_amber=truncated_amber,
        labels_given=0 if collector_late else labeling.labels_given,
        untainted=0 if collector_late else untainted_count)

    runs = list(zip(labeling.rows.tolist(), labeling.x0.tolist(), labeling.x1.tolist(),
                    labeling.labels.tolist(), labeling.is_new.tolist()))
    return FrameResult(
        frame_number=frame_number,
        cond=cond.astype(np.uint16), r=r.astype(np.uint16), c=c.astype(np.uint16),
        rflag=rflag, core=core, eroded=eroded, opened=opened,
        labels=labels, halo_labels=halo_labels, runs=runs,
        allocations=labeling.allocations, labels_given=labeling.labels_given,
        label_overflow=labeling.label_overflow,
        live_rows=labeling.live_rows, live_peak=labeling.live_peak,
        pairs=labeling.pairs, collected=collected, set_index=labeling.set_index(),
        objects=sorted(collected, key=lambda obj: obj.label), sent=sent,
        truncated_white=truncated_white, truncated_red=truncated_red,
        truncated_amber=truncated_amber,
        tainted_count=tainted_count, untainted_count=untainted_count,
        withheld=withheld, flags=flags, datagrams=datagrams)
