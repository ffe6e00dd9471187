from dataclasses import replace

import numpy as np
import pytest
from lampmodel import LampObject, Registers, pack_record, unpack_record
from lampmodel.labeling import attribute_halo, find_runs, label_plane, label_runs
from lampmodel.objects import build_objects, store_objects
from lampmodel.objects import classify as model_classify

from reference import (AMBER, RED, WHITE, classify, compare_objects, encode_record, mantissas,
                       reference_frame, store)
from reference.objects import ReferenceObject
from support import registers

FULL_FRAME_AREA = 3840 * 2160
SUM_RR_MAX = 4095 * 4095 * FULL_FRAME_AREA
COUNT_LIMIT = 65535
NAMES = {WHITE: "white", RED: "red", AMBER: "amber"}


def halo(*groups):
    # groups of (pixels, R, C)
    return {"count": sum(n for n, _, _ in groups),
            "sum_rc": sum(n * r * c for n, r, c in groups),
            "sum_cc": sum(n * c * c for n, _, c in groups),
            "sum_rr": sum(n * r * r for n, r, _ in groups)}


def decide(sums, regs):
    # the model's class beside the reference's, both as (class, low confidence)
    arguments = (sums["count"], sums["sum_rc"], sums["sum_cc"], sums["sum_rr"])
    cls, low = model_classify(*arguments, regs)
    return (int(cls), bool(low)), classify(*arguments, regs)


def check(sums, regs, expected):
    model, ref = decide(sums, regs)
    assert ref == expected, f"reference {ref}, expected {expected}"
    assert model == expected, f"model {model}, expected {expected} ({NAMES[expected[0]]})"


def defaults():
    regs = Registers()
    # the cases below put their slopes against these, so a new reset value must be looked at
    assert 141 <= regs.red_threshold <= 211
    assert 63 <= regs.amber_low <= 115 < regs.amber_high <= 140
    assert 128 < regs.fit_threshold <= 254 and 2 < regs.min_halo <= 16
    return regs


def slope(sums):
    a, b, _ = mantissas(sums["sum_rc"], sums["sum_cc"], sums["sum_rr"])
    return 256 * a / b


def fit(sums):
    a, b, c = mantissas(sums["sum_rc"], sums["sum_cc"], sums["sum_rr"])
    return 256 * a * a / (b * c)


# rule table

def test_no_halo_is_white_with_low_confidence():
    check(halo(), defaults(), (WHITE, True))


@pytest.mark.parametrize("r,expected", [(900, RED), (450, AMBER), (120, WHITE), (550, WHITE)])
def test_one_halo_pixel_takes_its_own_slope(r, expected):
    # through the origin one pixel has a slope of R / C and a fit of 1, so its class follows the
    # slope alone, and n < min_halo flags it; against C 1000 the slopes are 230.4 / 256 (red),
    # 115.2 inside the amber window, 30.7 below it and 140.8 between the window and red
    sums = halo((1, r, 1000))
    a, b, c = mantissas(sums["sum_rc"], sums["sum_cc"], sums["sum_rr"])
    assert 256 * a * a >= 254 * b * c
    check(sums, defaults(), (expected, True))


def test_two_pixels_through_the_origin_are_white():
    # C 300 and 310 with R 72 and 78: k = 0, 256 a / b = 62.98 (0.246), below amber_low, so
    # white although the fit is 0.9994; two pixels are below min_halo
    sums = halo((1, 72, 300), (1, 78, 310))
    assert (sums["sum_rc"], sums["sum_cc"], sums["sum_rr"]) == (45_780, 186_100, 11_268)
    regs = defaults()
    assert 256 * 45_780 < regs.amber_low * 186_100
    check(sums, regs, (WHITE, True))


def test_zero_clear_halo_is_white():
    # halo_floor 0 lets C = 0 pixels in, so sum_cc and b are 0 while n is not
    check(halo((5, 100, 0)), defaults(), (WHITE, True))


def test_denominator_shifted_to_zero_is_white():
    # one pixel of C 1 and R 3999 (halo_floor 1): sum_rr has 24 bits, so k = 6 and b = 1 >> 6 = 0
    # while a = 62; without the b = 0 row, 256 a >= T * 0 would make it red
    sums = halo((1, 3999, 1))
    assert mantissas(sums["sum_rc"], sums["sum_cc"], sums["sum_rr"]) == (62, 0, 249_875)
    check(sums, defaults(), (WHITE, True))


def test_slope_in_window_with_a_failed_fit():
    # eight pixels with no red and eight at R 900 of C 1000: slope 115.2 / 256 lies in the window,
    # but the fit is 128 / 256, below fit_threshold, so white, flagged although n reaches min_halo
    sums = halo((8, 0, 1000), (8, 900, 1000))
    assert (slope(sums), fit(sums)) == (pytest.approx(115.2), 128)
    check(sums, defaults(), (WHITE, True))


def test_slope_in_window_with_a_good_fit():
    # sixteen pixels at R 450 of C 1000: slope 115.2 / 256 inside the window and a fit of 1
    sums = halo((16, 450, 1000))
    assert (slope(sums), fit(sums)) == (pytest.approx(115.2), 256)
    check(sums, defaults(), (AMBER, False))


def test_taillight_with_its_first_ring_dropped():
    # 24 pixels at C 950, R 812 and 32 at C 450, R 327: k = 7, a = 181,425, b = 219,843,
    # c = 150,359 and fit 0.996; 256 a / b = 211.26 (0.825) is at or above red_threshold, so red
    sums = halo((24, 812, 950), (32, 327, 450))
    assert (sums["sum_rc"], sums["sum_cc"], sums["sum_rr"]) == (23_222_400, 28_140_000, 19_245_984)
    assert mantissas(sums["sum_rc"], sums["sum_cc"], sums["sum_rr"]) == (181_425, 219_843, 150_359)
    check(sums, defaults(), (RED, False))


@pytest.mark.parametrize("settings,expected", [({"amber_high": 221}, AMBER), ({}, WHITE)])
def test_taillight_below_a_raised_red_threshold(settings, expected):
    # a red threshold above an amber lens (0.85) leaves the slope of 211.26 / 256 to the amber
    # window: amber with the window's top raised past it, white above the window at reset
    regs = replace(defaults(), red_threshold=221, **settings)
    check(halo((24, 812, 950), (32, 327, 450)), regs, (expected, False))


# mantissas

@pytest.mark.parametrize("total,shift", [((1 << 18) - 1, 0), (1 << 18, 1), ((1 << 47) - 1, 29)])
def test_rc_equal_to_the_larger_sum(total, shift):
    # R = C on every pixel makes the three sums equal, and a then takes all 18 bits
    a, b, c = mantissas(total, total, total)
    assert a == b == c == total >> shift < 1 << 18
    sums = {"count": 16, "sum_rc": total, "sum_cc": total, "sum_rr": total}
    check(sums, defaults(), (RED, False))


def test_sums_just_below_and_at_two_to_the_18():
    # one pixel at C 511 keeps k = 0, four at C 256 reach 2^18 and k = 1, at slopes of 115.2 and
    # 115 / 256 inside the amber window with a fit of 1, so amber with too few pixels
    below = halo((1, 230, 511))
    assert below["sum_cc"] == 261_121
    assert mantissas(below["sum_rc"], below["sum_cc"], below["sum_rr"]) == (117_530, 261_121, 52_900)
    at = halo((4, 115, 256))
    assert at["sum_cc"] == 1 << 18
    assert mantissas(at["sum_rc"], at["sum_cc"], at["sum_rr"]) == (58_880, 1 << 17, 26_450)
    regs = defaults()
    check(below, regs, (AMBER, True))
    check(at, regs, (AMBER, True))


def test_shift_decides_a_red_threshold_tie():
    # k = 1: b = 131,072 and a = 92,672 give 256 a = 181 b, red; the full sums compare 47,448,064
    # against 47,448,245 and their slope lies above the amber window, white
    regs = Registers(red_threshold=181, amber_low=107, amber_high=127, fit_threshold=176)
    sums = {"count": 16, "sum_rc": 185_344, "sum_cc": 262_145, "sum_rr": 131_044}
    assert mantissas(sums["sum_rc"], sums["sum_cc"], sums["sum_rr"]) == (92_672, 131_072, 65_522)
    assert 256 * sums["sum_rc"] < 181 * sums["sum_cc"]
    check(sums, regs, (RED, False))


def test_shift_comes_from_sum_rr_too():
    # sum_cc has 18 bits and sum_rr 21, so k = 3 and 256 a = 181 b, red; a shift taken from
    # sum_cc alone leaves the sums whole and compares white
    regs = Registers(red_threshold=181, amber_low=107, amber_high=127, fit_threshold=176)
    sums = {"count": 16, "sum_rc": 144_800, "sum_cc": 204_807, "sum_rr": 1 << 20}
    assert mantissas(sums["sum_rc"], sums["sum_cc"], sums["sum_rr"]) == (18_100, 25_600, 131_072)
    assert 256 * sums["sum_rc"] < 181 * sums["sum_cc"]
    check(sums, regs, (RED, False))


def test_shift_decides_the_fit():
    # k = 1: a = 58,880, b = 131,073, c = 38,472 give a slope of 115.0 / 256 inside the amber
    # window and 256 a^2 >= 176 b c, amber; the full sums fail the fit by less than a part in 10^5
    regs = Registers(red_threshold=181, amber_low=107, amber_high=127, fit_threshold=176)
    sums = {"count": 16, "sum_rc": 117_760, "sum_cc": 262_147, "sum_rr": 76_945}
    assert mantissas(sums["sum_rc"], sums["sum_cc"], sums["sum_rr"]) == (58_880, 131_073, 38_472)
    assert 256 * sums["sum_rc"] ** 2 < 176 * sums["sum_cc"] * sums["sum_rr"]
    check(sums, regs, (AMBER, False))


def test_full_frame_sums():
    # every pixel of the frame a halo pixel at C 4094 and R 4095: k = 29 and a slope of 1, red
    sums = halo((FULL_FRAME_AREA, 4095, 4094))
    assert sums["sum_rr"] == SUM_RR_MAX == 139_089_000_960_000
    assert all(value < 1 << 18 for value in mantissas(sums["sum_rc"], sums["sum_cc"], sums["sum_rr"]))
    assert (sums["sum_cc"] | sums["sum_rr"]).bit_length() == 47
    check(sums, defaults(), (RED, False))


# directed planes through the model's labeling, halo attribution and fold

SIZE = 16


def ring_planes(rings, flagged=()):
    # a 3x3 core in the middle, rings as {distance: (R, C)}, dark beyond
    ys, xs = np.indices((SIZE, SIZE))
    distance = np.maximum(np.maximum(np.maximum(6 - ys, ys - 8), np.maximum(6 - xs, xs - 8)), 0)
    opened = distance == 0
    r = np.zeros((SIZE, SIZE), dtype=np.int64)
    c = np.zeros((SIZE, SIZE), dtype=np.int64)
    r[opened] = c[opened] = 4095
    for ring, (red, clear) in rings.items():
        r[distance == ring], c[distance == ring] = red, clear
    rflag = np.isin(distance, flagged)
    return opened, r, c, rflag, distance


def run_planes(opened, r, c, rflag, regs):
    labeling = label_runs(*find_runs(opened), height=opened.shape[0])
    plane = label_plane(opened, labeling)
    halo_labels = attribute_halo(plane, opened, c, rflag, regs)
    objects = build_objects(labeling, halo_labels, r, c, regs)
    ref = reference_frame(opened, r, c, rflag, regs)
    differences = compare_objects(objects, ref)
    assert not differences, "\n".join(differences)
    assert len(objects) == 1 and len(ref.sent) == 1
    assert pack_record(objects[0]) == encode_record(ref.sent[0].record())
    return objects[0], ref.sent[0]


def plane_registers(**settings):
    regs = registers(np.zeros((SIZE, SIZE), dtype=np.uint16), **settings)
    defaults()
    assert 100 < Registers().halo_floor <= 300 and regs.sat_level > 3000
    return regs


def test_planes_taillight():
    # ring 1 flagged, rings 2 and 3 the taillight's halo at 211.26 / 256, red
    opened, r, c, rflag, _ = ring_planes({1: (4000, 3000), 2: (812, 950), 3: (327, 450)},
                                         flagged=(1,))
    obj, _ = run_planes(opened, r, c, rflag, plane_registers())
    assert (obj.halo_count, obj.halo_sum_rc, obj.halo_sum_cc, obj.halo_sum_rr) == (
        56, 23_222_400, 28_140_000, 19_245_984)
    assert (obj.cls, obj.low_conf) == (RED, False)


@pytest.mark.parametrize("pixels,expected", [
    ((), (WHITE, True)),
    (((900, 1000),), (RED, True)),
    (((450, 1000),), (AMBER, True)),
    (((72, 300), (78, 310)), (WHITE, True)),
])
def test_planes_small_halos(pixels, expected):
    # ring 1 flagged except for the pixels under test, rings 2 and 3 below the halo floor; no
    # pixel is white, one pixel takes its own slope (230.4 red, 115.2 amber) and the two pixels
    # at 62.98 / 256 are white, all under min_halo
    opened, r, c, rflag, distance = ring_planes({1: (4000, 3000), 2: (30, 100), 3: (30, 100)},
                                                flagged=(1,))
    spots = list(zip(*np.nonzero(distance == 1)))
    for (y, x), (red, clear) in zip(spots, pixels):
        r[y, x], c[y, x], rflag[y, x] = red, clear, False
    obj, _ = run_planes(opened, r, c, rflag, plane_registers())
    assert obj.halo_count == len(pixels)
    assert obj.halo_sum_rr == sum(red * red for red, _ in pixels)
    assert (obj.cls, obj.low_conf) == expected


def test_planes_zero_clear_halo():
    # b = 0 is white and flagged
    opened, r, c, rflag, _ = ring_planes({1: (100, 0), 2: (100, 0), 3: (100, 0)})
    obj, _ = run_planes(opened, r, c, rflag, plane_registers(halo_floor=0))
    assert (obj.halo_count, obj.halo_sum_cc, obj.halo_sum_rr) == (72, 0, 72 * 100 * 100)
    assert (obj.cls, obj.low_conf) == (WHITE, True)


def test_planes_denominator_shifted_to_zero():
    # b = 1 >> 6 = 0 is white and flagged
    opened, r, c, rflag, distance = ring_planes({})
    y, x = np.argwhere(distance == 2)[0]
    r[y, x], c[y, x] = 3999, 1
    obj, _ = run_planes(opened, r, c, rflag, plane_registers(halo_floor=1))
    assert (obj.halo_count, obj.halo_sum_cc, obj.halo_sum_rr) == (1, 1, 3999 * 3999)
    assert (obj.cls, obj.low_conf) == (WHITE, True)


def test_planes_window_with_failed_fit():
    # half of ring 1 at R 900: slope 115.2 / 256 in the window, fit 128 / 256, white and flagged
    opened, r, c, rflag, distance = ring_planes({1: (0, 1000)})
    for y, x in np.argwhere(distance == 1)[:8]:
        r[y, x] = 900
    obj, _ = run_planes(opened, r, c, rflag, plane_registers())
    assert (obj.halo_count, obj.halo_sum_rc) == (16, 8 * 900 * 1000)
    assert (obj.cls, obj.low_conf) == (WHITE, True)


# record and store

def lamp(**values):
    fields = {name: 0 for name in LampObject.__dataclass_fields__}
    fields.update(tainted=False, low_conf=False, in_band=False)
    fields.update(values)
    return LampObject(**fields)


@pytest.mark.parametrize("value", [SUM_RR_MAX, (1 << 47) - 1, 1])
def test_amber_moment_packs_at_bits_511_to_465(value):
    data = pack_record(lamp(halo_sum_rr=value, cls=AMBER))
    word = int.from_bytes(data, "little")
    assert word >> 465 == value
    assert word & ((1 << 465) - 1) == AMBER
    assert data == encode_record({"halo_sum_rr": value, "cls": AMBER})
    assert int(unpack_record(data)["halo_sum_rr"]) == value


def test_amber_moment_past_47_bits_is_refused():
    with pytest.raises(ValueError):
        pack_record(lamp(halo_sum_rr=1 << 47))


@pytest.mark.parametrize("cls", [WHITE, RED, AMBER])
def test_truncation_count_saturates(cls):
    # store_objects with 70,000 objects of one class outside the band: 512 stored and 69,488
    # truncated, which the 16-bit count holds as 65,535
    regs = Registers()
    objects = [lamp(label=1 + index % 2046, cls=cls, xmin=index % 3840, ymin=0)
               for index in range(70_000)]
    sent, white, red, amber = store_objects(objects, regs)
    assert len(sent) == 512
    counts = {WHITE: white, RED: red, AMBER: amber}
    assert counts == {name: COUNT_LIMIT if name == cls else 0 for name in counts}

    shapes = [ReferenceObject(label=obj.label, component=index + 1, tainted=False, xmin=obj.xmin,
                              ymin=0, xmax=obj.xmin, ymax=0, area=1, sum_x=0, sum_y=0, sum_xx=0,
                              sum_yy=0, sum_xy=0, cls=cls, end_column=obj.xmin)
              for index, obj in enumerate(objects)]
    kept, truncated = store(shapes, 512)
    assert len(kept) == 512
    assert truncated == {name: COUNT_LIMIT if name == cls else 0 for name in counts}
