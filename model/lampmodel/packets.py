import struct

import numpy as np

from .registers import check_registers

TYPE_OBJECTS = 1
TYPE_RAW = 3
VERSION = 1
HEADER_BYTES = 32
RECORD_BYTES = 64
RECORDS_PER_DATAGRAM = 22
GROUPS_PER_DATAGRAM = 180

FLAG_LAST = 1 << 0
FLAG_LABEL_OVERFLOW = 1 << 1
FLAG_QUEUE_OVERFLOW = 1 << 2
FLAG_GEOMETRY = 1 << 3
FLAG_TRUNCATED = 1 << 4
FLAG_EARLIER_DROP = 1 << 5
FLAG_COLLECTOR_LATE = 1 << 6

# object record fields as (name, lsb, width)
RECORD_FIELDS = (
    ("cls", 0, 2),
    ("low_conf", 2, 1),
    ("in_band", 3, 1),
    ("xmin", 5, 12),
    ("ymin", 17, 12),
    ("xmax", 29, 12),
    ("ymax", 41, 12),
    ("area", 53, 23),
    ("sum_x", 76, 34),
    ("sum_y", 110, 34),
    ("sum_xx", 144, 46),
    ("sum_yy", 190, 44),
    ("sum_xy", 234, 44),
    ("halo_count", 278, 23),
    ("halo_sum_r", 301, 35),
    ("halo_sum_c", 336, 35),
    ("halo_sum_rc", 371, 47),
    ("halo_sum_cc", 418, 47),
    ("halo_sum_rr", 465, 47),
)
RESERVED_BIT = 4
CLASSES = (0, 1, 2)
FLAG_FIELDS = ("low_conf", "in_band")


def pack_record(obj):
    value = 0
    for name, lsb, width in RECORD_FIELDS:
        field = int(getattr(obj, name))
        if not 0 <= field < 1 << width:
            raise ValueError(f"record field {name} = {field} does not fit {width} bits")
        value |= field << lsb
    return value.to_bytes(RECORD_BYTES, "little")


def unpack_record(data):
    if len(data) != RECORD_BYTES:
        raise ValueError(f"a record is {RECORD_BYTES} bytes, got {len(data)}")
    value = int.from_bytes(data, "little")
    if (value >> RESERVED_BIT) & 1:
        raise ValueError("reserved bit is not zero")
    fields = {}
    for name, lsb, width in RECORD_FIELDS:
        fields[name] = (value >> lsb) & ((1 << width) - 1)
    if fields["cls"] not in CLASSES:
        raise ValueError(f"class {fields['cls']} does not exist")
    for name in FLAG_FIELDS:
        fields[name] = bool(fields[name])
    return fields


def common_header(kind, index, frame_number):
    return struct.pack("<BBHI", kind, VERSION, index, frame_number & 0xFFFFFFFF)


def object_datagrams(frame_number, records, flags, *, tainted, truncated_white,
                     truncated_red, truncated_amber, labels_given, untainted):
    chunks = [records[start:start + RECORDS_PER_DATAGRAM]
              for start in range(0, len(records), RECORDS_PER_DATAGRAM)] or [[]]
    datagrams = []
    for index, chunk in enumerate(chunks):
        last = FLAG_LAST if index == len(chunks) - 1 else 0
        header = common_header(TYPE_OBJECTS, index, frame_number) + struct.pack(
            "<HHHHHHHHH6x", len(chunk), len(records), flags | last, tainted,
            truncated_white, truncated_red, truncated_amber, labels_given, untainted)
        datagrams.append(header + b"".join(chunk))
    return datagrams


def raw_window_datagrams(raw, regs, frame_number):
    # clipped to the active area
    check_registers(regs)
    raw = np.asarray(raw)
    height, width = raw.shape
    top = min(regs.raw_y, height)
    bottom = min(regs.raw_y + regs.raw_height, height)
    left = min(4 * regs.raw_x, width)
    right = min(4 * (regs.raw_x + regs.raw_width), width)
    window = raw[top:bottom, left:right].astype("<u2")
    groups = window.reshape(-1, 4)
    total = len(groups)

    datagrams = []
    for index, start in enumerate(range(0, max(total, 1), GROUPS_PER_DATAGRAM)):
        chunk = groups[start:start + GROUPS_PER_DATAGRAM]
        header = common_header(TYPE_RAW, index, frame_number) + struct.pack(
            "<HHHHHH12x", len(chunk), total, regs.raw_x, regs.raw_y,
            (right - left) // 4, bottom - top)
        datagrams.append(header + chunk.tobytes())
    return datagrams
