from dataclasses import dataclass, replace

import numpy as np

from cases import spectra

FULL_WIDTH = 3840
FULL_HEIGHT = 2160
CLIP = 4095

# the saturated edge of a lamp sits just above the default core threshold
EDGE = 4200.0

# band of the default priority registers, as a fraction of the full height
BAND_TOP = 960 / FULL_HEIGHT
BAND_BOTTOM = 1200 / FULL_HEIGHT

# peak and glare width ranges of a lamp by class
GLOW = {
    "white": (3.0e4, 2.0e5, 1.5, 4.0),
    "red": (1.0e4, 6.0e4, 1.2, 3.0),
    "amber": (1.0e4, 8.0e4, 1.2, 3.5),
}

# emitters by source kind, or by class for the kinds not listed
EMITTER_MIX = {
    "headlight": (("white_led", 0.7), ("halogen", 0.3)),
    "reversing": (("white_led", 0.6), ("halogen", 0.4)),
    "streetlight": (("neutral_led", 1.0),),
    "taillight": (("red_led", 0.6), ("red_lens", 0.4)),
    "turn_signal": (("amber_led", 0.8), ("amber_lens", 0.2)),
    "sodium": (("high_pressure_sodium", 0.75), ("low_pressure_sodium", 0.25)),
    "white": (("white_led", 0.6), ("halogen", 0.3), ("neutral_led", 0.1)),
    "red": (("red_led", 0.6), ("red_lens", 0.4)),
    "amber": (("amber_led", 0.5), ("high_pressure_sodium", 0.3), ("low_pressure_sodium", 0.1),
              ("amber_lens", 0.1)),
}


@dataclass(frozen=True)
class Source:
    kind: str
    cls: str
    x: float
    y: float
    radius: float
    points: tuple = ()
    tag: str = ""
    peak: float = 0.0
    width: float = 0.0
    ratio: float = 0.0
    emitter: str = ""
    expect: str = ""

    def core_points(self):
        if self.points:
            return self.points
        return ((self.y, self.x),)


@dataclass
class _Lamp:
    source: Source
    segments: list
    extent: float


class _Camera:
    # 50 degree field of view over 3840 pixels, lens 1.3 m above the road; a smaller frame
    # keeps the pixel pitch and sees a centred crop
    def __init__(self, width, height):
        self.focal = 4117.0
        self.centre = width / 2.0
        self.horizon = 0.48 * height
        self.mount = 1.3

    def project(self, lateral, elevation, distance):
        x = self.centre + self.focal * lateral / distance
        y = self.horizon + self.focal * (self.mount - elevation) / distance
        return x, y

    def size(self, metres, distance):
        return self.focal * metres / distance


class _Scene:
    def __init__(self, width, height, seed, kind, legacy=False):
        if width < 16 or height < 8 or width % 4:
            raise ValueError(f"frame {width}x{height} is not a valid active size")
        self.width = width
        self.height = height
        self.legacy = legacy
        self.rng = np.random.default_rng([SEED_INDEX[kind], seed])
        self.camera = _Camera(width, height)
        self.lamps = []
        self.washes = []
        self.base = self.rng.uniform(40.0, 80.0)
        self.road = self.rng.uniform(0.0, 120.0)

    def washed(self, x, y):
        return any(abs(y - wy) < 2.5 * sy and abs(x - wx) < 2.5 * sx
                   for wy, wx, sy, sx, _, _ in self.washes)

    def inside(self, x, y, margin=0.0):
        return margin <= x < self.width - margin and margin <= y < self.height - margin

    def emitter(self, kind, cls):
        mix = EMITTER_MIX.get(kind, EMITTER_MIX[cls])
        pick = self.rng.random()
        for emitter, share in mix:
            pick -= share
            if pick < 0:
                return emitter
        return mix[-1][0]

    def shape(self, kind, cls, points, radius, tag="", peak=None, width=None, expect=""):
        rng = self.rng
        emitter = ""
        if self.legacy:
            ratio = rng.uniform(0.28, 0.40) if cls == "white" else rng.uniform(0.85, 0.95)
        else:
            emitter = self.emitter(kind, cls)
            ratio = spectra.ratio(emitter, rng.uniform())
        low_peak, high_peak, low_width, high_width = GLOW[cls]
        peak = rng.uniform(low_peak, high_peak) if peak is None else peak
        width = rng.uniform(low_width, high_width) if width is None else width
        points = tuple((float(y), float(x)) for y, x in points)
        cy = float(np.mean([p[0] for p in points]))
        cx = float(np.mean([p[1] for p in points]))
        core = points if len(points) > 1 else ()
        source = Source(kind, cls, cx, cy, float(radius), core, tag,
                        float(peak), float(width), float(ratio), emitter, expect)
        if len(points) == 1:
            segments = [(points[0], points[0])]
        else:
            segments = list(zip(points[:-1], points[1:]))
        extent = max(np.hypot(py - cy, px - cx) for py, px in points) + radius
        return _Lamp(source, segments, extent)

    def lamp(self, kind, cls, x, y, radius, tag="", expect="", **glow):
        return self.shape(kind, cls, [(y, x)], radius, tag, expect=expect, **glow)

    def wash(self, x, y, sigma_x, sigma_y, level, ratio):
        # unsaturated light on the road, part of the background and never a source
        self.washes.append((float(y), float(x), float(sigma_y), float(sigma_x), float(level),
                            float(ratio)))

    def fits(self, lamps):
        # keep the cores of separate objects apart, halos may still overlap
        for lamp in lamps:
            source = lamp.source
            for py, px in source.core_points():
                if not self.inside(px, py, source.radius + 1):
                    return False
            for other in self.lamps:
                gap = np.hypot(source.x - other.source.x, source.y - other.source.y)
                gap -= lamp.extent + other.extent
                if gap < 2.0 * (source.width + other.source.width) + 4.0:
                    return False
        return True

    def commit(self, lamps):
        self.lamps.extend(lamps)
        return [lamp.source for lamp in lamps]

    def place(self, make, tries=40):
        for _ in range(tries):
            lamps = make()
            if lamps and self.fits(lamps):
                return self.commit(lamps)
        return []

    def render(self, cfa_phase=0):
        height, width = self.height, self.width
        rows = np.arange(height, dtype=np.float32)[:, None]
        clear = np.full((height, width), self.base, dtype=np.float32)
        road = np.clip((rows - self.camera.horizon) / (height - self.camera.horizon), 0.0, 1.0)
        clear += (self.road * road * road).astype(np.float32)
        red = 0.5 * clear

        for y, x, sigma_y, sigma_x, level, ratio in self.washes:
            window, glow = _wash_intensity(y, x, sigma_y, sigma_x, level, width, height)
            if window is not None:
                clear[window] += glow
                red[window] += ratio * glow

        for lamp in self.lamps:
            intensity, window = _lamp_intensity(lamp, width, height)
            if intensity is None:
                continue
            clear[window] += intensity
            red[window] += lamp.source.ratio * intensity

        red_site = np.zeros((height, width), dtype=bool)
        red_site[cfa_phase >> 1 & 1::2, cfa_phase & 1::2] = True
        signal = np.where(red_site, red, clear)

        # read noise and shot noise at about four electrons per count
        sigma = np.sqrt(25.0 + np.minimum(signal, CLIP) / 4.0)
        noisy = signal + sigma * self.rng.standard_normal(signal.shape, dtype=np.float32)
        return np.clip(np.rint(noisy), 0, CLIP).astype(np.uint16)


def _lamp_intensity(lamp, width, height):
    source = lamp.source
    reach = source.radius + 31.4 * source.width
    ys = [p[0] for seg in lamp.segments for p in seg]
    xs = [p[1] for seg in lamp.segments for p in seg]
    top = max(int(np.floor(min(ys) - reach)), 0)
    bottom = min(int(np.ceil(max(ys) + reach)) + 1, height)
    left = max(int(np.floor(min(xs) - reach)), 0)
    right = min(int(np.ceil(max(xs) + reach)) + 1, width)
    if top >= bottom or left >= right:
        return None, None

    yy = np.arange(top, bottom, dtype=np.float32)[:, None]
    xx = np.arange(left, right, dtype=np.float32)[None, :]
    distance = np.full((bottom - top, right - left), np.inf, dtype=np.float32)
    for (y0, x0), (y1, x1) in lamp.segments:
        dy, dx = y1 - y0, x1 - x0
        length = dy * dy + dx * dx
        if length == 0:
            along = np.float32(0)
        else:
            along = np.clip(((yy - y0) * dy + (xx - x0) * dx) / length, 0.0, 1.0)
        distance = np.minimum(distance, np.hypot(yy - (y0 + along * dy), xx - (x0 + along * dx)))
    d = distance - source.radius

    # glare wing outside the core, steepening exponential inside it up to the lamp's peak
    w = source.width
    outside = EDGE / np.square(1.0 + np.maximum(d, 0.0) / w)
    inside = np.minimum(EDGE * np.exp(np.minimum(-2.0 * d / w, 40.0)), source.peak)
    intensity = np.where(d > 0, outside, inside)
    intensity[intensity < 4.0] = 0.0
    return intensity.astype(np.float32), (slice(top, bottom), slice(left, right))


def _wash_intensity(y, x, sigma_y, sigma_x, level, width, height):
    top = max(int(np.floor(y - 3 * sigma_y)), 0)
    bottom = min(int(np.ceil(y + 3 * sigma_y)) + 1, height)
    left = max(int(np.floor(x - 3 * sigma_x)), 0)
    right = min(int(np.ceil(x + 3 * sigma_x)) + 1, width)
    if top >= bottom or left >= right:
        return None, None
    yy = np.arange(top, bottom, dtype=np.float32)[:, None]
    xx = np.arange(left, right, dtype=np.float32)[None, :]
    glow = level * np.exp(-0.5 * (np.square((yy - y) / sigma_y) + np.square((xx - x) / sigma_x)))
    return (slice(top, bottom), slice(left, right)), glow.astype(np.float32)


def _vehicle(scene, lateral, distance, cls):
    cam = scene.camera
    rng = scene.rng
    lateral = rng.uniform(*lateral)
    distance = rng.uniform(*distance)
    if cls == "white":
        elevation, half = 0.65, rng.uniform(0.65, 0.80)
        bloom = rng.uniform(1.4, 3.0)
        kind = "headlight"
    else:
        elevation, half = 0.95, rng.uniform(0.60, 0.75)
        bloom = rng.uniform(1.2, 2.2)
        kind = "taillight"
    radius = max(cam.size(0.09 * bloom, distance), 1.2)
    lamps = []
    for side in (-1.0, 1.0):
        x, y = cam.project(lateral + side * half, elevation, distance)
        lamps.append(scene.lamp(kind, cls, x, y, radius))
    return lamps


def _vehicles(scene, count, lateral, distance, cls):
    for _ in range(count):
        pick = cls if isinstance(cls, str) else ("white" if scene.rng.random() < cls else "red")
        scene.place(lambda: _vehicle(scene, lateral, distance, pick))


def _area_scale(scene):
    return scene.width * scene.height / (FULL_WIDTH * FULL_HEIGHT)


def _count(scene, full_count, minimum=1):
    return max(int(round(full_count * _area_scale(scene))), minimum)


def _pairs(scene):
    _vehicles(scene, _count(scene, 10, 3), (-12.0, -2.5), (25.0, 350.0), "white")
    _vehicles(scene, _count(scene, 8, 2), (-2.0, 9.0), (15.0, 250.0), "red")


def _bloom(scene):
    # close lamps whose bloom covers most of the gap between the two lamps of a vehicle
    rng = scene.rng
    cam = scene.camera

    def bloomed():
        distance = rng.uniform(25.0, 120.0)
        lateral = rng.uniform(-9.0, 6.0)
        half = rng.uniform(0.55, 0.75)
        radius = cam.size(2 * half, distance) * rng.uniform(0.30, 0.60)
        cls = "white" if rng.random() < 0.6 else "red"
        elevation = 0.65 if cls == "white" else 0.95
        lamps = []
        for side in (-1.0, 1.0):
            x, y = cam.project(lateral + side * half, elevation, distance)
            lamps.append(scene.lamp("bloom", cls, x, y, radius))
        return lamps

    for _ in range(_count(scene, 6, 2)):
        scene.place(bloomed)
    _vehicles(scene, _count(scene, 4, 1), (-10.0, 10.0), (80.0, 300.0), 0.5)


def _guide(scene, cls, x, y, span, depth, thickness, arms):
    # light guide with its arms rising from a rounded bottom, so the parts join lower down
    top = y - depth
    pitch = span / arms
    points = [(top, x - span / 2)]
    for arm in range(arms):
        left = x - span / 2 + arm * pitch
        for i in range(7):
            angle = np.pi * i / 6
            points.append((y + np.sin(angle) * pitch * 0.5, left + (1 - np.cos(angle)) * pitch / 2))
        points.append((top, left + pitch))
        if arm < arms - 1:
            points.append((y, left + pitch))
    peak = scene.rng.uniform(2.0e4, 1.0e5)
    width = scene.rng.uniform(1.5, 3.0)
    return scene.shape("guide", cls, points, thickness, peak=peak, width=width)


def _u_merge(scene):
    rng = scene.rng
    cam = scene.camera

    def guide():
        distance = rng.uniform(10.0, 45.0)
        lateral = rng.uniform(-8.0, 6.0)
        cls = "white" if rng.random() < 0.6 else "red"
        x, y = cam.project(lateral, 0.75, distance)
        span = cam.size(rng.uniform(0.25, 0.45), distance)
        depth = span * rng.uniform(0.5, 1.0)
        thickness = max(cam.size(0.025, distance), 1.8)
        arms = 1 if rng.random() < 0.7 else 3
        return [_guide(scene, cls, x, y, span, depth, thickness, arms)]

    for _ in range(_count(scene, 12, 3)):
        scene.place(guide)
    _vehicles(scene, _count(scene, 4, 1), (-8.0, 8.0), (40.0, 200.0), 0.5)


def _distant(scene):
    _vehicles(scene, _count(scene, 40, 8), (-40.0, 40.0), (250.0, 400.0), 0.55)


def _traffic(scene):
    rng = scene.rng
    cam = scene.camera

    def streetlight():
        side = -1.0 if rng.random() < 0.5 else 1.0
        distance = rng.uniform(20.0, 180.0)
        x, y = cam.project(side * rng.uniform(6.0, 14.0), rng.uniform(8.0, 10.0), distance)
        radius = max(cam.size(0.25 * rng.uniform(0.8, 1.6), distance), 1.2)
        return [scene.lamp("streetlight", "white", x, y, radius)]

    _vehicles(scene, _count(scene, 6, 2), (-10.0, -2.5), (20.0, 300.0), "white")
    _vehicles(scene, _count(scene, 6, 2), (-2.0, 8.0), (12.0, 200.0), "red")
    for _ in range(_count(scene, 14, 3)):
        scene.place(streetlight)


def _grid(scene, count, top, bottom, margin):
    # one source per cell in random order, so sources never share a cell
    height = bottom - top
    width = scene.width - 2 * margin
    rows = max(int(np.ceil(np.sqrt(count * height / width))), 1)
    cols = int(np.ceil(count / rows))
    pitch_x = width / cols
    pitch_y = height / rows
    cells = scene.rng.permutation(rows * cols)[:count]
    centres = [(margin + (c + 0.5) * pitch_x, top + (r + 0.5) * pitch_y)
               for r, c in (divmod(int(cell), cols) for cell in cells)]
    return centres, min(pitch_x, pitch_y)


def _city(scene, count, top, bottom, red_share, amber_share=0.0):
    rng = scene.rng
    centres, pitch = _grid(scene, count, top, bottom, 4)
    for x, y in centres:
        cls = _class_of(rng, (("red", red_share), ("amber", amber_share), ("white", 1.0)))
        radius = min(rng.uniform(2.2, 6.0), max(pitch / 6.0, 2.0))
        lamp = scene.lamp("city", cls, x + rng.uniform(-0.15, 0.15) * pitch,
                          y + rng.uniform(-0.15, 0.15) * pitch, radius)
        lamp.source = replace(lamp.source, width=min(lamp.source.width, pitch / 10.0))
        scene.commit([lamp])


def _crowd(scene):
    # city lights above the band, an oncoming pair inside it and more lamps below
    height = scene.height
    band_top = int(round(BAND_TOP * height))
    band_bottom = int(round(BAND_BOTTOM * height))
    if scene.legacy:
        _city(scene, 540, 4, band_top - 4, 0.25)
        _city(scene, 58, band_bottom + 8, height - 4, 0.5)
    else:
        _city(scene, 540, 4, band_top - 4, 0.2, 0.2)
        _city(scene, 58, band_bottom + 8, height - 4, 0.35, 0.2)

    centre = (band_top + band_bottom) / 2
    separation = min(0.05 * scene.width, band_bottom - band_top)
    radius = max(min(0.18 * separation, 10.0), 2.5)
    x = scene.width * scene.rng.uniform(0.3, 0.7)
    scene.commit([scene.lamp("headlight", "white", x + side * separation, centre, radius,
                             tag="band_pair") for side in (-0.5, 0.5)])


def _overflow(scene):
    # a field of small glints, more than the 2046 labels of one frame
    count = 2300
    centres, pitch = _grid(scene, count, 4, scene.height - 4, 4)
    if pitch < 7.0:
        raise ValueError(f"frame {scene.width}x{scene.height} too small for {count} glints")
    jitter = min(0.2 * pitch, (pitch - 8.0) / 2) if pitch > 8.0 else 0.0
    rng = scene.rng
    shares = (("white", 0.7), ("red", 1.0)) if scene.legacy else (
        ("white", 0.55), ("red", 0.25), ("amber", 1.0))
    for x, y in centres:
        cls = _class_of(rng, shares)
        x = np.floor(x + rng.uniform(-jitter, jitter))
        y = np.floor(y + rng.uniform(-jitter, jitter))
        scene.commit([scene.shape("glint", cls, [(y, x)], 2.3, width=rng.uniform(0.8, 1.2))])


def _class_of(rng, shares):
    pick = rng.random()
    for cls, share in shares:
        pick -= share
        if pick < 0:
            return cls
    return shares[-1][0]


def _signal_group(scene, lateral, distance, front):
    # a vehicle's lamp pair with the turn signals and reversing lamps that are lit, every
    # lamp of the group expecting the class of the pair when their blooms join
    cam = scene.camera
    rng = scene.rng
    lateral = rng.uniform(*lateral)
    distance = rng.uniform(*distance)
    if front:
        main, kind, elevation, half = "white", "headlight", 0.65, rng.uniform(0.65, 0.80)
        bloom = rng.uniform(1.4, 3.0)
    else:
        main, kind, elevation, half = "red", "taillight", 0.95, rng.uniform(0.60, 0.75)
        bloom = rng.uniform(1.2, 2.2)
    radius = max(cam.size(0.09 * bloom, distance), 1.2)
    signal_radius = max(cam.size(0.06 * rng.uniform(1.0, 2.0), distance), 1.2)
    lit = rng.random()
    signals = (-1.0, 1.0) if lit < 0.15 else ((rng.choice((-1.0, 1.0)),) if lit < 0.75 else ())
    offset = rng.uniform(0.08, 0.45)
    reversing = not front and rng.random() < 0.25

    lamps = []
    for side in (-1.0, 1.0):
        x, y = cam.project(lateral + side * half, elevation, distance)
        lamps.append(scene.lamp(kind, main, x, y, radius, expect=main))
        if side in signals:
            x, y = cam.project(lateral + side * (half + offset), elevation - 0.05, distance)
            lamps.append(scene.lamp("turn_signal", "amber", x, y, signal_radius, expect=main))
        if reversing and side > 0:
            x, y = cam.project(lateral + side * (half - offset), elevation - 0.05, distance)
            lamps.append(scene.lamp("reversing", "white", x, y, signal_radius, expect=main))
    return lamps


def _signal_groups(scene, count, lateral, distance, front):
    for _ in range(count):
        scene.place(lambda: _signal_group(scene, lateral, distance, front))


def _signals(scene):
    # oncoming and leading vehicles with turn signals, hazard lights and reversing lamps
    _signal_groups(scene, _count(scene, 9, 2), (-12.0, -2.5), (15.0, 250.0), True)
    _signal_groups(scene, _count(scene, 9, 2), (-2.0, 9.0), (10.0, 200.0), False)


def _sodium(scene):
    # two rows of sodium lamps above the road, their reflections on it and traffic below
    rng = scene.rng
    cam = scene.camera
    spacing = rng.uniform(25.0, 40.0)
    for side in (-1.0, 1.0):
        lateral = side * rng.uniform(6.0, 10.0)
        elevation = rng.uniform(8.0, 10.0)
        for distance in np.arange(rng.uniform(15.0, 15.0 + spacing), 320.0, spacing):
            x, y = cam.project(lateral, elevation, distance)
            radius = max(cam.size(0.25 * rng.uniform(0.8, 1.6), distance), 1.2)
            placed = scene.place(lambda: [scene.lamp("sodium", "amber", x, y, radius)], tries=1)
            if placed:
                rx, ry = cam.project(lateral * 0.9, -elevation, distance)
                sigma = max(cam.size(0.8, distance), 2.0)
                scene.wash(rx, ry, sigma, 4.0 * sigma, rng.uniform(100.0, 450.0),
                           placed[0].ratio)
    _signal_groups(scene, _count(scene, 6, 2), (-2.0, 8.0), (10.0, 150.0), False)
    _signal_groups(scene, _count(scene, 4, 1), (-12.0, -2.5), (20.0, 250.0), True)


def _hard(scene):
    # taillights on a brightly lit road, and distant lamps whose halo has a few pixels
    rng = scene.rng
    cam = scene.camera

    def lit_pair():
        distance = rng.uniform(15.0, 80.0)
        lateral = rng.uniform(-2.0, 6.0)
        half = rng.uniform(0.60, 0.75)
        radius = max(cam.size(0.09 * rng.uniform(1.2, 2.2), distance), 1.5)
        lamps = []
        for side in (-1.0, 1.0):
            x, y = cam.project(lateral + side * half, 0.95, distance)
            lamps.append(scene.lamp("taillight", "red", x, y, radius, tag="lit_road"))
        return lamps

    for _ in range(_count(scene, 6, 1)):
        level = rng.uniform(300.0, 600.0)
        ratio = spectra.ratio(scene.emitter("sodium", "amber"), rng.uniform())
        for source in scene.place(lit_pair):
            sigma = min(max(3.0 * source.radius, 12.0), 40.0)
            scene.wash(source.x, source.y, sigma, sigma, level, ratio)

    def small():
        cls = _class_of(rng, (("white", 0.4), ("red", 0.3), ("amber", 0.3)))
        distance = rng.uniform(150.0, 400.0)
        x, y = cam.project(rng.uniform(-30.0, 30.0), rng.uniform(0.5, 1.0), distance)
        if scene.washed(x, y):
            return []
        return [scene.lamp("small_halo", cls, x, y, rng.uniform(2.0, 2.4), tag="small_halo",
                           width=rng.uniform(0.02, 0.05))]

    for _ in range(_count(scene, 30, 4)):
        scene.place(small)


SCENES = {
    "pairs": _pairs,
    "bloom": _bloom,
    "u_merge": _u_merge,
    "distant": _distant,
    "crowd": _crowd,
    "overflow": _overflow,
    "traffic": _traffic,
    "signals": _signals,
    "sodium": _sodium,
    "hard": _hard,
}

RELEASES = {
    "1.0": ("pairs", "bloom", "u_merge", "distant", "crowd", "overflow", "traffic"),
    "1.1": tuple(SCENES),
}

# release 1.0 seeded each scene by its place among the names of that release
SEED_INDEX = {name: index for index, name in enumerate(sorted(RELEASES["1.0"]))}
SEED_INDEX.update({name: len(SEED_INDEX) + index
                   for index, name in enumerate(n for n in SCENES if n not in SEED_INDEX)})


def scene_names(release="1.1"):
    return list(RELEASES[release])


def build_scene(name, seed, width=FULL_WIDTH, height=FULL_HEIGHT, cfa_phase=0, release="1.1"):
    if release not in RELEASES:
        raise KeyError(f"unknown release {release!r}, expected one of {list(RELEASES)}")
    if name not in RELEASES[release]:
        raise KeyError(f"unknown scene {name!r}, expected one of {scene_names(release)}")
    scene = _Scene(width, height, seed, name, legacy=release == "1.0")
    SCENES[name](scene)
    raw = scene.render(cfa_phase)
    return raw, [lamp.source for lamp in scene.lamps]
