import dataclasses

import numpy as np
import pytest

from cases.scenes import build_scene
from reference import (RECORD_FIELDS, compare_datagrams, compare_objects, decode_record,
                       reference_frame)
from support import run, run_and_check, scene, scene_registers

SCENES = [
    ("pairs", 1, 1280, 720),
    ("pairs", 2, 640, 360),
    ("bloom", 1, 1280, 720),
    ("bloom", 3, 1280, 720),
    ("u_merge", 1, 1280, 720),
    ("u_merge", 2, 1280, 720),
    ("distant", 1, 1280, 720),
    ("crowd", 1, 1280, 720),
    ("overflow", 1, 480, 272),
    ("traffic", 1, 1280, 720),
    ("traffic", 4, 640, 360),
    ("signals", 1, 1280, 720),
    ("sodium", 1, 1280, 720),
    ("hard", 1, 1280, 720),
]


@pytest.mark.parametrize("name,seed,width,height", SCENES)
def test_scene_against_reference(name, seed, width, height):
    raw, sources, regs = scene(name, seed, width, height)
    result, ref = run_and_check(raw, regs)
    assert len(result.sent) == len(ref.sent)
    assert ref.count > 0


@pytest.mark.parametrize("phase", [1, 2, 3])
def test_other_cfa_phases(phase):
    raw, _ = build_scene("traffic", 6, 1280, 720, cfa_phase=phase)
    regs = scene_registers(raw)
    regs.cfa_phase = phase
    result, ref = run_and_check(raw, regs)
    assert ref.count > 0


def test_opening_recomputed_from_clear_plane():
    raw, _, regs = scene("bloom", 2, 1280, 720)
    result, _, _ = run(raw, regs)
    core = result.c >= regs.core_threshold
    height, width = core.shape
    padded = np.zeros((height + 2, width + 2), dtype=bool)
    padded[1:-1, 1:-1] = core
    eroded = np.ones_like(core)
    for dy in range(3):
        for dx in range(3):
            eroded &= padded[dy:dy + height, dx:dx + width]
    padded[1:-1, 1:-1] = eroded
    opened = np.zeros_like(core)
    for dy in range(3):
        for dx in range(3):
            opened |= padded[dy:dy + height, dx:dx + width]
    assert np.array_equal(opened, result.opened)
    assert np.array_equal(eroded, result.eroded)
    assert opened.any()


@pytest.fixture(scope="module")
def pairs_frame():
    raw, _, regs = scene("pairs", 1, 1280, 720)
    result, _, number = run(raw, regs)
    ref = reference_frame(result.opened, result.r, result.c, result.rflag, regs)
    assert len(ref.sent) >= 2
    assert not compare_datagrams(result.datagrams, ref, number)
    return result, ref, number


@pytest.mark.parametrize("field", [name for name, _, _ in RECORD_FIELDS])
def test_altered_record_fails(pairs_frame, field):
    result, ref, number = pairs_frame
    lsb = dict((name, low) for name, _, low in RECORD_FIELDS)[field]
    datagrams = [bytearray(payload) for payload in result.datagrams]
    record = datagrams[0][32 + 64:32 + 128]
    word = int.from_bytes(record, "little") ^ (1 << lsb)
    datagrams[0][32 + 64:32 + 128] = word.to_bytes(64, "little")
    differences = compare_datagrams([bytes(d) for d in datagrams], ref, number)
    assert any(f": {field} " in line for line in differences), differences
    assert decode_record(bytes(datagrams[0][96:160]))[field] != decode_record(result.datagrams[0][96:160])[field]


@pytest.mark.parametrize("offset,name", [(1, "version"), (4, "frame"), (10, "list_records"),
                                          (14, "tainted"), (16, "truncated_white"),
                                          (18, "truncated_red"), (20, "truncated_amber"),
                                          (21, "truncated_amber"), (22, "labels_given"),
                                          (24, "untainted"),
                                          (30, "zero")])
def test_altered_header_fails(pairs_frame, offset, name):
    result, ref, number = pairs_frame
    payload = bytearray(result.datagrams[0])
    payload[offset] ^= 1
    differences = compare_datagrams([bytes(payload)] + list(result.datagrams[1:]), ref, number)
    shown = "frame number" if name == "frame" else f"header {name} "
    assert any(shown in line for line in differences), differences


def test_missing_and_reordered_records_fail(pairs_frame):
    result, ref, number = pairs_frame
    payload = bytes(result.datagrams[0])
    body = payload[32:]
    shortened = payload[:32] + body[:-64]
    assert compare_datagrams([shortened] + list(result.datagrams[1:]), ref, number)
    swapped = payload[:32] + body[64:128] + body[:64] + body[128:]
    assert compare_datagrams([swapped] + list(result.datagrams[1:]), ref, number)


def test_altered_object_fails(pairs_frame):
    result, ref, _ = pairs_frame
    assert not compare_objects(result.objects, ref)
    changed = list(result.objects)
    changed[0] = dataclasses.replace(changed[0], halo_sum_rc=changed[0].halo_sum_rc + 1)
    assert compare_objects(changed, ref)
