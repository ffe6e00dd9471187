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
from lampmodel.objects import CLASS_AMBER, CLASS_RED, CLASS_WHITE  # noqa: E402

from cases import recycling, spectra  # noqa: E402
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

    def render(self, cfa_phase=0, noise_sigma=3.0):
        red_site = np.zeros((self.height, self.width), dtype=bool)
        red_site[cfa_phase >> 1 & 1::2, cfa_phase & 1::2] = True
        value = np.where(red_site, self.red, self.clear)
        noise = self.rng.normal(0.0, noise_sigma, value.shape)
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
    # seed 1 of the current crowd scene gives exactly 512 objects in this crop
    frames, settings, _ = scene_case("crowd", (2,), 512, 96)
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


# small frames for sequences at the pins: arbitration, health, losses and the
# raw window

def objects_first_case():
    # 512 lamps on rows 1 to 7 of a 960 x 12 frame make a list of 24
    # datagrams, and rows 10 and 11 hold the raw window. Frame 0 brings the
    # camera up before frame 1 is sent with the other traffic.
    canvas = Canvas(3840, 12, seed=31)
    for index in range(512):
        canvas.lamp(3, 1 + 7 * index, ring=2, clear=900, ratio=0.3 if index % 3 else 0.9)
    frames = [canvas.render(), canvas.render()]
    for result in model_results(frames, DIRECTED):
        require(len(result.sent) == 512 and len(result.datagrams) == 24, "list is not 24 datagrams of 512 records")
    return frames, DIRECTED, None


def short_lines_case():
    # one 3x3 core on rows 0 to 2, columns 15 to 17, of a 7 x 60 frame
    canvas = Canvas(28, 60, seed=32)
    canvas.core(0, 15)
    frames = [canvas.render()]
    result = model_results(frames, DIRECTED)[0]
    require([(obj.xmin, obj.ymin, obj.xmax, obj.ymax) for obj in result.sent] == [(15, 0, 17, 2)],
            "not one object on rows 0 to 2")
    return frames, DIRECTED, None


# Rows of W groups and 16 idle clocks, the shortest legal. The short-row
# cases hold one-label sets and no pairs, at most W of them ending in any
# four rows, and their halo updates stay within the bank queue bound at that
# row period.
ROW_GAP = 16
BANK_SLACK = 14


# the free FIFO returns labels in the order collected, which fixes the label
# of every one-label set
def hardware_labels(result):
    order = [obj.label for obj in result.collected]
    label = [0] * (result.allocations + 1)
    for allocation in range(1, result.allocations + 1):
        reused = allocation - recycling.LAST_LABEL - 1
        label[allocation] = allocation if reused < 0 else label[order[reused]]
    return label


def require_bank_bound(result, width):
    label = hardware_labels(result)
    period = width + ROW_GAP
    height = result.halo_labels.shape[0]
    load = np.zeros((4, height * period), dtype=np.int64)

    # a lane sends its update when a halo pixel of another label arrives and
    # at the end of the row
    for y in range(height):
        for lane in range(4):
            held = 0
            for group, halo in enumerate(result.halo_labels[y, lane::4].tolist()):
                if halo and halo != held:
                    if held:
                        load[label[held] % 4, y * period + group] += 1
                    held = halo
            if held:
                load[label[held] % 4, y * period + width] += 1

    # every window of T clocks brings a bank at most T + 14 updates
    for bank in range(4):
        run = worst = 0
        for count in load[bank].tolist():
            run = max(0, run) + count - 1
            worst = max(worst, run)
        require(worst <= BANK_SLACK, f"bank {bank} takes {worst} updates above one a clock")


def require_short_rows(result, width):
    require(not result.label_overflow and not result.pairs, "label overflow or pairs")
    require(all(obj.members == 1 for obj in result.collected), "a set of more than one label")
    ends = np.bincount([obj.stamp for obj in result.collected], minlength=result.opened.shape[0] + 4)
    require(np.convolve(ends, np.ones(4, dtype=np.int64)).max() <= width,
            f"more than {width} sets end in four rows")
    require_bank_bound(result, width)


def shortest_lines_case():
    # lamps on rows 0 to 2, 20 to 22, 41 to 43 and 56 to 58 of a frame of 4
    # groups by 60 rows; all but the last are released within the frame
    places = [(0, 1), (0, 9), (20, 5), (20, 11), (41, 3), (56, 9)]
    frames, settings, _ = lamp_frames(16, 60, places, (45,))
    result = model_results(frames, settings)[0]
    require(result.flags == 0, f"header flags {result.flags:02x}")
    require_short_rows(result, 4)
    return frames, settings, None


def lattice_frame(groups, height, seed):
    # 3x3 cores every four rows and four columns from row 0, every second
    # band two columns to the right, so bands of W and W - 1 labels are
    # given on every fourth row and their candidates are stamped three rows
    # later
    width = 4 * groups
    canvas = Canvas(width, height, seed=seed)
    cores = 0
    for top in range(0, height - 2, 4):
        for left in range(1 + 2 * (top // 4 % 2), width - 2, 4):
            canvas.core(top, left)
            cores += 1
    return canvas.render(), cores


def first_reused_row(result):
    given = [run[0] for run in result.runs if run[4]]
    return given[recycling.LAST_LABEL] if len(given) > recycling.LAST_LABEL else None


def require_lattice(result, groups, cores, band_cores):
    require(len(result.collected) == cores, "cores not one set each")
    require(min(run[0] for run in result.runs if run[4]) == 0, "no label given on row 0")
    require_short_rows(result, groups)
    require(capacity(result), "free FIFO not used")
    require(sum(obj.in_band for obj in result.sent) == band_cores,
            f"band not sent whole, {band_cores} cores expected")
    require(result.flags == 0x10, f"header flags {result.flags:02x}, truncation alone expected")


def short_lattice_case():
    # 200 groups by 64 rows. The counter is spent on row 40 and the free FIFO
    # gives the rest. The priority band holds rows 40 to 44, so the list
    # sends the cores of the row where the counter runs out and of the next
    # band, and the first of row 0.
    frame, cores = lattice_frame(200, 64, seed=47)
    frames = [frame]
    settings = dict(DIRECTED, band_top=40, band_bottom=44)
    result = model_results(frames, settings)[0]
    require_lattice(result, 200, cores, 399)
    return frames, settings, None


def lattice_case(groups, height, seed, reuse_row):
    # the priority band holds the band of the row where the counter runs out,
    # so the list sends those cores ahead of the first cores of the frame
    frame, cores = lattice_frame(groups, height, seed)
    frames = [frame]
    settings = dict(DIRECTED, band_top=reuse_row, band_bottom=reuse_row)
    result = model_results(frames, settings)[0]
    require(first_reused_row(result) == reuse_row, f"counter not spent on row {reuse_row}")
    require_lattice(result, groups, cores, groups - reuse_row // 4 % 2)
    return frames, settings, None


def lattice_widest_case():
    # 409 groups keep at most 2,043 labels live, and one group more overflows
    wider, _ = lattice_frame(410, 64, seed=48)
    require(model_results([wider], DIRECTED)[0].label_overflow, "410 groups without label overflow")
    return lattice_case(409, 64, 48, 20)


# A fishbone breaks the one-label rule of the short-row cases on purpose.
# Every spine ends on the same row, which stamps the sets of all spines
# together, and the collector takes each set of k labels in 3 + 4 (k - 1)
# clocks.
PAIR_QUEUE = 1024


def fishbone_blocks(groups, blobs):
    # a 3-column spine every 8 columns, and every 6 rows a 3x5 blob on its
    # right that takes its own label and joins the spine through a 3x3
    # connector on its last three rows
    rows = 6 * blobs + 1
    blocks = []
    for left in range(2, 4 * groups - 7, 8):
        blocks.append((1, left, rows, 3))
        for top in range(3, rows - 1, 6):
            blocks.append((top, left + 4, 5, 3))
            blocks.append((top + 2, left + 2, 3, 3))
    return blocks


def fishbone_case(groups, blobs, height):
    width = 4 * groups
    canvas = Canvas(width, height, seed=71)
    mask = np.zeros((height, width), dtype=bool)
    for top, left, rows, cols in fishbone_blocks(groups, blobs):
        canvas.core(top, left, rows, cols)
        mask[top:top + rows, left:left + cols] = True
    frames = [canvas.render()]
    result = model_results(frames, DIRECTED)[0]
    spines = len(range(2, width - 7, 8))
    require(np.array_equal(result.opened, mask), "opened mask is not the painted fishbone")
    require(not result.label_overflow and result.tainted_count == 0, "label overflow")

    # the model's pairs fit the empty pair queue, so none is refused
    require(len(result.pairs) <= PAIR_QUEUE, f"{len(result.pairs)} pairs")
    require(len(result.collected) == spines, f"{len(result.collected)} sets for {spines} spines")
    require(all(obj.members == blobs + 1 for obj in result.collected), f"sets not of {blobs + 1} labels")
    require({obj.stamp for obj in result.collected} == {6 * blobs + 2}, "sets not stamped on one row")
    require(result.flags == 0, f"header flags {result.flags:02x}")
    return frames, DIRECTED, None


# Bands of lamps every 6 rows on a narrow frame, with a U lamp of two labels
# at the end of each band, so that sets end every six rows and the counter
# is never spent. The collector can then be held for most of the
# frame without a run waiting for the free list.
def held_bands_case(groups=128, height=80):
    painter = recycling.Painter(height, width=4 * groups)
    for top in range(1, height - 10, 6):
        for left in range(1, 4 * groups - 40, 24):
            painter.halo(top, left, 3, 3, ring=2)
            painter.core(top, left)
        recycling.u_lamp(painter, top, 4 * groups - 27, 5, 21)
    frames = [painter.render()]
    result = model_results(frames, DIRECTED)[0]
    require(np.array_equal(result.opened, painter.mask), "opened mask is not the painted cores")
    require(not capacity(result) and not result.label_overflow, f"{result.labels_given} labels given")
    require(result.pairs, "no U lamp merged")
    stamps = sorted({obj.stamp for obj in result.collected})
    require(stamps[-1] - stamps[0] >= 60, f"sets stamped only from row {stamps[0]} to row {stamps[-1]}")
    require(result.flags == 0, f"header flags {result.flags:02x}")
    return frames, DIRECTED, None


def lamp_frames(width, height, places, seeds, level=None, last_row=None):
    # the same lamps in every frame; `level` gives each frame its own flat
    # background from row 16 down, so frames differ there beyond the noise
    frames = []
    for index, seed in enumerate(seeds):
        canvas = Canvas(width, height, seed=seed)
        if level is not None:
            canvas.block(16, 0, height - 16, width, level + 150 * index, (level + 150 * index) / 2)
        for top, left in places:
            canvas.lamp(top, left, ring=2, clear=900, ratio=0.3 if left % 4 == 1 else 0.9)
        frames.append(canvas.render())
    results = model_results(frames, DIRECTED)
    require(all(len(result.sent) == len(places) for result in results), "lamps not one object each")
    if last_row is not None:
        require(all(obj.ymax <= last_row for result in results for obj in result.sent),
                f"object below row {last_row}")
    return frames, DIRECTED, None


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


# amber cases

# The class registers are written out, so that what each case is built for
# does not move with the reset values.
CLASS_SETTINGS = {"red_threshold": 154, "amber_low": 64, "amber_high": 128, "fit_threshold": 230}

# halos at 3600 keep the clear interpolated next to a core close to the
# painted value, so each source's slope stays near its red fraction
AMBER_DIRECTED = dict(DIRECTED, core_threshold=4000, **CLASS_SETTINGS)
MOVED_WINDOW = {"amber_low": 100, "amber_high": 150}

# FIT_STEP of the fit_steps sequence
FIT_STEPS = (0, 256)

CLASS_NAMES = {CLASS_WHITE: "white", CLASS_RED: "red", CLASS_AMBER: "amber"}
KIND_SAMPLES = (0.0, 0.5, 1.0)


def mantissas(obj):
    shift = max(0, (obj.halo_sum_cc | obj.halo_sum_rr).bit_length() - 18)
    return obj.halo_sum_rc >> shift, obj.halo_sum_cc >> shift, obj.halo_sum_rr >> shift


# class and low-confidence flag by the rule table, written apart from the
# model so that each case checks the model's class as well
def expected_class(obj, settings):
    regs = Registers(**{name: value for name, value in settings.items()
                        if name in Registers.__dataclass_fields__})
    a, b, c = mantissas(obj)
    few = obj.halo_count < regs.min_halo
    if obj.halo_count == 0 or b == 0:
        return CLASS_WHITE, True
    if 256 * a >= regs.red_threshold * b:
        return CLASS_RED, few
    in_window = regs.amber_low * b <= 256 * a < regs.amber_high * b
    if in_window and 256 * a * a >= regs.fit_threshold * b * c:
        return CLASS_AMBER, few
    return CLASS_WHITE, few or in_window


def require_classes(result, settings):
    for obj in result.collected:
        want = expected_class(obj, settings)
        require((obj.cls, obj.low_conf) == want,
                f"object at ({obj.xmin}, {obj.ymin}): model class {obj.cls}, low confidence "
                f"{obj.low_conf}, rule table {want}")


def object_at(result, left, top):
    found = [obj for obj in result.collected if (obj.xmin, obj.ymin) == (left, top)]
    require(len(found) == 1, f"no single object with its core at ({left}, {top})")
    return found[0]


def describe(obj):
    a, b, c = mantissas(obj)
    slope = f"{256 * a / b:6.1f}" if b else "   b=0"
    fit = f"{a * a / (b * c):.3f}" if b and c else "  -  "
    flag = " low" if obj.low_conf else ""
    return f"halo {obj.halo_count:3d} slope {slope}/256 fit {fit} {CLASS_NAMES[obj.cls]}{flag}"


def source(canvas, top, left, ratio, clear=3600, ring=3):
    canvas.halo_ring(top, left, 3, 3, ring, clear, ratio)
    canvas.block(top, left, 3, 3, CORE, ratio * CORE)


def blend(canvas, top, left, ratios, clear=3600, ring=3):
    # one red fraction in the halo right of the core and another elsewhere
    canvas.halo_ring(top, left, 3, 3, ring, clear, ratios[0])
    canvas.block(top - ring, left + 3, 3 + 2 * ring, ring, clear, clear * ratios[1])
    canvas.block(top, left, 3, 3, CORE, ratios[0] * CORE)


# a white emitter beside a warmer one, the first four with slopes inside the
# amber window and the last above it
BLENDS = (("white_led", 0.0, "amber_lens", 0.0), ("white_led", 0.0, "halogen", 0.5),
          ("white_led", 0.5, "amber_led", 1.0), ("white_led", 1.0, "amber_led", 1.0),
          ("white_led", 0.5, "red_led", 0.5))


def amber_kinds_frame():
    canvas = Canvas(512, 40, seed=21)
    sources = []
    left = 5
    for kind in spectra.EMITTERS:
        for u in KIND_SAMPLES:
            source(canvas, 9, left, spectra.ratio(kind, u))
            sources.append((f"{kind} {u:.1f}", left, 9))
            left += 12
    left = 5
    for first, u_first, second, u_second in BLENDS:
        ratios = (spectra.ratio(first, u_first), spectra.ratio(second, u_second))
        blend(canvas, 27, left, ratios)
        sources.append((f"{first} {u_first:.1f} beside {second} {u_second:.1f}", left, 27))
        left += 12
    return canvas.render(), sources


def print_sources(name, result, sources):
    for what, left, top in sources:
        print(f"{name}: {what:44s} {describe(object_at(result, left, top))}")


def amber_kinds_case():
    raw, sources = amber_kinds_frame()
    result = model_results([raw], AMBER_DIRECTED)[0]
    print_sources("amber_kinds", result, sources)
    require_classes(result, AMBER_DIRECTED)
    classes = {what: object_at(result, left, top).cls for what, left, top in sources}
    for kind in ("amber_led 0.5", "low_pressure_sodium 0.5", "high_pressure_sodium 0.5"):
        require(classes[kind] == CLASS_AMBER, f"{kind} not amber")
    require(classes["white_led 0.5"] == CLASS_WHITE and classes["red_led 0.5"] == CLASS_RED,
            "white or red LED misclassed")
    blends = [object_at(result, left, top) for what, left, top in sources if "beside" in what]
    require(all(obj.cls == CLASS_WHITE and obj.low_conf for obj in blends[:4]),
            "a blend in the amber window passes the fit test")
    return [raw], AMBER_DIRECTED, None


def amber_window_case():
    # the kinds frame with the window moved, sent again by the sequence with
    # the fit threshold at each step
    raw, sources = amber_kinds_frame()
    settings = dict(AMBER_DIRECTED, **MOVED_WINDOW)
    default = model_results([raw], AMBER_DIRECTED)[0]
    steps = [settings] + [dict(settings, fit_threshold=fit) for fit in FIT_STEPS]
    results = [model_results([raw], step)[0] for step in steps]
    for step, result in zip(steps, results):
        require_classes(result, step)
    moved = [what for what, left, top in sources
             if object_at(default, left, top).cls != object_at(results[0], left, top).cls]
    print(f"amber_window: class changed by the moved window: {', '.join(moved)}")
    require(any(object_at(default, left, top).cls == CLASS_AMBER != object_at(results[0], left, top).cls
                for _, left, top in sources), "no amber object leaves the moved window")
    require(any(object_at(default, left, top).cls != CLASS_AMBER == object_at(results[0], left, top).cls
                for _, left, top in sources), "no object enters the moved window")
    for fit, result in zip(FIT_STEPS, results[1:]):
        amber = sum(obj.cls == CLASS_AMBER for obj in result.collected)
        print(f"amber_window: fit threshold {fit}: {amber} amber of {len(result.collected)}")
    base, open_fit, full_fit = (sum(obj.cls == CLASS_AMBER for obj in result.collected) for result in results)
    require(open_fit > base, "fit threshold 0 adds no amber object")
    require(full_fit < base, "fit threshold 256 keeps every amber object")
    return [raw], settings, None


def a2_halos_case():
    canvas = Canvas(256, 32, seed=22)
    sources = []

    # red taillight on a lit road: clipped red samples on the core and the
    # first ring drop that ring and the part of the second whose red is
    # interpolated from them, so the slope rests on the outer pixels
    canvas.block(3, 3, 26, 30, 400, 400 * spectra.ratio("high_pressure_sodium", 0.5))
    canvas.halo_ring(12, 15, 3, 3, 3, 450, 327 / 450)
    canvas.halo_ring(12, 15, 3, 3, 2, 950, 812 / 950)
    canvas.halo_ring(12, 15, 3, 3, 1, 2000, CORE / 2000)
    canvas.core(12, 15)
    canvas.red[12:15, 15:18] = CORE
    sources.append(("taillight on a lit road, first ring dropped", 15, 12))

    # halos of one, two and three pixels on row 8: each lone core keeps its
    # two inner rings below the halo floor with clipped red, and the chosen
    # clear sites three rows above take R from the red sites beside them
    few = (
        ("one halo pixel", 61, {61: 300}, {60: 120, 62: 120}),
        ("two halo pixels", 101, {101: 300, 103: 310}, {100: 72, 102: 72, 104: 84}),
        ("three halo pixels, equal C", 141, {141: 300, 143: 300, 145: 300},
         {140: 290, 142: 290, 144: 300, 146: 300}),
    )
    for what, left, clears, reds in few:
        canvas.halo_ring(11, left, 3, 3, 2, 200, CORE / 200)
        canvas.core(11, left)
        for column, value in clears.items():
            canvas.clear[8, column] = value
        for column, value in reds.items():
            canvas.red[8, column] = value
        sources.append((what, left, 11))

    # slope inside the amber window and a failed fit
    blend(canvas, 13, 201, (spectra.ratio("white_led", 0.0), spectra.ratio("amber_lens", 0.0)), clear=900)
    sources.append(("white LED beside a filament behind amber", 201, 13))

    settings = dict(DIRECTED, **CLASS_SETTINGS)
    raw = canvas.render(noise_sigma=0.0)
    result = model_results([raw], settings)[0]
    print_sources("a2_halos", result, sources)
    require_classes(result, settings)
    taillight, one, two, three, mixed = (object_at(result, left, top) for _, left, top in sources)
    require(not result.halo_labels[11:16, 14:19].any(), "first ring of the taillight not dropped")
    require(result.halo_labels[10, 14:19].all(), "second ring of the taillight dropped above the core")
    require(taillight.halo_count > 0 and taillight.cls == CLASS_RED, "taillight not red")
    require([one.halo_count, two.halo_count, three.halo_count] == [1, 2, 3], "halos not of 1, 2, 3 pixels")
    require(one.cls == CLASS_AMBER and one.low_conf, "one-pixel halo not amber with low confidence")
    require((two.halo_sum_r, two.halo_sum_c) == (72 + 78, 300 + 310), "two-pixel halo not the one built")
    require(two.cls == CLASS_WHITE and two.low_conf, "two-pixel halo not white with low confidence")
    require(three.cls == CLASS_RED and three.low_conf, "three-pixel halo not red with low confidence")
    a, b, _ = mantissas(mixed)
    in_window = settings["amber_low"] * b <= 256 * a < settings["amber_high"] * b
    require(in_window and mixed.cls == CLASS_WHITE and mixed.low_conf, "blend not white by its fit")
    return [raw], settings, None


def a2_zero_case():
    # With HALO_FLOOR 0 a halo can be all C = 0 (a zero denominator) or C so
    # small against R that the shift leaves b = 0. SAT_LEVEL 960 keeps the
    # red sites beside the core out of the halo, since the core raises their
    # interpolated clear to about 1018.
    canvas = Canvas(128, 24, seed=23)
    sources = []
    for left, clear, red in ((11, 0, 600), (41, 25, 900)):
        canvas.block(3, left - 6, 17, 15, clear, red)
        canvas.block(9, left, 3, 3, CORE, CORE)
        sources.append((f"halo of clear {clear} and red {red}", left, 9))
    canvas.lamp(9, 81, ring=3, clear=600, ratio=spectra.ratio("amber_led", 0.5))
    sources.append(("amber LED on the background", 81, 9))
    settings = dict(DIRECTED, halo_floor=0, sat_level=960, black_c=24, **CLASS_SETTINGS)
    raw = canvas.render(noise_sigma=0.0)
    result = model_results([raw], settings)[0]
    print_sources("a2_zero", result, sources)
    require_classes(result, settings)
    zero, shifted, lamp = (object_at(result, left, top) for _, left, top in sources)
    require(zero.halo_count > 0 and zero.halo_sum_cc == 0 and zero.halo_sum_rr > 0, "no halo with C = 0")
    require(shifted.halo_sum_cc > 0 and mantissas(shifted)[1] == 0, "b not shifted to zero")
    require(all(obj.cls == CLASS_WHITE and obj.low_conf for obj in (zero, shifted)),
            "zero denominator not white with low confidence")
    require(lamp.cls == CLASS_AMBER, "amber LED not amber")
    return [raw], settings, None


# One-label sets in bands of 960 cores that end on one row, so the collector
# hands them to the fold back to back. Bands 3 and 4 take the labels freed by
# bands 1 and 2, which are given again from rows 22 and 30.
SET_BANDS = (3, 11, 25, 33)
SET_BLOCK = 32
SET_RATIOS = (("amber_led", 0.5), ("white_led", 0.5), ("red_led", 0.5))


def a3_sets_case():
    width, height = 3840, 40
    canvas = Canvas(width, height, seed=24)
    for top in SET_BANDS:
        for index, left in enumerate(range(1, width - 2, 4)):
            kind, u = SET_RATIOS[index // SET_BLOCK % len(SET_RATIOS)]
            ratio = spectra.ratio(kind, u)
            canvas.block(top - 3, left, 9, 4, 3600, 3600 * ratio)
            canvas.block(top, left, 3, 3, CORE, ratio * CORE)
    frames = [canvas.render()]
    settings = AMBER_DIRECTED
    result = model_results(frames, settings)[0]
    require_classes(result, settings)
    sets = len(SET_BANDS) * width // 4
    require(not result.label_overflow and result.tainted_count == 0, "label overflow")
    require(len(result.collected) == sets and all(obj.members == 1 for obj in result.collected),
            f"not {sets} one-label sets")
    counts = {name: sum(obj.cls == cls for obj in result.collected) for cls, name in CLASS_NAMES.items()}
    print(f"a3_sets: {len(result.collected)} sets, {counts}, {len(result.sent)} sent, truncated white "
          f"{result.truncated_white}, red {result.truncated_red}, amber {result.truncated_amber}")
    require(min(result.truncated_white, result.truncated_red, result.truncated_amber) > 0,
            "a class without truncated objects")
    return frames, settings, None


def nearest_source(obj, sources):
    x = obj.sum_x / obj.area
    y = obj.sum_y / obj.area
    return min(sources, key=lambda lamp: min((x - px) ** 2 + (y - py) ** 2 for py, px in lamp.core_points()))


def amber_scene_case(name, seeds, kind, width, height):
    frames, settings, _ = scene_case(name, seeds, width, height)
    found = 0
    for seed, result in zip(seeds, model_results(frames, settings)):
        sources = build_scene(name, seed, width, height)[1]
        counts = {label: sum(obj.cls == cls for obj in result.sent) for cls, label in CLASS_NAMES.items()}
        amber = [nearest_source(obj, sources) for obj in result.sent if obj.cls == CLASS_AMBER]
        found += sum(lamp.kind == kind for lamp in amber)
        print(f"{name} seed {seed}: {len(result.sent)} sent, {counts}, amber from "
              f"{', '.join(sorted(lamp.emitter for lamp in amber))}")
    require(found > 0, f"no amber object from a {kind} source")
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
    "objects_first": objects_first_case,
    "short_lines": short_lines_case,
    "shortest_lines": shortest_lines_case,
    "short_lattice": short_lattice_case,
    "lattice_widest": lattice_widest_case,
    "lattice_narrow": lambda: lattice_case(8, 1200, 49, 1088),
    "lattice_112": lambda: lattice_case(112, 120, 50, 72),
    # 15 sets of 11 labels stamped on row 62 take 645 collector clocks, more
    # than the rows up to their release row give at 48 clocks a row
    "fishbone": lambda: fishbone_case(32, 10, 82),
    "held_bands": held_bands_case,
    "valid_rise": lambda: lamp_frames(96, 20, [(3, 21)], (33, 34)),
    # lamps above row 10, so the rows that a geometry error zeroes hold
    # background either way
    "valid_geometry": lambda: lamp_frames(96, 24, [(3, 21)], (35, 36, 37, 38), last_row=9),
    "flag5": lambda: lamp_frames(64, 16, [(3, 5), (3, 25), (3, 45), (9, 15), (9, 35), (9, 55)], (39, 40, 41)),
    "raw_rearm": lambda: lamp_frames(64, 32, [(3, 21)], (42, 43, 44), level=300),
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
    "amber_kinds": amber_kinds_case,
    "amber_window": amber_window_case,
    "a2_halos": a2_halos_case,
    "a2_zero": a2_zero_case,
    "a3_sets": a3_sets_case,
    "signals": lambda: amber_scene_case("signals", (2, 3), "turn_signal", 512, 96),
    "sodium": lambda: amber_scene_case("sodium", (2,), "sodium", 640, 360),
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
