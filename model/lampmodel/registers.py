from dataclasses import dataclass, field

import numpy as np

MAX_COLUMNS = 3840
MAX_RECORDS = 512
COLUMN_OFFSET_BASE = 0x1000
CONTROL = 0x002
CONTROL_ENABLE = 0x1


def _zero_offsets():
    return np.zeros(MAX_COLUMNS, dtype=np.int16)


@dataclass
class Registers:
    active_width: int = 960
    active_height: int = 2160
    cfa_phase: int = 0
    black_r: int = 0
    black_c: int = 0
    gain_r: int = 0x400
    gain_c: int = 0x400
    shade: int = 0
    grad_gain: int = 8
    core_threshold: int = 4000
    sat_level: int = 4000
    halo_floor: int = 256
    red_threshold: int = 181
    amber_low: int = 107
    amber_high: int = 127
    fit_threshold: int = 176
    min_halo: int = 8
    band_top: int = 960
    band_bottom: int = 1200
    max_records: int = 512
    list_deadline: int = 48
    raw_x: int = 0
    raw_y: int = 0
    raw_width: int = 16
    raw_height: int = 64
    coloff: np.ndarray = field(default_factory=_zero_offsets)


@dataclass
class FrameState:
    frame_number: int = 0
    earlier_drop: bool = False


# legal range of every field, from the register map
FIELD_RANGES = {
    "active_width": (4, 960),
    "active_height": (8, 2160),
    "cfa_phase": (0, 3),
    "black_r": (0, 4095),
    "black_c": (0, 4095),
    "gain_r": (0, 16383),
    "gain_c": (0, 16383),
    "shade": (0, 65535),
    "grad_gain": (0, 63),
    "core_threshold": (0, 4095),
    "sat_level": (0, 4095),
    "halo_floor": (0, 4095),
    "red_threshold": (0, 511),
    "min_halo": (0, 65535),
    "band_top": (0, 4095),
    "band_bottom": (0, 4095),
    "max_records": (0, 1023),
    "list_deadline": (0, 65535),
    "amber_low": (0, 511),
    "amber_high": (0, 511),
    "fit_threshold": (0, 511),
    "raw_x": (0, 1023),
    "raw_y": (0, 4095),
    "raw_width": (1, 960),
    "raw_height": (1, 4095),
}

# frame registers as (address, [(field, lsb), ...])
FRAME_REGISTERS = [
    (0x010, [("active_width", 0)]),
    (0x011, [("active_height", 0)]),
    (0x012, [("cfa_phase", 0)]),
    (0x013, [("black_r", 0), ("black_c", 16)]),
    (0x014, [("gain_r", 0), ("gain_c", 16)]),
    (0x015, [("shade", 0)]),
    (0x016, [("grad_gain", 0)]),
    (0x017, [("core_threshold", 0)]),
    (0x018, [("sat_level", 0)]),
    (0x019, [("halo_floor", 0)]),
    (0x01A, [("red_threshold", 0)]),
    (0x01B, [("min_halo", 0)]),
    (0x01C, [("band_top", 0)]),
    (0x01D, [("band_bottom", 0)]),
    (0x01E, [("max_records", 0)]),
    (0x01F, [("list_deadline", 0)]),
    (0x02A, [("amber_low", 0), ("amber_high", 16)]),
    (0x02B, [("fit_threshold", 0)]),
    (0x030, [("raw_x", 0)]),
    (0x031, [("raw_y", 0)]),
    (0x032, [("raw_width", 0)]),
    (0x033, [("raw_height", 0)]),
]


def check_registers(regs):
    for name, (low, high) in FIELD_RANGES.items():
        value = getattr(regs, name)
        if int(value) != value or not low <= value <= high:
            raise ValueError(f"register field {name} = {value} is outside {low}..{high}")
    if regs.raw_width * regs.raw_height > 2048:
        raise ValueError("raw window exceeds 2048 groups")
    offsets = np.asarray(regs.coloff)
    if offsets.shape != (MAX_COLUMNS,):
        raise ValueError(f"coloff must hold {MAX_COLUMNS} entries")
    if offsets.min() < -256 or offsets.max() > 255:
        raise ValueError("coloff entries must fit signed 9 bits")


def register_writes(regs):
    check_registers(regs)
    writes = []
    for column, offset in enumerate(np.asarray(regs.coloff).tolist()):
        if offset:
            writes.append((COLUMN_OFFSET_BASE + column, offset & 0x1FF))
    for address, fields in FRAME_REGISTERS:
        data = 0
        for name, lsb in fields:
            data |= int(getattr(regs, name)) << lsb
        writes.append((address, data))
    writes.append((CONTROL, CONTROL_ENABLE))
    return writes
