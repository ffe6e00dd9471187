import dataclasses
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
for path in (ROOT / "model", ROOT / "tests"):
    if str(path) not in sys.path:
        sys.path.insert(0, str(path))

import numpy as np  # noqa: E402
from lampmodel import FrameState, Registers, process_frame  # noqa: E402

from cases.scenes import build_scene  # noqa: E402
from reference import check_frame  # noqa: E402

FULL_HEIGHT = 2160


def registers(raw, **settings):
    height, width = raw.shape
    regs = Registers(active_width=width // 4, active_height=height)
    for name, value in settings.items():
        if not hasattr(regs, name):
            raise AttributeError(f"Registers has no field {name}")
        setattr(regs, name, value)
    return regs


def scaled_band(height):
    return round(960 * height / FULL_HEIGHT), round(1200 * height / FULL_HEIGHT)


def scene_registers(raw):
    top, bottom = scaled_band(raw.shape[0])
    return registers(raw, band_top=top, band_bottom=bottom)


def run(raw, regs=None, state=None, **flags):
    regs = regs if regs is not None else registers(raw)
    state = state if state is not None else FrameState()
    expected = (state.frame_number + 1) & 0xFFFFFFFF
    result = process_frame(raw, regs, state, **flags)
    return result, regs, expected


def run_and_check(raw, regs=None, state=None, **flags):
    result, regs, number = run(raw, regs, state, **flags)
    ref = check_frame(result, regs, frame_number=number, **flags)
    return result, ref


def scene(name, seed, width, height):
    raw, sources = build_scene(name, seed, width, height)
    return raw, sources, scene_registers(raw)


def replace(obj, **changes):
    return dataclasses.replace(obj, **changes)


def red_sites(height, width, cfa_phase=0):
    sites = np.zeros((height, width), dtype=bool)
    sites[cfa_phase >> 1 & 1::2, cfa_phase & 1::2] = True
    return sites


def paint(height, width, blocks, background=0):
    # blocks are (top, bottom, left, right, clear, red), inclusive, later ones painted over earlier
    raw = np.full((height, width), background, dtype=np.uint16)
    sites = red_sites(height, width)
    for top, bottom, left, right, clear, red in blocks:
        window = (slice(top, bottom + 1), slice(left, right + 1))
        raw[window] = np.where(sites[window], red, clear)
    return raw


def directed_registers(raw, **settings):
    # without the gradient term and with the core threshold at 3000, the core mask of a flat
    # saturated block whose corners are clear sites is exactly that block
    settings.setdefault("grad_gain", 0)
    settings.setdefault("core_threshold", 3000)
    return registers(raw, **settings)
