import argparse
import sys

import numpy as np

# every figure of the sensor, the emitters and the halo below is assumed, none is measured
WAVELENGTH = np.arange(380.0, 780.05, 0.1)
RED_EDGE = 595.0
RED_WIDTH = 26.0
IR_CUT = 680.0
IR_WIDTH = 10.0
EDGE_SHIFT = 5.0

# ln 81 turns a 10 to 90% width into the scale of a logistic edge
TEN_NINETY = 2.0 * np.log(9.0)
SECOND_RADIATION = 1.4388e7

SAMPLES = 65


def edge(centre, width, rising=True):
    scale = width / TEN_NINETY
    sign = 1.0 if rising else -1.0
    return 1.0 / (1.0 + np.exp(-sign * (WAVELENGTH - centre) / scale))


def gaussian(centre, fwhm):
    return np.exp(-4.0 * np.log(2.0) * np.square((WAVELENGTH - centre) / fwhm))


def lorentzian(centre, fwhm):
    return 1.0 / (1.0 + np.square(2.0 * (WAVELENGTH - centre) / fwhm))


def planck(temperature):
    return WAVELENGTH ** -5.0 / np.expm1(SECOND_RADIATION / (WAVELENGTH * temperature))


def responses(red_edge=RED_EDGE):
    # clear is flat up to the IR cut and the red filter passes what clear passes above its edge
    clear = edge(IR_CUT, IR_WIDTH, rising=False)
    red = clear * edge(red_edge, RED_WIDTH)
    return red, clear


def red_fraction(spectrum, red_edge=RED_EDGE):
    red, clear = responses(red_edge)
    return float(np.sum(spectrum * red) / np.sum(spectrum * clear))


def lerp(low, high, u):
    return low + (high - low) * u


# emitters, each over one parameter u from 0 to 1

def white_led(u):
    # cool to neutral white: the phosphor moves to longer waves as the blue share falls
    pump = gaussian(450.0, 20.0)
    phosphor = gaussian(lerp(555.0, 570.0, u), 120.0)
    share = lerp(0.30, 0.22, u)
    return share * pump / pump.sum() + (1.0 - share) * phosphor / phosphor.sum()


def neutral_led(u):
    # 4000 K street lighting with a red phosphor
    pump = gaussian(450.0, 20.0)
    phosphor = gaussian(lerp(575.0, 590.0, u), 125.0)
    share = lerp(0.20, 0.15, u)
    return share * pump / pump.sum() + (1.0 - share) * phosphor / phosphor.sum()


def halogen(u):
    return planck(lerp(3200.0, 2900.0, u))


def amber_led(u):
    return gaussian(lerp(587.0, 597.0, u), 16.0)


def amber_lens(u):
    return planck(3000.0) * edge(lerp(565.0, 580.0, u), 20.0)


def low_pressure_sodium(u):
    return lorentzian(589.0, lerp(0.5, 1.5, u)) + 0.5 * lorentzian(589.6, lerp(0.5, 1.5, u))


def high_pressure_sodium(u):
    # pressure-broadened D lines with their self-reversed centre, and the weaker sodium lines
    wing = lerp(20.0, 40.0, u)
    band = lorentzian(589.3, wing) * (1.0 - 0.9 * gaussian(589.3, lerp(3.0, 8.0, u)))
    lines = (0.15 * gaussian(568.8, 2.0) + 0.12 * gaussian(615.8, 2.0)
             + 0.04 * gaussian(498.1, 2.0) + 0.03 * gaussian(515.0, 2.0))
    return band + lines


def red_led(u):
    return gaussian(lerp(615.0, 635.0, u), 18.0)


def red_lens(u):
    return planck(3000.0) * edge(lerp(600.0, 612.0, u), 15.0)


EMITTERS = {
    "white_led": (white_led, "white", "blue pump at 450 nm, phosphor peak 555 to 570 nm, "
                  "blue share 30 to 22%"),
    "neutral_led": (neutral_led, "white", "blue pump at 450 nm, phosphor peak 575 to 590 nm, "
                    "blue share 20 to 15%"),
    "halogen": (halogen, "white", "Planck at 3,200 to 2,900 K"),
    "amber_led": (amber_led, "amber", "Gaussian at 587 to 597 nm, 16 nm FWHM"),
    "amber_lens": (amber_lens, "amber", "Planck at 3,000 K behind a long-pass edge at 565 to "
                   "580 nm, 20 nm wide"),
    "low_pressure_sodium": (low_pressure_sodium, "amber", "589.0 and 589.6 nm lines, 0.5 to "
                            "1.5 nm wide"),
    "high_pressure_sodium": (high_pressure_sodium, "amber", "Lorentzian band at 589.3 nm, 20 to "
                             "40 nm wide, 90% reversal 3 to 8 nm wide, lines at 498, 515, 569 "
                             "and 616 nm"),
    "red_led": (red_led, "red", "Gaussian at 615 to 635 nm, 18 nm FWHM"),
    "red_lens": (red_lens, "red", "Planck at 3,000 K behind a long-pass edge at 600 to 612 nm, "
                 "15 nm wide"),
}


def fraction_curve(kind, red_edge=RED_EDGE):
    function = EMITTERS[kind][0]
    return np.array([red_fraction(function(u), red_edge)
                     for u in np.linspace(0.0, 1.0, SAMPLES)])


_CURVES = {}


def ratio(kind, u):
    # red fraction of a kind at parameter u, interpolated from the nominal sensor
    if kind not in _CURVES:
        _CURVES[kind] = fraction_curve(kind)
    return float(np.interp(u, np.linspace(0.0, 1.0, SAMPLES), _CURVES[kind]))


def ratio_range(kind, red_edge=RED_EDGE):
    curve = fraction_curve(kind, red_edge)
    return float(curve.min()), float(curve.max())


def source_order(red_edge=RED_EDGE):
    midpoints = {kind: np.mean(ratio_range(kind, red_edge)) for kind in EMITTERS}
    return sorted(midpoints, key=midpoints.get)


def order_holds(orders):
    return all(order == orders[0] for order in orders[1:])


def moved(order, other):
    # kinds whose place among the others differs between two orders
    return [kind for kind in order if order.index(kind) != other.index(kind)]


# halo of one source under the glow profile of the scene generator

GLOW_EDGE = 4200.0
HALO_FLOOR = 256
SATURATION = 4000
BACKGROUND_RATIO = 0.5


def halo_pixels(radius, width, rings=3):
    # intensity and count of the pixels at each ring distance outside a round core
    distance = np.arange(1, rings + 1, dtype=float)
    glow = GLOW_EDGE / np.square(1.0 + distance / width)
    count = np.round(2.0 * np.pi * (radius + distance - 0.5)).astype(int)
    return glow, np.maximum(count, 1)


def halo_sums(source_ratio, radius=3.0, width=2.0, background=60.0,
              background_ratio=BACKGROUND_RATIO, drop_rings=0, seed=1):
    rng = np.random.default_rng(seed)
    glow, count = halo_pixels(radius, width)
    clear = np.repeat(glow + background, count)
    red = np.repeat(source_ratio * glow + background_ratio * background, count)
    ring = np.repeat(np.arange(1, len(glow) + 1), count)

    # read and shot noise at about four electrons per count
    clear = clear + np.sqrt(25.0 + clear / 4.0) * rng.standard_normal(clear.shape)
    red = red + np.sqrt(25.0 + red / 4.0) * rng.standard_normal(red.shape)
    keep = (clear >= HALO_FLOOR) & (clear < SATURATION) & (ring > drop_rings)
    return red[keep], clear[keep]


def slope_and_fit(red, clear, centred=False):
    if len(clear) == 0:
        return None, None
    if centred:
        red = red - red.mean()
        clear = clear - clear.mean()
    rc = float(np.sum(red * clear))
    cc = float(np.sum(clear * clear))
    rr = float(np.sum(red * red))
    if cc == 0 or rr == 0:
        return None, None
    return rc / cc, rc * rc / (cc * rr)


HALO_CASES = [
    ("dark road", dict(background=60.0)),
    ("lit road", dict(background=400.0, background_ratio=0.4)),
    ("lit road, first ring dropped", dict(background=400.0, background_ratio=0.4, drop_rings=1)),
]


def derivation():
    rows = []
    for kind, (_, cls, parameters) in EMITTERS.items():
        low, high = ratio_range(kind)
        shifted = [ratio_range(kind, RED_EDGE + shift) for shift in (-EDGE_SHIFT, EDGE_SHIFT)]
        row = {"kind": kind, "class": cls, "parameters": parameters, "low": low, "high": high,
               "minus": shifted[0], "plus": shifted[1]}
        for name, case in HALO_CASES:
            for form in ("origin", "means"):
                slopes, fits = [], []
                for value in (low, high):
                    red, clear = halo_sums(value, **case)
                    slope, fit = slope_and_fit(red, clear, centred=form == "means")
                    slopes.append(slope)
                    fits.append(fit)
                row[name, form] = (slopes, fits)
        rows.append(row)
    return rows


def text_table(rows):
    lines = [f"{'kind':22} {'class':6} {'R/C':>13} {'edge -5 nm':>13} {'edge +5 nm':>13}"]
    for row in rows:
        lines.append(f"{row['kind']:22} {row['class']:6} {row['low']:6.3f}-{row['high']:.3f} "
                     f"{row['minus'][0]:6.3f}-{row['minus'][1]:.3f} "
                     f"{row['plus'][0]:6.3f}-{row['plus'][1]:.3f}")
    for name, _ in HALO_CASES:
        lines.append("")
        lines.append(f"halo on a {name}: slope and fit through the origin, then about the means")
        for row in rows:
            cells = []
            for form in ("origin", "means"):
                slopes, fits = row[name, form]
                cells.append(f"{slopes[0]:.3f}-{slopes[1]:.3f} fit {min(fits):.3f}")
            lines.append(f"  {row['kind']:22} {cells[0]:>24}   {cells[1]:>24}")
    lines.append("")
    nominal = source_order()
    lines.append(f"order at {RED_EDGE:.0f} nm: " + " < ".join(nominal))
    for shift in (-EDGE_SHIFT, EDGE_SHIFT):
        order = source_order(RED_EDGE + shift)
        change = ", ".join(moved(nominal, order)) or "none"
        lines.append(f"order at {RED_EDGE + shift:.0f} nm: " + " < ".join(order))
        lines.append(f"  moved: {change}")
    return "\n".join(lines)


def rst_table(rows):
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Source", "     - Class", "     - Emission (assumed)", "     - R/C",
             "     - Edge at 590 nm", "     - Edge at 600 nm",
             "     - Halo slope, dark road", "     - Halo slope, lit road"]
    for row in rows:
        dark = row["dark road", "origin"][0]
        lit = row["lit road", "origin"][0]
        lines += [f"   * - {row['kind'].replace('_', ' ')}", f"     - {row['class']}",
                  f"     - {row['parameters']}",
                  f"     - {row['low']:.2f} to {row['high']:.2f}",
                  f"     - {row['minus'][0]:.2f} to {row['minus'][1]:.2f}",
                  f"     - {row['plus'][0]:.2f} to {row['plus'][1]:.2f}",
                  f"     - {dark[0]:.2f} to {dark[1]:.2f}",
                  f"     - {lit[0]:.2f} to {lit[1]:.2f}"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="red fraction and halo slope of every source kind")
    parser.add_argument("--rst", action="store_true")
    args = parser.parse_args()
    rows = derivation()
    print(rst_table(rows) if args.rst else text_table(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
