RECORD_BYTES = 64
HEADER_BYTES = 32
RECORDS_PER_DATAGRAM = 22

# object record bits, msb and lsb as in the interface tables
RECORD_FIELDS = (
    ("cls", 1, 0),
    ("low_conf", 2, 2),
    ("in_band", 3, 3),
    ("reserved", 4, 4),
    ("xmin", 16, 5),
    ("ymin", 28, 17),
    ("xmax", 40, 29),
    ("ymax", 52, 41),
    ("area", 75, 53),
    ("sum_x", 109, 76),
    ("sum_y", 143, 110),
    ("sum_xx", 189, 144),
    ("sum_yy", 233, 190),
    ("sum_xy", 277, 234),
    ("halo_count", 300, 278),
    ("halo_sum_r", 335, 301),
    ("halo_sum_c", 370, 336),
    ("halo_sum_rc", 417, 371),
    ("halo_sum_cc", 464, 418),
    ("halo_sum_rr", 511, 465),
)

# object list header, byte offsets as in the interface tables
HEADER_FIELDS = (
    ("type", 0, 0),
    ("version", 1, 1),
    ("index", 2, 3),
    ("frame", 4, 7),
    ("records", 8, 9),
    ("list_records", 10, 11),
    ("flags", 12, 13),
    ("tainted", 14, 15),
    ("truncated_white", 16, 17),
    ("truncated_red", 18, 19),
    ("truncated_amber", 20, 21),
    ("labels_given", 22, 23),
    ("untainted", 24, 25),
    ("zero", 26, 31),
)

FLAG_LAST = 1 << 0
FLAG_LABEL_OVERFLOW = 1 << 1
FLAG_QUEUE_OVERFLOW = 1 << 2
FLAG_GEOMETRY = 1 << 3
FLAG_TRUNCATED = 1 << 4
FLAG_EARLIER_DROPPED = 1 << 5
FLAG_COLLECTOR_LATE = 1 << 6


def field_width(name):
    for field, msb, lsb in RECORD_FIELDS:
        if field == name:
            return msb - lsb + 1
    raise KeyError(name)


def encode_record(values):
    word = 0
    for name, msb, lsb in RECORD_FIELDS:
        value = int(values.get(name, 0))
        if not 0 <= value < 1 << (msb - lsb + 1):
            raise ValueError(f"{name} = {value} does not fit bits {msb}:{lsb}")
        word |= value << lsb
    return word.to_bytes(RECORD_BYTES, "little")


def decode_record(data):
    if len(data) != RECORD_BYTES:
        raise ValueError(f"record of {len(data)} bytes")
    word = int.from_bytes(data, "little")
    return {name: (word >> lsb) & ((1 << (msb - lsb + 1)) - 1) for name, msb, lsb in RECORD_FIELDS}


def decode_header(payload):
    if len(payload) < HEADER_BYTES:
        raise ValueError(f"datagram of {len(payload)} bytes has no full header")
    return {name: int.from_bytes(payload[first:last + 1], "little") for name, first, last in HEADER_FIELDS}


def encode_header(values):
    payload = bytearray(HEADER_BYTES)
    for name, first, last in HEADER_FIELDS:
        size = last - first + 1
        payload[first:last + 1] = int(values.get(name, 0)).to_bytes(size, "little")
    return bytes(payload)


def split_datagram(payload):
    header = decode_header(payload)
    body = payload[HEADER_BYTES:]
    if len(body) % RECORD_BYTES:
        raise ValueError(f"datagram body of {len(body)} bytes is not whole records")
    records = [bytes(body[i:i + RECORD_BYTES]) for i in range(0, len(body), RECORD_BYTES)]
    return header, records

