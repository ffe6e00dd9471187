import hashlib

import pytest

from cases.scenes import build_scene
from classify_run import (Thresholds, agreement, classify_means, classify_origin, evaluate,
                          mantissas, score_scene, shares, tune)

LIMITS = Thresholds(181, 107, 127, 176)


def sums(pixels):
    return (len(pixels), sum(r for r, _ in pixels), sum(c for _, c in pixels),
            sum(r * c for r, c in pixels), sum(c * c for _, c in pixels),
            sum(r * r for r, _ in pixels))


def origin(pixels, limits=LIMITS, min_halo=8):
    count, _, _, sum_rc, sum_cc, sum_rr = sums(pixels)
    return classify_origin(count, sum_rc, sum_cc, sum_rr, limits, min_halo)


def means(pixels, limits=LIMITS, min_halo=8):
    return classify_means(*sums(pixels), limits, min_halo)


def test_halos_of_zero_one_and_two_pixels():
    assert origin([]) == ("white", True)
    assert means([]) == ("white", True)
    assert origin([(300, 300)]) == ("red", True)
    assert means([(300, 300)]) == ("white", True)

    # two pixels at a red fraction of 0.246 through the origin and 0.6 about the means
    two = [(72, 300), (78, 310)]
    assert origin(two) == ("white", True)
    assert means(two, Thresholds(181, 100, 160, 200)) == ("amber", True)


def test_lit_road_taillight_with_its_first_ring_dropped():
    pixels = [(812, 950)] * 24 + [(327, 450)] * 32
    count, _, _, sum_rc, sum_cc, _ = sums(pixels)
    assert abs(sum_rc / sum_cc - 0.825) < 0.001
    assert origin(pixels, Thresholds(220, 107, 127, 176))[0] == "white"
    assert origin(pixels)[0] == "red"


def test_zero_denominator_and_failed_fit():
    assert origin([(500, 0)] * 10) == ("white", True)

    # slope 0.45 inside the window, R spread so far that the fit fails
    spread = [(50, 500), (400, 500)] * 10
    assert origin(spread) == ("white", True)
    assert origin(spread, Thresholds(181, 107, 127, 0)) == ("amber", False)
    assert origin([(225, 500)] * 10) == ("amber", False)


def test_mantissas_fit_eighteen_bits():
    big = 4095 * 4095 * 8_294_400
    a, b, c = mantissas(big // 2, big, big // 3)
    assert max(a, b, c) < 1 << 18 and b >= 1 << 17
    assert mantissas(5, 7, 9) == (5, 7, 9)


def test_agreement_check_finds_a_wrong_class():
    scene = score_scene("signals", 1, 640, 360, limits=LIMITS)
    judged = evaluate([scene], LIMITS)
    assert agreement(judged, LIMITS) == []
    row = next(row for row in scene["sources"] if "lost" not in row)
    row["model_cls"] = "red" if row["model_cls"] != "red" else "white"
    assert len(agreement(evaluate([scene], LIMITS), LIMITS)) >= 1


def test_tuning_separates_three_classes():
    rows = []
    for want, ratio in (("white", 0.25), ("amber", 0.45), ("red", 0.9)):
        for step in range(20):
            value = ratio + 0.002 * step
            pixels = [(round(value * c), c) for c in (300, 600, 900)]
            count, sum_r, sum_c, sum_rc, sum_cc, sum_rr = sums(pixels)
            rows.append({"want": want, "cls": want, "count": count, "sum_r": sum_r,
                         "sum_c": sum_c, "sum_rc": sum_rc, "sum_cc": sum_cc, "sum_rr": sum_rr})
    scenes = [{"scene": "pairs", "min_halo": 1, "sources": rows}]
    limits = tune(scenes)
    assert shares(evaluate(scenes, limits))["all"] == (60, 60)
    assert shares(evaluate(scenes, Thresholds(154, 0, 0, 0)))["all"] == (40, 60)


@pytest.mark.parametrize("name", ["pairs", "hard"])
def test_scoring_on_a_small_frame(name):
    scene = score_scene(name, 1, 1280, 720, limits=LIMITS)
    judged = evaluate([scene], LIMITS)
    rows = judged[0]["sources"]
    assert rows and all(row["correct"] == (row["cause"] is None) for row in rows)
    assert any(row["correct"] for row in rows)
    correct, total = shares(judged)["all"]
    assert total == len(rows) and correct == sum(row["correct"] for row in rows)


# frames of release 1.0's generator, seed 1
RELEASE_ONE_FRAMES = {
    "pairs": "77d596e51e5a2612",
    "bloom": "2ecc31f8f0bb3393",
    "u_merge": "0e41e05774dcdd68",
    "distant": "a45899e2a0ae96c5",
    "crowd": "5d2effa9842a6ce2",
    "overflow": "420dbe88fa567e16",
    "traffic": "81eca6a81bd6df82",
}


def frame_digest(name, release):
    size = (480, 272) if name == "overflow" else (640, 360)
    raw, _ = build_scene(name, 1, *size, release=release)
    return hashlib.sha256(raw.tobytes()).hexdigest()[:16]


@pytest.mark.parametrize("name", sorted(RELEASE_ONE_FRAMES))
def test_release_one_scenes_are_rebuilt_exactly(name):
    assert frame_digest(name, "1.0") == RELEASE_ONE_FRAMES[name]
    assert frame_digest(name, "1.1") != RELEASE_ONE_FRAMES[name]
