import numpy as np
import pytest
from lampmodel import FrameState, Registers
from lampmodel.labeling import attribute_halo, find_runs, label_plane, label_runs
from lampmodel.objects import fold_into_roots, label_records

from reference import (AMBER, RED, WHITE, check_frame, classify, decode_header, decode_record,
                       reference_frame, split_datagram)
from support import directed_registers, paint, run, run_and_check, scene

WHITE_CORE = (4095, 1365)
WHITE_HALO = (1000, 333)


def block(top, bottom, left, right, values):
    return (top, bottom, left, right) + values


def chebyshev_ring(shape, top, bottom, left, right, distance):
    ys, xs = np.indices(shape)
    dy = np.maximum(np.maximum(top - ys, ys - bottom), 0)
    dx = np.maximum(np.maximum(left - xs, xs - right), 0)
    return np.maximum(dy, dx) == distance


def test_painted_block_is_its_own_core():
    raw = paint(32, 64, [block(9, 15, 21, 33, WHITE_CORE)])
    result, _, _ = run(raw, directed_registers(raw))
    expected = np.zeros(raw.shape, dtype=bool)
    expected[9:16, 21:34] = True
    assert np.array_equal(result.opened, expected)


def test_halo_at_distance_three_and_four():
    # R1: halo-eligible rows at distances 1 to 4 above and below the core
    top, bottom, left, right = 21, 29, 41, 55
    raw = paint(64, 96, [block(top - 4, bottom + 4, left - 8, right + 8, WHITE_HALO),
                         block(top, bottom, left, right, WHITE_CORE)])
    regs = directed_registers(raw)
    result, ref = run_and_check(raw, regs)
    assert len(result.objects) == 1

    eligible = (~result.opened & (result.c >= regs.halo_floor) & (result.c < regs.sat_level)
                & ~result.rflag)
    for distance in (1, 2, 3):
        ring = chebyshev_ring(raw.shape, top, bottom, left, right, distance)
        assert eligible[ring].all()
        assert (result.halo_labels[ring] == result.objects[0].label).all()
    ring4 = chebyshev_ring(raw.shape, top, bottom, left, right, 4)
    assert eligible[ring4].all()
    assert not result.halo_labels[ring4].any()
    assert not result.halo_labels[top - 4].any() and not result.halo_labels[bottom + 4].any()

    width, height = right - left + 1, bottom - top + 1
    assert result.objects[0].halo_count == (width + 6) * (height + 6) - width * height
    assert ref.sent[0].halo_count == result.objects[0].halo_count


def bloom_top_raw():
    # a narrow top row over a wide body that starts three groups further left
    return paint(32, 96, [block(5, 27, 17, 79, WHITE_HALO),
                          block(9, 11, 41, 47, WHITE_CORE),
                          block(11, 23, 21, 75, WHITE_CORE)])


def u_bottom_raw():
    return paint(40, 96, [block(5, 35, 13, 83, WHITE_HALO),
                          block(9, 25, 17, 25, WHITE_CORE),
                          block(9, 25, 61, 69, WHITE_CORE),
                          block(23, 31, 17, 69, WHITE_CORE)])


@pytest.mark.parametrize("make", [bloom_top_raw, u_bottom_raw])
def test_bloom_top_and_u_bottom(make):
    # R2
    raw = make()
    regs = directed_registers(raw)
    result, ref = run_and_check(raw, regs)
    assert len(result.sent) == 1
    obj = result.sent[0]
    ys, xs = np.nonzero(result.opened)
    assert (obj.xmin, obj.ymin, obj.xmax, obj.ymax) == (xs.min(), ys.min(), xs.max(), ys.max())
    assert obj.halo_count > 0
    assert ref.labels_needed == 2
    assert result.labels_given == 2


def test_label_with_halo_and_no_core_update():
    # R2: the first group of the wide run carries a label of its own, which gets halo and no
    # core update; its record must fold into the root unchanged
    raw = bloom_top_raw()
    regs = directed_registers(raw)
    result, _, _ = run(raw, regs)
    labeling = label_runs(*find_runs(result.opened))
    allocated = np.cumsum(labeling.is_new)
    transient = [i for i in range(len(labeling.rows))
                 if labeling.is_new[i] and labeling.labels[i] != allocated[i]]
    assert len(transient) == 1

    # label the first group of that run as the labeler does
    plane = label_plane(result.opened, labeling)
    index = transient[0]
    row, start = int(labeling.rows[index]), int(labeling.x0[index])
    plane[row, start:(start | 3) + 1] = allocated[index]
    halo = attribute_halo(plane, result.opened, result.c, result.rflag, regs)
    records = label_records(labeling, halo, result.r.astype(np.int64), result.c.astype(np.int64))

    label = int(allocated[index])
    assert records["halo_count"][label] > 0
    assert (records["xmin"][label], records["ymin"][label]) == (4095, 4095)
    assert (records["xmax"][label], records["ymax"][label], records["area"][label]) == (0, 0, 0)

    folded, roots = fold_into_roots(records, labeling)
    ref = reference_frame(result.opened, result.r, result.c, result.rflag, regs)
    assert roots == [obj.label for obj in ref.objects] == [1]
    expected = ref.objects[0]
    for name in ("xmin", "ymin", "xmax", "ymax", "area", "sum_x", "sum_y", "sum_xx", "sum_yy",
                 "sum_xy", "halo_count", "halo_sum_r", "halo_sum_c", "halo_sum_rc", "halo_sum_cc",
                 "halo_sum_rr"):
        assert int(folded[name][1]) == getattr(expected, name), name


def decoded_records(datagrams):
    records = []
    for payload in datagrams:
        _, body = split_datagram(payload)
        records.extend(decode_record(data) for data in body)
    return records


def test_pair_in_band_is_sent_among_600_sources():
    # R6
    raw, sources, regs = scene("crowd", 1, 1280, 720)
    assert len(sources) == 600
    result, ref = run_and_check(raw, regs)
    assert result.truncated_white + result.truncated_red + result.truncated_amber > 0

    pair = [source for source in sources if source.tag == "band_pair"]
    assert len(pair) == 2
    records = decoded_records(result.datagrams)

    # the band is sent first, in the order the two sets end (last row, then column)
    first = records[:2]
    assert [(r["ymax"], r["xmin"]) for r in first] == sorted((r["ymax"], r["xmin"]) for r in first)
    for source in pair:
        inside = [r for r in first if r["xmin"] <= source.x <= r["xmax"] and r["ymin"] <= source.y <= r["ymax"]]
        assert len(inside) == 1
        assert inside[0]["in_band"] == 1 and inside[0]["cls"] == WHITE

    # in raster order the pair would have been past the last record
    labels = [obj.label for obj in result.objects if obj.in_band]
    earlier = [obj for obj in result.objects if obj.label < min(labels) and not obj.tainted]
    assert len(earlier) >= regs.max_records


def test_cores_on_last_and_first_row_of_two_frames():
    # R11
    height, width = 64, 96
    last = paint(height, width, [block(56, 63, 33, 57, WHITE_HALO),
                                 block(61, 63, 41, 45, WHITE_CORE)])
    first = paint(height, width, [block(0, 7, 33, 57, WHITE_HALO),
                                  block(0, 2, 41, 45, WHITE_CORE)])
    state = FrameState()
    regs = directed_registers(last)
    result_last, _ = run_and_check(last, regs, state)
    result_first, _ = run_and_check(first, regs, state)
    assert result_first.frame_number == result_last.frame_number + 1

    for result, rows in ((result_last, (61, 63)), (result_first, (0, 2))):
        assert result.labels_given == 1 and len(result.sent) == 1
        obj = result.sent[0]
        assert (obj.ymin, obj.ymax, obj.xmin, obj.xmax, obj.area) == rows + (41, 45, 15)


def test_first_frame_number_after_reset():
    raw = paint(16, 32, [])
    state = FrameState()
    numbers = []
    for _ in range(3):
        result, _ = run_and_check(raw, directed_registers(raw), state)
        numbers.append(decode_header(result.datagrams[0])["frame"])
    assert numbers == [1, 2, 3]


def test_zero_halo_is_white_with_low_confidence():
    # R13: the ring around the core sits below the halo floor; red-lamp values in the core would
    # make 0 >= 0 compare as red
    raw = paint(32, 64, [block(13, 15, 29, 31, (4095, 3900))])
    regs = directed_registers(raw, halo_floor=2100)
    result, ref = run_and_check(raw, regs)
    assert len(result.sent) == 1
    obj = result.sent[0]
    assert (obj.area, obj.halo_count, obj.cls, obj.low_conf) == (9, 0, WHITE, True)
    record = decoded_records(result.datagrams)[0]
    assert (record["cls"], record["low_conf"], record["halo_count"]) == (WHITE, 1, 0)


def test_clipped_red_next_to_white_core_stays_white():
    # red sites of the core are clipped, and the rows next to the core interpolate R from them
    top, bottom, left, right = 14, 18, 29, 43
    raw = paint(40, 80, [block(top - 2, bottom + 2, left - 2, right + 2, WHITE_HALO),
                         block(top, bottom, left, right, (4095, 4095))])
    regs = directed_registers(raw)
    result, ref = run_and_check(raw, regs)
    # the halo's own ratio is 0.333, which the amber window may take, but never red
    assert len(result.sent) == 1 and result.sent[0].cls != RED
    assert result.sent[0].halo_count > 0

    ring = chebyshev_ring(raw.shape, top, bottom, left, right, 1)
    assert result.rflag[ring].any()
    unflagged = reference_frame(result.opened, result.r, result.c, result.rflag, regs,
                                use_flag=False)
    assert unflagged.sent[0].cls == RED


def test_small_core_variance_is_exact():
    raw = paint(16, 3840, [block(9, 11, 3833, 3835, WHITE_CORE)])
    result, _ = run_and_check(raw, directed_registers(raw))
    record = decoded_records(result.datagrams)[0]
    area, sx, sy = record["area"], record["sum_x"], record["sum_y"]
    assert area == 9
    assert record["sum_xx"] == 3 * (3833 ** 2 + 3834 ** 2 + 3835 ** 2)
    assert area * record["sum_xx"] - sx * sx == 9 * 6
    assert area * record["sum_yy"] - sy * sy == 9 * 6
    assert area * record["sum_xy"] - sx * sy == 0


def overflow_raw():
    # 2,045 small cores that stay live past row 19, a U whose arms need the last label and one
    # more on row 13, one more core on row 13 and one on row 21 once labels come back
    blocks = []
    for top, count in ((1, 960), (5, 960), (9, 125)):
        blocks += [block(top, top + 2, 4 * k + 1, 4 * k + 3, WHITE_CORE) for k in range(count)]
    blocks += [block(13, 17, 1, 5, WHITE_CORE), block(13, 17, 11, 15, WHITE_CORE),
               block(17, 19, 1, 15, WHITE_CORE), block(13, 15, 101, 103, WHITE_CORE),
               block(21, 23, 1, 3, WHITE_CORE)]
    return paint(32, 3840, blocks)


def test_label_overflow_taints_the_sets_concerned():
    raw = overflow_raw()
    regs = directed_registers(raw)
    result, ref = run_and_check(raw, regs)
    assert result.label_overflow and result.labels_given == 2047
    assert ref.labels_needed == 2049

    u = [obj for obj in result.objects if (obj.xmin, obj.ymin) == (1, 13)]
    assert len(u) == 1 and u[0].tainted and u[0].xmax == 15 and u[0].ymax == 19
    assert not any(obj.tainted for obj in result.objects if obj is not u[0])
    assert not any((obj.xmin, obj.ymin) == (1, 13) for obj in result.sent)
    assert not any((obj.xmin, obj.ymin) == (101, 13) for obj in result.objects)
    assert any((obj.xmin, obj.ymin, obj.area) == (1, 21, 9) for obj in result.objects)

    header = decode_header(result.datagrams[0])
    assert header["flags"] & 0x2 and header["flags"] & 0x10
    assert header["tainted"] == 1 and header["untainted"] == 2046
    assert header["labels_given"] == 2047
    truncated = header["truncated_white"] + header["truncated_red"] + header["truncated_amber"]
    assert truncated == 2046 - 512


@pytest.mark.parametrize("name,reason,flag", [("pairs", "bad_frame", 0x8),
                                              ("pairs", "queue_overflow", 0x4),
                                              ("pairs", "collector_late", 0x40),
                                              ("overflow", "bad_frame", 0x8 | 0x2)])
def test_withheld_frame_is_header_only(name, reason, flag):
    if name == "overflow":
        raw = overflow_raw()
        regs = directed_registers(raw)
    else:
        raw, _, regs = scene(name, 1, 640, 360)
    result, _, number = run(raw, regs, **{reason: True})
    assert len(result.datagrams) == 1
    payload = result.datagrams[0]
    assert len(payload) == 32
    header = decode_header(payload)
    assert header["flags"] == flag | 0x1
    assert header["records"] == 0 and header["list_records"] == 0
    assert header["type"] == 1 and header["frame"] == number
    check_frame(result, regs, frame_number=number, **{reason: True})


def test_classify_rule_edges():
    # sums below 2^18 are their own mantissas
    regs = Registers(red_threshold=154, amber_low=64, amber_high=128, fit_threshold=230, min_halo=8)
    assert classify(10, 154, 256, 100, regs) == (RED, False)
    assert classify(10, 153, 256, 100, regs) == (WHITE, False)
    assert classify(7, 154, 256, 100, regs) == (RED, True)
    assert classify(0, 0, 0, 0, regs) == (WHITE, True)
    assert classify(10, 64, 256, 16, regs) == (AMBER, False)
    assert classify(10, 63, 256, 16, regs) == (WHITE, False)
    assert classify(10, 127, 256, 64, regs) == (AMBER, False)
    assert classify(10, 128, 256, 64, regs) == (WHITE, False)
    assert classify(10, 120, 256, 64, regs) == (WHITE, True)
