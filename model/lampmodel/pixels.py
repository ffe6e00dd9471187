import numpy as np


def site_masks(height, width, cfa_phase):
    row_parity = (cfa_phase >> 1) & 1
    column_parity = cfa_phase & 1
    red_row = (np.arange(height) % 2 == row_parity)[:, None]
    red_column = (np.arange(width) % 2 == column_parity)[None, :]
    return red_row, red_column


def condition(raw, regs):
    height, width = raw.shape
    red_row, red_column = site_masks(height, width, regs.cfa_phase)
    red = red_row & red_column

    value = raw.astype(np.int64)
    black = np.where(red, regs.black_r, regs.black_c)
    gain = np.where(red, regs.gain_r, regs.gain_c)
    offset = np.asarray(regs.coloff, dtype=np.int64)[:width]
    difference = value - black - offset[None, :]
    gained = np.clip((difference * gain) >> 10, 0, 4095)

    dy = np.arange(height, dtype=np.int64) - (height >> 1)
    row_gain = 1024 + ((regs.shade * dy * dy) >> 22)
    return np.minimum((gained * row_gain[:, None]) >> 10, 4095)


def reconstruct(cond, regs):
    height, width = cond.shape
    red_row, red_column = site_masks(height, width, regs.cfa_phase)
    red = red_row & red_column

    # zero outside the frame
    padded = np.zeros((height + 4, width + 4), dtype=np.int64)
    padded[2:-2, 2:-2] = cond

    def at(dy, dx):
        return padded[2 + dy:2 + dy + height, 2 + dx:2 + dx + width]

    centre = at(0, 0)
    laplacian = 4 * centre - at(-2, 0) - at(2, 0) - at(0, -2) - at(0, 2)
    gradient = (regs.grad_gain * laplacian) >> 6

    up, down, left, right = at(-1, 0), at(1, 0), at(0, -1), at(0, 1)
    corners = (at(-1, -1), at(-1, 1), at(1, -1), at(1, 1))
    cross = (up + down + left + right + 2) >> 2
    across = (left + right + 1) >> 1
    along = (up + down + 1) >> 1
    diagonal = (corners[0] + corners[1] + corners[2] + corners[3] + 2) >> 2

    interpolated = np.where(red_row, across, np.where(red_column, along, diagonal))
    r = np.where(red, centre, np.clip(interpolated + gradient, 0, 4095))
    c = np.where(red, np.clip(cross + gradient, 0, 4095), centre)

    # red flag from the red samples that R uses
    sat = regs.sat_level
    flag_across = (left >= sat) | (right >= sat)
    flag_along = (up >= sat) | (down >= sat)
    flag_diagonal = ((corners[0] >= sat) | (corners[1] >= sat)
                     | (corners[2] >= sat) | (corners[3] >= sat))
    rflag = np.where(red, centre >= sat,
                     np.where(red_row, flag_across,
                              np.where(red_column, flag_along, flag_diagonal)))
    return r, c, rflag


def _square(mask, combine, fill):
    height, width = mask.shape
    padded = np.full((height + 2, width + 2), fill, dtype=bool)
    padded[1:-1, 1:-1] = mask
    rows = combine(combine(padded[:, :-2], padded[:, 1:-1]), padded[:, 2:])
    return combine(combine(rows[:-2], rows[1:-1]), rows[2:])


def core_and_opening(c, regs):
    core = c >= regs.core_threshold
    eroded = _square(core, np.logical_and, False)
    opened = _square(eroded, np.logical_or, False)
    return core, eroded, opened
