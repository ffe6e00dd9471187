import numpy as np
import pytest

from cases import spectra
from cases.scenes import build_scene, scene_names
from support import red_sites, run, run_and_check, scene, scaled_band

SMALL = (640, 360)


@pytest.mark.parametrize("name", scene_names())
def test_scene_builds_and_repeats(name):
    size = (480, 272) if name == "overflow" else SMALL
    raw, sources = build_scene(name, 11, *size)
    assert raw.dtype == np.uint16 and raw.shape == size[::-1]
    assert raw.max() <= 4095
    again, same = build_scene(name, 11, *size)
    assert np.array_equal(raw, again) and sources == same
    other, _ = build_scene(name, 12, *size)
    assert not np.array_equal(raw, other)
    assert sources and {source.cls for source in sources} <= {"white", "red", "amber"}


def test_unknown_scene_and_small_frames_are_refused():
    with pytest.raises(KeyError):
        build_scene("fog", 1, *SMALL)
    with pytest.raises(ValueError):
        build_scene("overflow", 1, 320, 180)


def test_source_colours():
    # the red share of every source lies in the range of its emitter, and its class is the
    # emitter's
    ranges = {emitter: spectra.ratio_range(emitter) for emitter in spectra.EMITTERS}
    for name in scene_names():
        _, sources = build_scene(name, 3, *((480, 272) if name == "overflow" else SMALL))
        for source in sources:
            low, high = ranges[source.emitter]
            assert low - 1e-9 <= source.ratio <= high + 1e-9, source
            assert source.cls == spectra.EMITTERS[source.emitter][1], source
            assert source.radius > 0 and source.width > 0


def test_mosaic_and_halo_ratio():
    # red sites carry the red share of the halo, clear sites the clear value
    raw, sources = build_scene("bloom", 1, 1280, 720)
    sites = red_sites(*raw.shape)
    ys, xs = np.indices(raw.shape)
    checked = 0
    for source in sources:
        if source.radius < 4:
            continue
        distance = np.hypot(ys - source.y, xs - source.x) - source.radius
        core = distance < -1
        assert (raw[core & ~sites] == 4095).all()
        ring = (distance > 1.0) & (distance < 2.0)
        clear = raw[ring & ~sites].astype(float).mean()
        red = raw[ring & sites].astype(float).mean()
        assert abs(red / clear - source.ratio) < 0.1, (source, red / clear)
        checked += 1
    assert checked >= 2


def test_cfa_phase_moves_red_sites():
    raw0, sources = build_scene("bloom", 1, 1280, 720, cfa_phase=0)
    raw3, _ = build_scene("bloom", 1, 1280, 720, cfa_phase=3)
    big = max((s for s in sources if s.cls == "white"), key=lambda s: s.radius)
    y, x = int(big.y) & ~1, int(big.x) & ~1
    top = (y - int(big.radius) - 10) & ~1
    window = (slice(top, top + 8), slice(x - 4, x + 4))
    assert raw0[window][0::2, 0::2].mean() < 0.6 * raw0[window][0::2, 1::2].mean()
    assert raw3[window][1::2, 1::2].mean() < 0.6 * raw3[window][1::2, 0::2].mean()


def test_crowd_layout():
    raw, sources = build_scene("crowd", 2, 1280, 720)
    top, bottom = scaled_band(720)
    assert len(sources) == 600
    pair = [source for source in sources if source.tag == "band_pair"]
    assert len(pair) == 2 and all(top <= s.y - s.radius and s.y + s.radius <= bottom for s in pair)
    above = [source for source in sources if source.y + source.radius < top]
    assert len(above) == 540


def test_overflow_scene_gives_every_glint_a_label():
    # more glints than labels, but each set frees its labels 16 rows after it ends
    raw, _, regs = scene("overflow", 1, 480, 272)
    result, ref = run_and_check(raw, regs)
    assert not result.label_overflow and result.tainted_count == 0
    assert result.labels_given == ref.labels_needed > 2046
    assert result.untainted_count == ref.count
