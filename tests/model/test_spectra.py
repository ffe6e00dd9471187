import numpy as np

from cases import spectra


def test_a_narrow_line_reads_the_red_response():
    line = spectra.gaussian(600.0, 0.5)
    red, clear = spectra.responses()
    at_line = red[np.argmin(abs(spectra.WAVELENGTH - 600.0))] / clear[np.argmin(
        abs(spectra.WAVELENGTH - 600.0))]
    assert abs(spectra.red_fraction(line) - at_line) < 1e-3
    assert abs(spectra.red_fraction(spectra.gaussian(595.0, 0.5)) - 0.5) < 1e-3


def test_red_edge_width():
    red, clear = spectra.responses()
    fraction = red / clear
    ten = spectra.WAVELENGTH[np.argmin(abs(fraction - 0.1))]
    ninety = spectra.WAVELENGTH[np.argmin(abs(fraction - 0.9))]
    assert abs(ninety - ten - spectra.RED_WIDTH) < 0.2


def test_classes_in_order_of_red_fraction():
    ranges = {kind: spectra.ratio_range(kind) for kind in spectra.EMITTERS}
    assert ranges["white_led"][1] < ranges["halogen"][0] < ranges["amber_lens"][0]
    assert ranges["amber_lens"][1] < min(ranges["red_led"][0], ranges["red_lens"][0])
    assert ranges["low_pressure_sodium"][1] < ranges["high_pressure_sodium"][0]
    assert ranges["high_pressure_sodium"][1] < ranges["halogen"][0]


def test_broadband_order_survives_a_moved_edge_and_the_lines_do_not():
    broadband = ["white_led", "neutral_led", "halogen", "amber_lens", "red_lens"]
    for shift in (-spectra.EDGE_SHIFT, spectra.EDGE_SHIFT):
        order = spectra.source_order(spectra.RED_EDGE + shift)
        assert [kind for kind in order if kind in broadband] == broadband
    orders = [spectra.source_order(spectra.RED_EDGE + shift)
              for shift in (0.0, -spectra.EDGE_SHIFT, spectra.EDGE_SHIFT)]
    assert not spectra.order_holds(orders)
    assert spectra.order_holds([orders[0], list(orders[0])])


def test_ratio_follows_the_parameter():
    assert spectra.ratio("amber_led", 0.0) < spectra.ratio("amber_led", 1.0)
    low, high = spectra.ratio_range("amber_led")
    assert abs(spectra.ratio("amber_led", 0.0) - low) < 1e-9
    assert abs(spectra.ratio("amber_led", 1.0) - high) < 1e-9


def test_background_pulls_the_origin_slope_and_not_the_centred_one():
    red, clear = spectra.halo_sums(0.95, background=400.0, background_ratio=0.4)
    origin, _ = spectra.slope_and_fit(red, clear)
    centred, _ = spectra.slope_and_fit(red, clear, centred=True)
    assert origin < 0.88 and abs(centred - 0.95) < 0.03
