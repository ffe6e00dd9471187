from dataclasses import dataclass, replace

import numpy as np

FULL_WIDTH = 3840
FULL_HEIGHT = 2160
CLIP = 4095

# the saturated edge of a lamp sits just above the default core threshold
EDGE = 4200.0

# band of the default priority registers, as a fraction of the full height
BAND_TOP = 960 / FULL_HEIGHT
BAND_BOTTOM = 1200 / FULL_HEIGHT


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
    def __init__(self, width, height, seed, kind):
        if width < 16 or height < 8 or width % 4:
            raise ValueError(f"frame {width}x{height} is not a valid active size")
        self.width = width
        self.height = height
        self.rng = np.random.default_rng([sorted(SCENES).index(kind), seed])
        self.camera = _Camera(width, height)
        self.lamps = []
        self.base = self.rng.uniform(40.0, 80.0)
        self.road = self.rng.uniform(0.0, 120.0)

    def inside(self, x, y, margin=0.0):
        return margin <= x < self.width - margin and margin <= y < self.height - margin

    def shape(self, kind, cls, points, radius, tag="", peak=None, width=None):
        rng = self.rng
        if cls == "white":
            ratio = rng.uniform(0.28, 0.40)
            peak = rng.uniform(3.0e4, 2.0e5) if peak is None else peak
            width = rng.uniform(1.5, 4.0) if width is None else width
        else:
            ratio = rng.uniform(0.85, 0.95)
            peak = rng.uniform(1.0e4, 6.0e4) if peak is None else peak
            width = rng.uniform(1.2, 3.0) if width is None else width
        points = tuple((float(y), float(x)) for y, x in points)
        cy = float(np.mean([p[0] for p in points]))
        cx = float(np.mean([p[1] for p in points]))
        core = points if len(points) > 1 else ()
        source = Source(kind, cls, cx, cy, float(radius), core, tag,
                        float(peak), float(width), float(ratio))
        if len(points) == 1:
            segments = [(points[0], points[0])]
        else:
            segments = list(zip(points[:-1], points[1:]))
        extent = max(np.hypot(py - cy, px - cx) for py, px in points) + radius
        return _Lamp(source, segments, extent)

    def lamp(self, kind, cls, x, y, radius, tag=""):
        return self.shape(kind, cls, [(y, x)], radius, tag)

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


def _city(scene, count, top, bottom, red_share):
    rng = scene.rng
    centres, pitch = _grid(scene, count, top, bottom, 4)
    for x, y in centres:
        cls = "white" if rng.random() >= red_share else "red"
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
    _city(scene, 540, 4, band_top - 4, 0.25)
    _city(scene, 58, band_bottom + 8, height - 4, 0.5)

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
    for x, y in centres:
        cls = "white" if rng.random() < 0.7 else "red"
        x = np.floor(x + rng.uniform(-jitter, jitter))
        y = np.floor(y + rng.uniform(-jitter, jitter))
        scene.commit([scene.shape("glint", cls, [(y, x)], 2.3, width=rng.uniform(0.8, 1.2))])


SCENES = {
    "pairs": _pairs,
    "bloom": _bloom,
    "u_merge": _u_merge,
    "distant": _distant,
    "crowd": _crowd,
    "overflow": _overflow,
    "traffic": _traffic,
}


def scene_names():
    return list(SCENES)


def build_scene(name, seed, width=FULL_WIDTH, height=FULL_HEIGHT, cfa_phase=0):
    if name not in SCENES:
        raise KeyError(f"unknown scene {name!r}, expected one of {scene_names()}")
    scene = _Scene(width, height, seed, name)
    SCENES[name](scene)
    raw = scene.render(cfa_phase)
    return raw, [lamp.source for lamp in scene.lamps]
