"""Directed frames for label recycling.

Each builder of CASES returns (frames, settings), the RAW12 frames and the
register fields that differ from reset. Cores are flat saturated blocks with
clear-site corners, so with DIRECTED settings the opened mask is exactly the
painted cores (Painter.mask). A set whose last row is e ends at stamp e + 1,
and its labels can be given again from row e + 17.
"""

import numpy as np

FULL_WIDTH = 3840
BACKGROUND = 60
CORE_CLEAR = 4095
CORE_RED = 2000
HALO_CLEAR = 900
HALO_RATIO = 0.35
LAST_LABEL = 2046
RELEASE_ROWS = 16

DIRECTED = {"grad_gain": 0, "core_threshold": 3000}


class Painter:
    def __init__(self, height, width=FULL_WIDTH, background=BACKGROUND):
        self.height = height
        self.width = width
        self.clear = np.full((height, width), float(background))
        self.red = np.full((height, width), background / 2.0)
        self.mask = np.zeros((height, width), dtype=bool)

    def halo(self, top, left, rows, cols, ring=3, clear=HALO_CLEAR, ratio=HALO_RATIO):
        # never over a core
        top, left = top - ring, left - ring
        bottom, right = top + rows + 2 * ring, left + cols + 2 * ring
        window = (slice(max(top, 0), min(bottom, self.height)),
                  slice(max(left, 0), min(right, self.width)))
        keep = self.mask[window]
        self.clear[window] = np.where(keep, self.clear[window], clear)
        self.red[window] = np.where(keep, self.red[window], clear * ratio)

    def fill(self, clear=HALO_CLEAR, ratio=HALO_RATIO):
        self.clear[:] = clear
        self.red[:] = clear * ratio

    def core(self, top, left, rows=3, cols=3):
        if top % 2 == 0 and left % 2 == 0:
            raise ValueError(f"core at row {top} column {left} has a red-site corner")
        if rows % 2 == 0 or cols % 2 == 0 or rows < 1 or cols < 1:
            raise ValueError(f"core of {rows} x {cols} needs odd sides")
        if top < 0 or left < 0 or top + rows > self.height or left + cols > self.width:
            raise ValueError(f"core at row {top} column {left} leaves the frame")
        window = (slice(top, top + rows), slice(left, left + cols))
        self.clear[window] = CORE_CLEAR
        self.red[window] = CORE_RED
        self.mask[window] = True

    def cores(self, top, columns, rows=3, cols=3):
        for left in columns:
            self.core(top, left, rows, cols)

    def render(self, cfa_phase=0):
        red_site = np.zeros((self.height, self.width), dtype=bool)
        red_site[cfa_phase >> 1 & 1::2, cfa_phase & 1::2] = True
        value = np.where(red_site, self.red, self.clear)
        return np.clip(np.rint(value), 0, 4095).astype(np.uint16)


def pitch4(count, first=0):
    # 3-pixel cores with one background column between them, at odd columns
    return [4 * k + 1 for k in range(first, first + count)]


def load_bands(painter, first_row, period, count, bands, first_column=0):
    # rows of small cores, one label each, ending every `period` rows
    for band in range(bands):
        painter.cores(first_row + period * band, pitch4(count, first_column))


def u_lamp(painter, top, left, arm_rows, span, ring=2):
    # two arms of 3 columns joined by a 3-row bottom, so two labels meet
    painter.halo(top, left, arm_rows, span, ring)
    painter.core(top, left, arm_rows, 3)
    painter.core(top, left + span - 3, arm_rows, 3)
    painter.core(top + arm_rows - 3, left, 3, span)


def bloom_top(painter, top, left, ring=2):
    # a narrow top row over a wider body that starts three groups further left
    painter.halo(top, left, 7, 23, ring)
    painter.core(top, left + 12, 3, 5)
    painter.core(top + 2, left, 5, 23)


# L1: lamps at the right edge whose halo reaches the last columns, each
# ending in mid-frame, given labels freed from five bands of 600 cores above
# them; as (left, top, rows, cols), ending on columns 3836 to 3839, so the
# halo of the first reaches lane 3 of the last group at distance 3
RIGHT_EDGE_LAMPS = ((3830, 37, 7, 7), (3833, 51, 5, 5), (3832, 63, 5, 7), (3835, 75, 3, 5))
MIDDLE_LAMPS = ((2601, 39, 5, 9), (2701, 51, 5, 9), (2801, 63, 5, 9))


def right_edge():
    painter = Painter(80)
    for left, top, rows, cols in RIGHT_EDGE_LAMPS + MIDDLE_LAMPS:
        painter.halo(top, left, rows, cols)
        painter.core(top, left, rows, cols)
    load_bands(painter, 1, 8, 600, 5)
    return painter


def right_edge_case():
    return [right_edge().render()], dict(DIRECTED, band_top=36, band_bottom=79)


# frame ending with many sets on its last two rows, a lamp on row 0 and an
# object touching the last row; the candidates of rows 46 and 47 can only be
# collected after the flush
def frame_end(height=48):
    painter = Painter(height)
    painter.halo(0, 101, 3, 3)
    painter.core(0, 101)
    painter.halo(20, 3833, height - 20, 7)
    painter.core(21, 3833, height - 21, 7)
    u_lamp(painter, height - 13, 3701, 13, 41)
    for k in range(440):
        painter.core(height - 3, 8 * k + 1)
        painter.core(height - 4, 8 * k + 5)
    return painter


def frame_end_case():
    return [frame_end().render()], dict(DIRECTED)


# more than 2,046 allocations in a frame with far fewer labels live: a band of
# cores every `period` rows holds its labels until 17 rows after it ends, so
# ceil(20 / period) bands are live at once (1,200 labels for the defaults),
# with U lamps and bloom tops among them whose sets hold two labels
def few_live(height=100, period=8, count=400):
    painter = Painter(height)
    bands = (height - 4) // period
    for band in range(bands):
        top = 1 + period * band
        u_lamp(painter, top, 2011 + 40 * (band % 3), 5, 21)
        bloom_top(painter, top, 2301 + 60 * (band % 2))
    load_bands(painter, 1, period, count, bands)
    return painter


def few_live_case():
    settings = dict(DIRECTED, band_top=48, band_bottom=95)
    return [few_live().render()], settings


# L2: frame 0 ends with objects on its last two rows and frame 1 needs more
# than 2,046 labels; frame 1 must not see anything of frame 0
def frame_boundary_case():
    return [frame_end().render(), few_live(48, 6, 450).render()], dict(DIRECTED)


# L3: the counter is spent by row 9 and nothing is freed before row 20, so a
# tall glint starting on row 13 gets 2047; an L-shaped lamp given a recycled
# label on row 21 meets it on row 27 and is tainted; later lamps get labels
def overflow_recycle():
    painter = Painter(64)
    painter.cores(1, pitch4(960))
    painter.cores(5, pitch4(960))
    painter.cores(9, pitch4(126))
    painter.core(13, 2001, 17, 3)
    painter.core(13, 3001)
    painter.core(21, 1961, 9, 3)
    painter.core(27, 1961, 3, 43)
    painter.cores(41, pitch4(100))
    painter.cores(49, pitch4(100))
    return painter


def overflow_recycle_case():
    return [overflow_recycle().render()], dict(DIRECTED)


# labels freed at stamp r are given from row r + 16 and not before: 2,046
# labels are given by row 9, 950 of them end on row 3 (stamp 4) and 960 on
# row 7 (stamp 8)
def earliest_reuse():
    painter = Painter(32)
    painter.cores(1, pitch4(950))
    painter.cores(5, pitch4(960))
    painter.cores(9, pitch4(136))
    painter.core(19, 1)             # row 19: nothing freed yet, 2047
    painter.cores(20, pitch4(959, 1))   # row 20: 950 labels of stamp 4, nine get 2047
    painter.core(23, 1)             # row 23: every label of stamp 4 given, 2047
    painter.cores(24, pitch4(10, 2))    # row 24: labels of stamp 8
    return painter


def earliest_reuse_case():
    return [earliest_reuse().render()], dict(DIRECTED)


# more labels live than exist: 900 columns of cores on a 7-row pitch, each
# column starting 3k mod 7 rows down, so about 129 sets end on every row and a
# core holds its label for about 20 rows (about 2,570 live). At about 6 clocks
# per one-label set the collector needs about 770 of the 1,100 clocks of a row.
# U lamps at the right start their left arm on row 1 and their right arm when
# the labels of the row are spent, so the 2047 arm taints them.
def dense_live(height=64):
    painter = Painter(height)
    for k in range(900):
        top = 1 + (3 * k) % 7
        while top + 3 <= height:
            painter.core(top, 4 * k + 1)
            top += 7
    for left, last, arm in ((3611, 41, 11), (3701, 51, 13), (3781, 61, 11)):
        painter.halo(1, left, last, 43)
        painter.core(1, left, last, 3)
        painter.core(last - arm + 1, left + 40, arm, 3)
        painter.core(last - 2, left, 3, 43)
    return painter


def dense_live_case():
    return [dense_live().render()], dict(DIRECTED)


# halo on every pixel near a core: in the rows between bands of 960 cores
# every lane changes label every group, so each bank takes an update in
# every active clock. Bands end on rows 3 and 13 and 126 cores on row 23,
# which spends the counter exactly, and two bands of 600 on freed labels
# follow from row 41. A collector held off past row 41 leaves the band of
# row 41 without labels while the sets of stamp 4 are due.
def starved():
    painter = Painter(64)
    painter.fill()
    for top, count in ((1, 960), (11, 960), (21, 126), (41, 600), (51, 600)):
        painter.cores(top, pitch4(count))
    return painter


# combs of one label each with 959 teeth ending on one row, every 10 rows, so
# each comb queues 959 candidates of which the first collects it, and a
# collector held off from row 2 leaves 959 of them pending per comb
def combs(height=48, count=4):
    painter = Painter(height)
    for comb in range(count):
        top = 1 + 10 * comb
        painter.core(top, 1, 3, 3835)
        painter.cores(top + 3, pitch4(959), rows=5)
    return painter


def quiet(height=48):
    painter = Painter(height)
    for left, top in ((401, 9), (1201, 21), (2801, 33)):
        painter.halo(top, left, 5, 9)
        painter.core(top, left, 5, 9)
    u_lamp(painter, 11, 3001, 9, 21)
    return painter


def starved_case():
    frame = starved().render()
    return [frame, frame, quiet(64).render()], dict(DIRECTED)


def combs_case():
    frame = combs().render()
    return [frame, frame, quiet(48).render()], dict(DIRECTED)


# one set of 900 labels: 900 bars joined by a rake on rows 10 to 12, collected
# member by member about six rows later, then lamps with recycled labels
def rake(height=48):
    painter = Painter(height)
    painter.halo(1, 1, 12, 3599, ring=2)
    painter.cores(1, pitch4(900), rows=9)
    painter.core(10, 1, 3, 3599)
    load_bands(painter, 17, 8, 300, (height - 18) // 8, first_column=100)
    return painter


def rake_case():
    frames = [quiet().render(), rake().render(), rake().render(), quiet().render()]
    return frames, dict(DIRECTED)


# merges by rank over many levels: 512 bars joined in a binary tournament,
# level l joining neighbouring blocks of 2^(l-1) bars on rows 4l + 1 to 4l + 3,
# then a rake over every bar; below it 900 more bars, raked at once
def tournament(height=64):
    painter = Painter(height)
    bars = 512
    levels = 9
    rake_row = 4 * levels + 4
    painter.cores(1, pitch4(bars), rows=rake_row - 1)
    for level in range(1, levels + 1):
        block = 1 << level
        for first in range(0, bars, block):
            joint = first + block // 2 - 1
            painter.core(4 * level + 1, 4 * joint + 4, 3, 1)
    painter.core(rake_row, 1, 3, 4 * bars - 1)
    second = rake_row + 4
    painter.cores(second, pitch4(900), rows=9)
    painter.core(second + 9, 1, 3, 3599)
    return painter


def tournament_case():
    return [tournament().render(), quiet(64).render()], dict(DIRECTED)


# two brick walls of 3x3 cores, each course shifted by two columns, so every
# brick touches two bricks of the course above, each wall closed by a floor
# row: course 1 of each wall queues 959 pairs (rows 4 and 20), 1,918 against
# a queue of 1,024 when the merge engine is held off across both. Each wall
# ends in one run, one candidate, so the first wall (stamp 16) is collected
# well before row 32 once the engine drains.
def brick_wall(height=40):
    painter = Painter(height)
    for first, courses in ((1, 4), (17, 3)):
        for course in range(courses):
            shift = 2 * (course % 2)
            painter.cores(first + 3 * course, [4 * m + 1 + shift for m in range(960 - course % 2)])
        painter.core(first + 3 * courses, 1, 3, 3839)
    return painter


def brick_wall_case():
    return [brick_wall().render(), quiet(40).render()], dict(DIRECTED)


# halo updates from three lanes into one bank: comb teeth of one label end on
# row 22 and small cores start on row 24 between them, so on row 23 lanes 1
# to 3 change label every group and the comb's bank takes three updates every
# two clocks, more than the one a clock that it drains
def bank_flood(height=40):
    painter = Painter(height)
    painter.fill()
    painter.core(1, 1, 3, 3835)
    for m in range(479):
        painter.core(4, 8 * m + 1, 19, 3)
        painter.core(24, 8 * m + 5)
    return painter


def bank_flood_case():
    return [bank_flood().render(), quiet(40).render()], dict(DIRECTED)


# At most one candidate per label waits in the collector, so never more than
# 2,046. A comb every 6 rows whose 960 one-row teeth end on one row gives 960
# candidates of one label at one stamp. Teeth sit on odd rows, because a red
# site in the gap under a bar between two teeth reads as core.
def comb_rows(height=32, count=5):
    painter = Painter(height)
    for comb in range(count):
        top = 6 * comb
        painter.core(top, 1, 3, FULL_WIDTH - 1)
        painter.cores(top + 3, pitch4(960), rows=1)
    return painter


def comb_rows_case():
    return [comb_rows().render()], dict(DIRECTED)


# staircases of 120 sets, each a bar with 8 teeth 1 to 8 rows long, so every
# set ends one run at each of 8 consecutive stamps; teeth are painted a row
# at a time because a core needs odd sides
STAIR_TEETH = 8


def staircases(height=40, teeth=STAIR_TEETH):
    painter = Painter(height)
    pitch = 4 * teeth
    for first in range(0, height - teeth - 3, teeth + 4):
        for left in range(1, FULL_WIDTH, pitch):
            painter.core(first, left, 3, pitch - 1)
            for tooth in range(teeth):
                for row in range(first + 3, first + 4 + tooth):
                    painter.core(row, left + 4 * tooth, 1, 3)
    return painter


def staircases_case():
    return [staircases().render()], dict(DIRECTED)


# bursts of one-core sets: 960 end at stamp 4 and 960 at stamp 8, before the
# collector takes the first, and 126 more spend the counter; each burst comes
# back on the labels freed 16 rows after the stamp of the one it replaces
BURSTS = ((1, 960), (5, 960), (9, 126), (21, 960), (25, 960), (29, 126), (41, 960))


def bursts(height=48):
    painter = Painter(height)
    for top, count in BURSTS:
        painter.cores(top, pitch4(count))
    return painter


def bursts_case():
    return [bursts().render()], dict(DIRECTED)


# Two sets stranded with every label. Set A is 960 bars raked on rows 4 to 6,
# a leg at the right edge, 959 more bars raked on rows 12 to 14 and a leg
# down to row 22. Set B is 127 bars raked on rows 20 to 22, which spend the
# counter on row 17. Nothing has ended by row 23, so each base there starts
# left of its set with 2047 and joins it, and the rows below the bases keep
# 2047. Without the bases both sets end at stamp 23 and their labels come
# back on row 39, in time for the 100 cores of row 41.
STRANDED_LAST_ROW = 23
STRANDED_SETS = (960 + 959, 127)
LATE_CORES = 100


def stranded(height=46, bases=True):
    painter = Painter(height)
    last = FULL_WIDTH - 3

    painter.cores(1, pitch4(960))
    painter.core(4, 1, 3, FULL_WIDTH - 1)
    painter.core(7, last, 7, 3)
    painter.cores(9, pitch4(959))
    painter.core(12, 1, 3, FULL_WIDTH - 1)
    painter.core(15, last, 7, 3)
    painter.core(22, last, 1, 3)

    painter.cores(17, pitch4(127, 2))
    painter.core(20, 9, 3, 507)

    if bases:
        painter.core(STRANDED_LAST_ROW, 1, 3, 11)
        painter.core(STRANDED_LAST_ROW, last - 8, 3, 11)

    painter.cores(41, pitch4(LATE_CORES))
    return painter


def stranded_case():
    return [stranded().render(), stranded(bases=False).render()], dict(DIRECTED)

CASES = {
    "rc_right_edge": right_edge_case,
    "rc_frame_end": frame_end_case,
    "rc_few_live": few_live_case,
    "rc_boundary": frame_boundary_case,
    "rc_overflow": overflow_recycle_case,
    "rc_reuse": earliest_reuse_case,
    "rc_dense": dense_live_case,
    "rc_starved": starved_case,
    "rc_combs": combs_case,
    "rc_rake": rake_case,
    "rc_tournament": tournament_case,
    "rc_bricks": brick_wall_case,
    "rc_bank_flood": bank_flood_case,
    "rc_comb_rows": comb_rows_case,
    "rc_staircases": staircases_case,
    "rc_bursts": bursts_case,
    "rc_stranded": stranded_case,
}
