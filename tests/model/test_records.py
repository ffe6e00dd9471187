import numpy as np
import pytest
from lampmodel import LampObject, pack_record, unpack_record

from reference import RECORD_FIELDS, decode_header, decode_record, encode_record, field_width
from support import registers, run

# field widths from the accumulator section of the specification
SPEC_WIDTHS = {
    "xmin": 12, "ymin": 12, "xmax": 12, "ymax": 12, "area": 23, "sum_x": 34, "sum_y": 34,
    "sum_xx": 46, "sum_yy": 44, "sum_xy": 44, "halo_count": 23, "halo_sum_r": 35,
    "halo_sum_c": 35, "halo_sum_rc": 47, "halo_sum_cc": 47, "halo_sum_rr": 47,
}

# full-frame values from the same section
FULL_FRAME = {
    "xmin": 0, "ymin": 0, "xmax": 3839, "ymax": 2159, "area": 8_294_400,
    "sum_x": 15_921_100_800, "sum_y": 8_953_804_800, "sum_xx": 40_752_711_014_400,
    "sum_yy": 12_890_494_310_400, "sum_xy": 17_186_828_313_600,
}
HALO_MAX = {"halo_sum_r": 33_965_568_000, "halo_sum_c": 33_965_568_000,
            "halo_sum_rc": 139_089_000_960_000, "halo_sum_cc": 139_089_000_960_000,
            "halo_sum_rr": 139_089_000_960_000}

LAMP_FIELDS = ("label", "tainted", "xmin", "ymin", "xmax", "ymax", "area", "sum_x", "sum_y",
               "sum_xx", "sum_yy", "sum_xy", "halo_count", "halo_sum_r", "halo_sum_c",
               "halo_sum_rc", "halo_sum_cc", "halo_sum_rr", "cls", "low_conf", "in_band")


def lamp(**values):
    fields = {name: 0 for name in LAMP_FIELDS}
    fields.update(tainted=False, low_conf=False, in_band=False)
    fields.update(values)
    return LampObject(**fields)


def test_record_table_covers_512_bits():
    bits = np.zeros(512, dtype=int)
    for _, msb, lsb in RECORD_FIELDS:
        bits[lsb:msb + 1] += 1
    assert bits.tolist() == [1] * 512
    for name, width in SPEC_WIDTHS.items():
        assert field_width(name) == width, name


def test_full_frame_sums_fit():
    for name, value in {**FULL_FRAME, **HALO_MAX}.items():
        assert value < 1 << SPEC_WIDTHS[name], name


def test_pack_matches_interface_table():
    # a distinct pattern in every field, so a shifted or swapped field shows
    rng = np.random.default_rng(7)
    for _ in range(200):
        values = {name: int(rng.integers(0, 1 << width)) for name, width in SPEC_WIDTHS.items()}
        values.update(cls=int(rng.integers(0, 3)), low_conf=bool(rng.integers(0, 2)),
                      in_band=bool(rng.integers(0, 2)))
        data = pack_record(lamp(**values))
        assert data == encode_record(values)
        decoded = decode_record(data)
        assert decoded["reserved"] == 0
        unpacked = unpack_record(data)
        for name, value in values.items():
            assert int(unpacked[name]) == int(value), name


def test_single_bits_land_at_table_offsets():
    for name, msb, lsb in RECORD_FIELDS:
        if name == "reserved":
            continue
        data = pack_record(lamp(**{name: 1}))
        assert int.from_bytes(data, "little") == 1 << lsb, name
        top = (1 << (msb - lsb + 1)) - 1 if name != "cls" else 2
        data = pack_record(lamp(**{name: top}))
        assert int.from_bytes(data, "little") == top << lsb, name


def test_full_width_fields_round_trip():
    values = dict(FULL_FRAME)
    values.update({name: (1 << SPEC_WIDTHS[name]) - 1 for name in HALO_MAX})
    values["halo_count"] = (1 << 23) - 1
    values.update(cls=2, low_conf=True, in_band=True)
    data = pack_record(lamp(**values))
    assert data == encode_record(values)
    assert int.from_bytes(data, "little") >> 465 == (1 << 47) - 1
    unpacked = unpack_record(data)
    for name, value in values.items():
        assert int(unpacked[name]) == int(value), name


def test_oversized_field_is_refused():
    with pytest.raises(ValueError):
        pack_record(lamp(area=1 << 23))


def test_full_frame_object():
    # R10: every pixel saturated; the lower core threshold keeps the border red sites in the mask.
    # no pixel is left for the halo, so the halo sums and the amber moment are zero
    raw = np.full((2160, 3840), 4095, dtype=np.uint16)
    result, _, _ = run(raw, registers(raw, core_threshold=3000))
    assert bool(result.opened.all())
    assert len(result.objects) == 1 and len(result.sent) == 1
    obj = result.objects[0]
    for name, value in FULL_FRAME.items():
        assert getattr(obj, name) == value, name

    header = decode_header(result.datagrams[0])
    assert header["records"] == 1 and header["list_records"] == 1
    record = decode_record(result.datagrams[0][32:96])
    for name, value in FULL_FRAME.items():
        assert record[name] == value, name
    assert record["halo_sum_rr"] == 0 and record["reserved"] == 0
    assert result.datagrams[0][32:96] == encode_record({**FULL_FRAME, "cls": obj.cls,
                                                         "low_conf": obj.low_conf,
                                                         "in_band": obj.in_band})
