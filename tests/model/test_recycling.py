import numpy as np
import pytest
from lampmodel import FrameState

from cases import recycling
from reference import decode_header, decode_record, split_datagram, two_pass
from support import directed_registers, run, run_and_check

FLAG_LAST = 0x01
FLAG_LABEL_OVERFLOW = 0x02
FLAG_QUEUE_OVERFLOW = 0x04
FLAG_GEOMETRY = 0x08
FLAG_TRUNCATED = 0x10
FLAG_COLLECTOR_LATE = 0x40


def sent_records(datagrams):
    records = []
    for payload in datagrams:
        _, body = split_datagram(payload)
        records.extend(decode_record(data) for data in body)
    return records


def boxes(records):
    return [(r["xmin"], r["ymin"], r["xmax"], r["ymax"], r["area"]) for r in records]


def components(mask):
    # every 8-connected component of the mask: its box, area and end key, the
    # last row and the first column of that row
    labels, count = two_pass(mask)
    ys, xs = np.nonzero(labels)
    ids = labels[ys, xs]
    found = []
    for component in range(1, count + 1):
        cy, cx = ys[ids == component], xs[ids == component]
        last = cy.max()
        found.append({"box": (int(cx.min()), int(cy.min()), int(cx.max()), int(last), len(cy)),
                      "end": (int(last), int(cx[cy == last].min()))})
    return found


def store_order(found, regs):
    # band objects first, each group in the order the sets end
    ordered = sorted(found, key=lambda c: c["end"])
    band = [c for c in ordered if regs.band_top <= c["box"][1] <= regs.band_bottom]
    other = [c for c in ordered if not regs.band_top <= c["box"][1] <= regs.band_bottom]
    return [c["box"] for c in band + other]


def directed(builder, **settings):
    painter = builder()
    raw = painter.render()
    regs = directed_registers(raw, **settings)
    return painter, raw, regs


def header(result):
    return decode_header(result.datagrams[0])


def ring_count(top, left, rows, cols, height, width, ring=3):
    # halo pixels of a lone core, clipped to the frame
    outer = ((min(top + rows + ring, height) - max(top - ring, 0))
             * (min(left + cols + ring, width) - max(left - ring, 0)))
    return outer - rows * cols


# L1

def test_right_edge_lamps_keep_their_halo():
    painter, raw, regs = directed(recycling.right_edge, band_top=36, band_bottom=79)
    result, ref = run_and_check(raw, regs)
    assert np.array_equal(result.opened, painter.mask)
    assert result.allocations > recycling.LAST_LABEL and not result.label_overflow

    by_box = {(obj.xmin, obj.ymin, obj.xmax, obj.ymax): obj for obj in result.collected}
    lamps = recycling.RIGHT_EDGE_LAMPS + recycling.MIDDLE_LAMPS
    for left, top, rows, cols in lamps:
        obj = by_box[(left, top, left + cols - 1, top + rows - 1)]
        assert obj.area == rows * cols
        assert obj.halo_count == ring_count(top, left, rows, cols, *raw.shape), (left, top)

    # every lamp starts inside the priority band, so all are sent first
    records = boxes(sent_records(result.datagrams))
    assert len(records) == regs.max_records
    lamp_boxes = sorted((left, top, left + cols - 1, top + rows - 1, rows * cols)
                        for left, top, rows, cols in lamps)
    assert sorted(records[:len(lamps)]) == lamp_boxes
    assert records == store_order(components(painter.mask), regs)[:len(records)]


# L2

def test_frame_after_sets_on_the_last_rows_starts_clean():
    frames, settings = recycling.frame_boundary_case()
    regs = directed_registers(frames[0], **settings)
    state = FrameState()
    first, _ = run_and_check(frames[0], regs, state)
    second, _ = run_and_check(frames[1], regs, state)
    assert first.allocations < recycling.LAST_LABEL
    assert second.allocations > recycling.LAST_LABEL and not second.label_overflow

    # the second frame gives what it gives after a reset, frame number aside
    alone, _, _ = run(frames[1], regs)
    assert [d[:4] + d[8:] for d in second.datagrams] == [d[:4] + d[8:] for d in alone.datagrams]
    assert second.frame_number == first.frame_number + 1


# L3

def test_overflow_run_taints_a_lamp_and_labels_come_back():
    painter, raw, regs = directed(recycling.overflow_recycle)
    result, ref = run_and_check(raw, regs)
    assert np.array_equal(result.opened, painter.mask)

    # 2,046 cores, the L lamp on a recycled label, then 200 cores on freed labels
    assert result.label_overflow
    assert result.allocations == 2046 + 1 + 200
    tainted = [obj for obj in result.collected if obj.tainted]
    assert len(tainted) == 1
    assert (tainted[0].xmin, tainted[0].ymin, tainted[0].xmax, tainted[0].ymax) == (1961, 21, 2003, 29)

    # neither glint is an object, and each later core is one
    boxes_collected = {(obj.xmin, obj.ymin) for obj in result.collected if not obj.tainted}
    assert (2001, 13) not in boxes_collected and (3001, 13) not in boxes_collected
    for top in (41, 49):
        assert all((4 * k + 1, top) in boxes_collected for k in range(100))

    values = header(result)
    assert values["flags"] == FLAG_LABEL_OVERFLOW | FLAG_TRUNCATED
    assert (values["tainted"], values["untainted"], values["labels_given"]) == (1, 2246, 2247)
    assert (values["truncated_white"], values["truncated_red"], values["truncated_amber"]) == (
        2246 - 512, 0, 0)

    # the first band ends first and is sent in column order
    records = sent_records(result.datagrams)
    assert [(r["xmin"], r["ymin"]) for r in records] == [(4 * k + 1, 1) for k in range(512)]


# L6 and labels within one frame's supply

@pytest.mark.parametrize("builder", [recycling.frame_end, recycling.quiet, recycling.rake])
def test_frames_below_2046_labels_match_the_reference(builder):
    painter, raw, regs = directed(builder)
    result, ref = run_and_check(raw, regs)
    assert result.allocations == ref.labels_needed < recycling.LAST_LABEL
    assert not result.label_overflow and result.tainted_count == 0
    records = boxes(sent_records(result.datagrams))
    assert records == store_order(components(painter.mask), regs)[:regs.max_records]


# labels given again: far more allocations than labels, few live

def test_many_allocations_few_live_labels():
    frames, settings = recycling.few_live_case()
    painter = recycling.few_live()
    regs = directed_registers(frames[0], **settings)
    result, ref = run_and_check(frames[0], regs)
    found = components(painter.mask)

    assert result.allocations == ref.labels_needed > 2 * recycling.LAST_LABEL
    assert not result.label_overflow
    assert result.tainted_count == 0 and result.untainted_count == len(found)
    assert result.live_peak < recycling.LAST_LABEL
    assert boxes(sent_records(result.datagrams)) == store_order(found, regs)[:regs.max_records]
    assert header(result)["labels_given"] == result.allocations


def test_live_labels_beyond_the_supply_are_flagged():
    painter, raw, regs = directed(recycling.dense_live)
    result, ref = run_and_check(raw, regs)
    assert np.array_equal(result.opened, painter.mask)
    assert result.label_overflow and result.tainted_count >= 1

    values = header(result)
    assert values["flags"] & FLAG_LABEL_OVERFLOW
    assert values["tainted"] == result.tainted_count

    # no U lamp is sent, and every record sent is a whole component
    whole = {c["box"] for c in components(painter.mask)}
    records = boxes(sent_records(result.datagrams))
    assert len(records) == regs.max_records
    assert all(box in whole for box in records)
    assert not any(box[0] >= 3611 for box in records)
    tainted = [obj for obj in result.collected if obj.tainted]
    assert all(obj.xmin >= 3611 for obj in tainted)


def test_labels_come_back_exactly_sixteen_rows_after_the_stamp():
    painter, raw, regs = directed(recycling.earliest_reuse)
    result, ref = run_and_check(raw, regs)
    assert np.array_equal(result.opened, painter.mask)
    starts = {(obj.xmin, obj.ymin) for obj in result.collected}

    # stamp 4 frees 950 labels at row 20, not at row 19
    assert (1, 19) not in starts
    assert all((4 * k + 1, 20) in starts for k in range(1, 951))
    assert not any((4 * k + 1, 20) in starts for k in range(951, 960))

    # every label of stamp 4 is given on row 20, and stamp 8 frees at row 24
    assert (1, 23) not in starts
    assert all((4 * k + 1, 24) in starts for k in range(2, 12))
    assert result.label_overflow and result.tainted_count == 0
    assert result.allocations == len(result.collected) == 950 + 960 + 136 + 950 + 10


# a run finds no label while a due set is still with the collector: the frame
# is withheld without its label counts, the next is exact

def test_late_collector_withholds_the_frame():
    frames, settings = recycling.starved_case()
    regs = directed_registers(frames[0], **settings)
    on_time, _, _ = run(frames[0], regs)

    state = FrameState()
    late, _ = run_and_check(frames[0], regs, state, collector_late=True)
    assert late.withheld and len(late.datagrams) == 1 and len(late.datagrams[0]) == 32
    values = header(late)
    assert values["flags"] == FLAG_COLLECTOR_LATE | FLAG_LAST
    assert values["records"] == values["list_records"] == 0
    assert values["truncated_white"] == values["truncated_red"] == values["truncated_amber"] == 0
    assert (values["tainted"], values["untainted"], values["labels_given"]) == (0, 0, 0)
    assert on_time.labels_given > 0

    after, _ = run_and_check(frames[-1], regs, state)
    alone, _, _ = run(frames[-1], regs)
    assert [d[8:] for d in after.datagrams] == [d[8:] for d in alone.datagrams]
    assert decode_header(after.datagrams[0])["flags"] & FLAG_COLLECTOR_LATE == 0


@pytest.mark.parametrize("reasons,flags", [
    ({"collector_late": True, "queue_overflow": True}, FLAG_COLLECTOR_LATE | FLAG_QUEUE_OVERFLOW),
    ({"collector_late": True, "bad_frame": True}, FLAG_COLLECTOR_LATE | FLAG_GEOMETRY),
])
def test_late_collector_with_other_reasons(reasons, flags):
    painter, raw, regs = directed(recycling.dense_live)
    result, _ = run_and_check(raw, regs, **reasons)
    assert len(result.datagrams) == 1
    assert header(result)["flags"] == flags | FLAG_LAST


# end of frame

def test_sets_ending_on_the_last_rows_and_row_zero():
    painter, raw, regs = directed(recycling.frame_end)
    result, ref = run_and_check(raw, regs)
    height = raw.shape[0]
    ends = [(obj.ymax, obj.xmin) for obj in result.collected]
    assert ends == sorted(ends, key=lambda end: (end[0], end[1]))

    # the lamp on row 0, the sets of row 46, then those of row 47
    assert result.collected[0].ymin == 0
    last_two = [end for end in ends if end[0] >= height - 2]
    assert len(last_two) == 2 * 440 + 2
    assert last_two[:440] == [(height - 2, 8 * k + 5) for k in range(440)]
    touching = [obj for obj in result.collected if obj.ymax == height - 1 and obj.area > 9]
    assert sorted((obj.xmin, obj.ymin) for obj in touching) == [(3701, height - 13), (3833, 21)]
    assert not result.label_overflow and result.untainted_count == len(components(painter.mask))


# saturating header counts

def test_counts_saturate_at_65535():
    painter = recycling.Painter(1100)
    recycling.load_bands(painter, 1, 8, 600, 137)
    raw = painter.render()
    result, _, _ = run(raw, directed_registers(raw))
    assert result.allocations == 600 * 137 > 65535
    values = header(result)
    assert values["labels_given"] == 65535 and values["untainted"] == 65535
    assert values["tainted"] == 0
    assert values["truncated_white"] == 65535
    assert values["truncated_red"] == values["truncated_amber"] == 0
