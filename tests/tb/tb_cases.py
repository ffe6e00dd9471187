"""Testbench cases: raw frames and register settings for every case folder.

`python3 tb_cases.py NAME SRC` writes frame0.npy, frame1.npy, ..., regs.json and,
where the case has column offsets, coloff.npy into SRC. The Makefile then runs
`python3 -m lampmodel.tbcase` on them. Each directed case checks with the
model that it shows what it was built for and fails otherwise.
"""

import json
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
for path in (ROOT / "model", ROOT / "tests"):
    if str(path) not in sys.path:
        sys.path.insert(0, str(path))

from lampmodel import FrameState, Registers, process_frame  # noqa: E402

from cases import recycling  # noqa: E402
from cases.scenes import build_scene  # noqa: E402
from reference.sets import label_sets  # noqa: E402

BACKGROUND = 60
CORE = 4095
CORE_RED = 2000
FULL_HEIGHT = 2160

# directed frames: no gradient term and a core threshold that makes the core
# mask of a flat block with clear-site corners exactly that block
DIRECTED = {"grad_gain": 0, "core_threshold": 3000}


def scaled_band(height):
    return round(960 * height / FULL_HEIGHT), round(1200 * height / FULL_HEIGHT)


class Canvas:
    def __init__(self, width, height, seed=1):
        self.width = width
        self.height = height
        self.rng = np.random.default_rng(seed)
        self.clear = np.full((height, width), float(BACKGROUND))
        self.red = np.full((height, width), float(BACKGROUND) / 2)

    def block(self, top, left, rows, cols, clear, red):
        self.clear[top:top + rows, left:left + cols] = clear
        self.red[top:top + rows, left:left + cols] = red

    def core(self, top, left, rows=3, cols=3):
        # corners on clear sites keep the block whole through the opening
        assert top % 2 == 1 or left % 2 == 1, (top, left)
        assert rows % 2 == 1 and cols % 2 == 1, (rows, cols)
        self.block(top, left, rows, cols, CORE, CORE_RED)

    def halo_ring(self, top, left, rows, cols, ring, clear, ratio):
        # halo below the cores that are painted over it afterwards
        self.block(max(top - ring, 0), max(left - ring, 0), rows + 2 * ring, cols + 2 * ring,
                   clear, clear * ratio)

    def lamp(self, top, left, rows=3, cols=3, ring=2, clear=900, ratio=0.35):
        self.halo_ring(top, left, rows, cols, ring, clear, ratio)
        self.core(top, left, rows, cols)

    def render(self, cfa_phase=0):
        red_site = np.zeros((self.height, self.width), dtype=bool)
        red_site[cfa_phase >> 1 & 1::2, cfa_phase & 1::2] = True
        value = np.where(red_site, self.red, self.clear)
        noise = self.rng.normal(0.0, 3.0, value.shape)
        noisy = np.where(value >= CORE, value, value + noise)
        return np.clip(np.rint(noisy), 0, 4095).astype(np.uint16)


def model_results(frames, settings, coloff=None):
    height, columns = frames[0].shape
    regs = Registers(active_width=columns // 4, active_height=height, **settings)
    if coloff is not None:
        regs.coloff[:len(coloff)] = coloff
    state = FrameState()
    return [process_frame(raw, regs, state) for raw in frames]


def require(condition, message):
    if not condition:
        raise SystemExit(f"case does not show what it is built for: {message}")


# scene cases

def scene_case(name, seeds, width, height, **settings):
    frames = [build_scene(name, seed, width, height)[0] for seed in seeds]
    top, bottom = scaled_band(height)
    settings.setdefault("band_top", top)
    settings.setdefault("band_bottom", bottom)
    return frames, settings, None


def traffic_registers_case():
    # every conditioning register away from its reset value, with column
    # offsets, the other CFA phase and a record limit that truncates the list
    width, height = 512, 96
    frames = [build_scene("traffic", seed, width, height, cfa_phase=3)[0] for seed in (1, 2)]
    top, bottom = scaled_band(height)
    settings = {
        "cfa_phase": 3, "black_r": 20, "black_c": 30, "gain_r": 0x4A0, "gain_c": 0x3E0,
        "shade": 1500, "grad_gain": 12, "core_threshold": 3900, "sat_level": 4000,
        "halo_floor": 200, "red_threshold": 150, "min_halo": 6, "band_top": top,
        "band_bottom": bottom, "max_records": 5,
    }
    coloff = np.random.default_rng(5).integers(-30, 31, width).astype(np.int16)
    results = model_results(frames, settings, coloff)
    require(any(r.truncated_white + r.truncated_red for r in results), "no truncation")
    return frames, settings, coloff


def crowd_case():
    frames, settings, _ = scene_case("crowd", (1,), 512, 96)
    result = model_results(frames, settings)[0]
    require(len(result.objects) > 512, "512 objects or fewer")
    require(result.sent[0].in_band, "band objects not sent first")
    return frames, settings, None


def multi_case():
    # crowd crops of 64 x 48 groups, each with a list of two or three datagrams
    frames, settings, _ = scene_case("crowd", range(1, 7), 256, 48)
    results = model_results(frames, settings)
    require(all(len(r.datagrams) >= 2 for r in results), "a frame with a single datagram")
    return frames, settings, None


# directed cases

def r1_case():
    # halo rows at Chebyshev distance 3 and 4 above and below cores, at every
    # lane offset
    canvas = Canvas(256, 48, seed=1)
    lamps = []
    for index, left in enumerate((11, 41, 73, 105, 139, 171, 203)):
        top = 19 if index % 2 == 0 else 21
        rows, cols = (5, 5) if index % 3 else (3, 7)
        for distance, clear in ((3, 1100), (4, 1500)):
            for row in (top - distance, top + rows - 1 + distance):
                canvas.block(row, left - 4, 1, cols + 8, clear, clear * 0.4)
        canvas.core(top, left, rows, cols)
        lamps.append((top, rows, left, cols))
    frames = [canvas.render()]
    halo = model_results(frames, DIRECTED)[0].halo_labels
    for top, rows, left, cols in lamps:
        bottom = top + rows - 1
        span = slice(left - 4, left + cols + 4)
        require(halo[top - 3, span].any() and halo[bottom + 3, span].any(), "no halo at distance 3")
        require(not halo[top - 4, span].any() and not halo[bottom + 4, span].any(),
                "halo at distance 4 attributed")
    return frames, DIRECTED, None


def r2_case():
    # bloom tops (a run that starts left of the run above it) and U, W and
    # nested U shapes that merge at the bottom, all with halo rings
    canvas = Canvas(256, 48, seed=2)
    # bloom tops
    canvas.halo_ring(5, 11, 15, 29, 2, 800, 0.3)
    canvas.core(5, 21, 3, 5)
    canvas.core(8, 11, 9, 29)
    canvas.halo_ring(25, 11, 15, 25, 2, 800, 0.8)
    canvas.core(25, 19, 3, 3)
    canvas.core(28, 13, 3, 13)
    canvas.core(31, 11, 7, 25)
    # U
    canvas.halo_ring(5, 51, 17, 25, 2, 900, 0.3)
    canvas.core(5, 51, 13, 5)
    canvas.core(5, 71, 13, 5)
    canvas.core(17, 51, 5, 25)
    # W
    canvas.halo_ring(25, 51, 17, 41, 2, 900, 0.85)
    for left in (51, 69, 87):
        canvas.core(25, left, 13, 5)
    canvas.core(37, 51, 5, 41)
    # U inside a U, joined only by the outer bottom
    canvas.halo_ring(3, 111, 33, 49, 1, 700, 0.3)
    canvas.core(3, 111, 29, 5)
    canvas.core(3, 155, 29, 5)
    canvas.core(31, 111, 5, 49)
    canvas.core(7, 123, 15, 3)
    canvas.core(7, 141, 15, 3)
    canvas.core(21, 123, 3, 21)
    canvas.core(25, 133, 7, 3)
    # a lone core whose ring is below the halo floor, with clipped red sites
    # so that the clear interpolated there from the core is no halo either
    canvas.halo_ring(41, 201, 3, 3, 2, 200, CORE / 200)
    canvas.core(41, 201)
    frames = [canvas.render()]
    result = model_results(frames, DIRECTED)[0]
    require(len(result.pairs) >= 4, "too few merges")
    require(any(obj.halo_count == 0 and obj.low_conf and obj.cls == 0 for obj in result.objects),
            "no white low-confidence core without halo")
    return frames, DIRECTED, None


def r11_case():
    # cores on the last row of frame 0 and on row 0 of frame 1 in the same
    # columns, with more objects above them in frame 0
    width, height = 256, 48
    first = Canvas(width, height, seed=3)
    for left in range(11, 240, 24):
        first.lamp(5, left)
    for left in (21, 61, 101, 141, 181, 221):
        first.halo_ring(height - 3, left, 3, 5, 2, 900, 0.4)
        first.core(height - 3, left, 3, 5)
    second = Canvas(width, height, seed=4)
    for left in (21, 61, 101, 141, 181, 221):
        second.halo_ring(0, left, 3, 5, 2, 900, 0.4)
        second.core(0, left, 3, 5)
    second.lamp(21, 31)
    frames = [first.render(), second.render()]
    results = model_results(frames, DIRECTED)
    require(sum(obj.ymax == height - 1 for obj in results[0].objects) == 6, "cores on the last row")
    require(sum(obj.ymin == 0 for obj in results[1].objects) == 6, "cores on row 0")
    return frames, DIRECTED, None


def r12_case():
    # rows of small cores at several pitches over a continuous halo strip, so
    # that one label reaches a bank from neighbouring lanes in consecutive
    # clocks and with one-clock gaps
    canvas = Canvas(512, 48, seed=5)
    top = 3
    for pitch in (5, 6, 7, 9, 11):
        canvas.block(top + 3, 1, 3, 510, 1000, 350)
        canvas.block(top - 1, 1, 1, 510, 700, 250)
        left = 1
        while left + 3 <= 510:
            if top % 2 == 0 and left % 2 == 0:
                left += 1
            canvas.core(top, left)
            left += pitch
        top += 9
    frames = [canvas.render()]
    result = model_results(frames, DIRECTED)[0]
    require(len(result.objects) > 200, "too few cores")
    return frames, DIRECTED, None


def r6_case():
    # 600 sources: 560 above the band, a pair of headlamps in the band and 38
    # below it, so raster order alone would truncate the pair
    canvas = Canvas(512, 96, seed=6)
    placed = 0
    for top in range(1, 42, 6):
        for left in range(1, 508, 6):
            if placed < 560:
                canvas.lamp(top, left, ring=1, clear=800, ratio=0.3 if placed % 3 else 0.9)
                placed += 1
    canvas.lamp(47, 201, 5, 5, ring=2, clear=1200, ratio=0.3)
    canvas.lamp(47, 251, 5, 5, ring=2, clear=1200, ratio=0.3)
    for index in range(38):
        canvas.lamp(61 + 8 * (index % 4), 11 + 13 * (index // 4) * 1, ring=1, clear=800, ratio=0.9)
    frames = [canvas.render()]
    settings = dict(DIRECTED, band_top=45, band_bottom=53)
    result = model_results(frames, settings)[0]
    require(len(result.objects) == 600, f"{len(result.objects)} sources, not 600")
    pair = [obj for obj in result.objects if obj.in_band]
    require(len(pair) == 2 and min(obj.label for obj in pair) > 512, "pair not past label 512")
    require(result.sent[0].in_band and result.sent[1].in_band, "pair not sent first")
    return frames, settings, None


def overflow_case():
    # 3x3 cores on a 4-pixel pitch, a band every 4 rows across 2,024 columns,
    # so about 2,500 labels are live against 2,046, with halo in the gaps of
    # the upper rows and a U at the right edge that joins an early label with
    # an overflow run, so one set is tainted
    width, height = 2048, 72
    canvas = Canvas(width, height, seed=7)
    canvas.block(1, 1, 20, 2016, 700, 250)
    for top in range(1, height - 2, 4):
        for left in range(1, 2025, 4):
            canvas.core(top, left)
    canvas.core(1, 2027, 71, 3)
    canvas.core(65, 2037, 7, 3)
    canvas.core(69, 2027, 3, 13)
    frames = [canvas.render(), canvas.render()]
    result = model_results(frames, DIRECTED)[0]
    require(result.label_overflow, "no label overflow")
    require(result.tainted_count > 0, "no tainted object")
    return frames, DIRECTED, None


def geometry_case():
    # lamps only in the top 20 rows, so the rows that a geometry error zeroes
    # hold background either way
    frames = []
    for seed in range(7):
        canvas = Canvas(256, 48, seed=10 + seed)
        rng = np.random.default_rng(seed)
        for left in range(7, 240, 20):
            canvas.lamp(int(rng.integers(2, 7)) * 2 + 1, left + int(rng.integers(0, 4)) * 2,
                        3, 3 + 2 * int(rng.integers(0, 2)), ring=2, clear=900,
                        ratio=0.3 if rng.random() < 0.5 else 0.9)
        frames.append(canvas.render())
    results = model_results(frames, DIRECTED)
    for raw, result in zip(frames, results):
        require(all(obj.ymax < 20 for obj in result.objects), "object below row 20")
    return frames, DIRECTED, None


def full_case():
    frames = [build_scene("crowd", 1, 3840, 2160)[0]]
    return frames, {}, None


# label recycling cases, full-width frames of few rows

def recycling_case(name, check):
    frames, settings = recycling.CASES[name]()
    results = model_results(frames, settings)
    check(results)
    return frames, settings, None


def capacity(result):
    return result.labels_given > recycling.LAST_LABEL


def require_clean(results, what):
    for result in results:
        require(not result.label_overflow and result.tainted_count == 0, f"{what}: label overflow")


def right_edge_check(results):
    result = results[0]
    require(capacity(result), "labels not given twice")
    require_clean(results, "right edge")
    ends = {obj.xmax for obj in result.sent}
    require({3836, 3837, 3838, 3839} <= ends, "right-edge lamps not sent")


def boundary_check(results):
    require(sum(obj.ymax >= 46 for obj in results[0].collected) > 800, "few sets on the last rows")
    require(any(obj.ymin == 0 for obj in results[0].sent), "no lamp on row 0")
    require(capacity(results[1]), "second frame within 2,046 labels")
    require_clean(results, "boundary")


def overflow_check(results):
    result = results[0]
    require(result.label_overflow and result.tainted_count == 1, "no single tainted lamp")
    require(result.labels_given == 2247, f"{result.labels_given} labels given, 2,247 built")


def reuse_check(results):
    result = results[0]
    require(result.label_overflow and result.labels_given == 3006, "reuse row not at the edge")
    require(result.tainted_count == 0, "tainted set")


def few_live_check(results):
    require(capacity(results[0]) and results[0].live_peak < recycling.LAST_LABEL, "not few live")
    require_clean(results, "few live")


def dense_check(results):
    result = results[0]
    require(result.label_overflow and result.live_peak >= recycling.LAST_LABEL, "live labels within supply")
    require(result.tainted_count >= 1, "no tainted lamp")


def starved_check(results):
    require(capacity(results[0]), "starved frame within 2,046 labels")
    require_clean(results, "starved")


def combs_check(results):
    require(len(results[0].collected) == 4, "combs not one set each")


def rake_check(results):
    big = max(results[1].collected, key=lambda obj: obj.area)
    require(big.area > 900 * 27, "no rake set")
    require_clean(results, "rake")


def tournament_check(results):
    require(len(results[0].pairs) > 1400, "too few pairs")
    require_clean(results, "tournament")


def brick_check(results):
    require(len(results[0].pairs) >= 2 * 959 and len(results[0].collected) == 2, "no brick walls")


def bank_flood_check(results):
    require(len(results[0].collected) == 480, "comb and cores not separate")


def painted(results, painters, what):
    for result, painter in zip(results, painters):
        require(np.array_equal(result.opened, painter.mask), f"{what}: opened mask is not the painted cores")


def comb_rows_check(results):
    painted(results, [recycling.comb_rows()], "comb rows")
    require(len(results[0].collected) == 5, "combs not one set each")
    require_clean(results, "comb rows")


def staircases_check(results):
    painted(results, [recycling.staircases()], "staircases")
    require(len(results[0].collected) == 3 * 3840 // (4 * recycling.STAIR_TEETH), "staircases not one set each")
    require_clean(results, "staircases")


def bursts_check(results):
    painted(results, [recycling.bursts()], "bursts")
    given = sum(count for _, count in recycling.BURSTS)
    require(results[0].labels_given == given and len(results[0].collected) == given, "bursts not one set a core")
    require_clean(results, "bursts")


# the stranded sets hold all 2,046 labels, so nothing is given past the
# counter and the late cores get 2047; without the bases they get labels
def stranded_check(results):
    painted(results, [recycling.stranded(), recycling.stranded(bases=False)], "stranded")
    stranded, control = results
    swept = label_sets(stranded.opened).swept
    require(sorted(found.allocations for found in swept) == sorted(recycling.STRANDED_SETS)
            and all(found.tainted for found in swept), "sets not stranded with every label")
    require(stranded.label_overflow and stranded.labels_given == recycling.LAST_LABEL, "labels given past the counter")
    require(stranded.tainted_count == len(recycling.STRANDED_SETS) and stranded.untainted_count == 0,
            "tainted count is not the stranded sets")
    require(not control.label_overflow and not label_sets(control.opened).swept, "frame without bases strands a set")
    require(control.labels_given == recycling.LAST_LABEL + recycling.LATE_CORES, "late cores without labels")


def capacity_scene_case(seed, width, height):
    frames, settings, _ = scene_case("overflow", (seed,), width, height)
    result = model_results(frames, settings)[0]
    require(capacity(result) and not result.label_overflow, "label-capacity scene within 2,046 labels")
    return frames, settings, None


CASES = {
    "pairs": lambda: scene_case("pairs", (1, 2, 3), 512, 96),
    "bloom": lambda: scene_case("bloom", (1, 3, 4), 512, 96),
    "u_merge": lambda: scene_case("u_merge", (1, 2, 3), 640, 120),
    "distant": lambda: scene_case("distant", (1, 2, 3), 512, 96),
    "traffic_regs": traffic_registers_case,
    "crowd": crowd_case,
    "multi": multi_case,
    "r1_halo": r1_case,
    "r2_bloom_u": r2_case,
    "r6_band": r6_case,
    "r11_edges": r11_case,
    "r12_lanes": r12_case,
    "overflow": overflow_case,
    "geometry": geometry_case,
    "full": full_case,
    "full_capacity": lambda: capacity_scene_case(1, 3840, 2160),
    "rc_capacity": lambda: capacity_scene_case(2, 480, 272),
    "rc_right_edge": lambda: recycling_case("rc_right_edge", right_edge_check),
    "rc_boundary": lambda: recycling_case("rc_boundary", boundary_check),
    "rc_overflow": lambda: recycling_case("rc_overflow", overflow_check),
    "rc_reuse": lambda: recycling_case("rc_reuse", reuse_check),
    "rc_few_live": lambda: recycling_case("rc_few_live", few_live_check),
    "rc_dense": lambda: recycling_case("rc_dense", dense_check),
    "rc_starved": lambda: recycling_case("rc_starved", starved_check),
    "rc_combs": lambda: recycling_case("rc_combs", combs_check),
    "rc_rake": lambda: recycling_case("rc_rake", rake_check),
    "rc_tournament": lambda: recycling_case("rc_tournament", tournament_check),
    "rc_bricks": lambda: recycling_case("rc_bricks", brick_check),
    "rc_bank_flood": lambda: recycling_case("rc_bank_flood", bank_flood_check),
    "rc_comb_rows": lambda: recycling_case("rc_comb_rows", comb_rows_check),
    "rc_staircases": lambda: recycling_case("rc_staircases", staircases_check),
    "rc_bursts": lambda: recycling_case("rc_bursts", bursts_check),
    "rc_stranded": lambda: recycling_case("rc_stranded", stranded_check),
}


def main(argv):
    if len(argv) != 3 or argv[1] not in CASES:
        raise SystemExit(f"usage: tb_cases.py NAME SRC, NAME one of {', '.join(CASES)}")
    frames, settings, coloff = CASES[argv[1]]()
    src = pathlib.Path(argv[2])
    src.mkdir(parents=True, exist_ok=True)
    for index, raw in enumerate(frames):
        np.save(src / f"frame{index}.npy", raw)
    (src / "regs.json").write_text(json.dumps(settings, indent=2) + "\n")
    if coloff is not None:
        np.save(src / "coloff.npy", coloff)
    print(f"{argv[1]}: {len(frames)} frames of {frames[0].shape[1]} x {frames[0].shape[0]}")


if __name__ == "__main__":
    main(sys.argv)
