from .objects import reference_frame
from .records import FLAG_LAST, RECORD_FIELDS, RECORDS_PER_DATAGRAM, decode_record, split_datagram

OBJECT_FIELDS = ("xmin", "ymin", "xmax", "ymax", "area", "sum_x", "sum_y", "sum_xx", "sum_yy",
                 "sum_xy", "halo_count", "halo_sum_r", "halo_sum_c", "halo_sum_rc", "halo_sum_cc",
                 "halo_sum_rr", "cls", "low_conf", "in_band")


def value(obj, name):
    if isinstance(obj, dict):
        return obj[name]
    return getattr(obj, name)


def compare_datagrams(datagrams, ref, frame_number=None):
    differences = []
    if not datagrams:
        return ["no datagram for the frame"]

    records = []
    frames = set()
    for index, payload in enumerate(datagrams):
        where = f"datagram {index}"
        try:
            header, body = split_datagram(bytes(payload))
        except ValueError as error:
            differences.append(f"{where}: {error}")
            continue
        last = index == len(datagrams) - 1
        expected = {"type": 1, "version": 1, "index": index, "records": len(body), "zero": 0}
        for name, want in expected.items():
            if header[name] != want:
                differences.append(f"{where}: header {name} {header[name]}, expected {want}")
        if len(body) > RECORDS_PER_DATAGRAM:
            differences.append(f"{where}: {len(body)} records, at most {RECORDS_PER_DATAGRAM}")
        if bool(header["flags"] & FLAG_LAST) != last:
            differences.append(f"{where}: last-datagram flag {header['flags'] & FLAG_LAST}")
        frames.add(header["frame"])

        # a withheld frame lists nothing but still reports what the labeler
        # found, unless the collector was late
        flags = header["flags"] & ~FLAG_LAST
        tainted, labels_given, untainted = ref.header_counts()
        wanted = {"list_records": len(ref.sent), "flags": ref.flags(),
                  "tainted": tainted, "truncated_white": ref.truncated_white,
                  "truncated_red": ref.truncated_red, "truncated_amber": ref.truncated_amber,
                  "labels_given": labels_given,
                  "untainted": untainted}
        for name, want in wanted.items():
            got = flags if name == "flags" else header[name]
            if got != want:
                differences.append(f"{where}: header {name} {got}, expected {want}")
        records.extend(body)

    if len(frames) > 1:
        differences.append(f"datagrams of one frame carry frame numbers {sorted(frames)}")
    if frame_number is not None and frames and frames != {frame_number}:
        differences.append(f"frame number {sorted(frames)}, expected {frame_number}")

    if ref.withheld_flags and len(datagrams) != 1:
        differences.append(f"withheld frame sent {len(datagrams)} datagrams, expected 1")
    if len(records) != len(ref.sent):
        differences.append(f"{len(records)} records sent, reference sends {len(ref.sent)}")
    for position, (data, obj) in enumerate(zip(records, ref.sent)):
        got = decode_record(data)
        want = obj.record()
        for name, _, _ in RECORD_FIELDS:
            if got[name] != int(want[name]):
                differences.append(f"record {position} (label {obj.label}, component "
                                   f"{obj.component}): {name} {got[name]}, expected {want[name]}")
    return differences


def compare_objects(model_objects, ref):
    # labels are recycled, so objects are matched by their core box and area,
    # which no two components share
    def key(obj):
        return tuple(int(value(obj, name)) for name in ("xmin", "ymin", "xmax", "ymax", "area"))

    differences = []
    model = {}
    for obj in model_objects:
        if bool(value(obj, "tainted")):
            continue
        if key(obj) in model:
            differences.append(f"model lists object {key(obj)} more than once")
        model[key(obj)] = obj
    wanted = {key(obj): obj for obj in ref.objects if not obj.tainted}
    missing = sorted(set(wanted) - set(model))
    extra = sorted(set(model) - set(wanted))
    if missing:
        differences.append(f"untainted objects missing from the model: {missing[:10]}")
    if extra:
        differences.append(f"untainted objects the reference does not find: {extra[:10]}")
    for name_key in sorted(set(model) & set(wanted)):
        got, want = model[name_key], wanted[name_key]
        for name in OBJECT_FIELDS:
            if int(value(got, name)) != int(getattr(want, name)):
                differences.append(f"object {name_key}: {name} {int(value(got, name))}, "
                                   f"expected {int(getattr(want, name))}")
    return differences


def check_frame(result, regs, bad_frame=False, queue_overflow=False, collector_late=False,
                frame_number=None, allocation="group"):
    ref = reference_frame(result.opened, result.r, result.c, result.rflag, regs,
                          bad_frame=bad_frame, queue_overflow=queue_overflow,
                          collector_late=collector_late, allocation=allocation)
    differences = compare_objects(result.objects, ref)
    for name, want in (("labels_given", ref.labels_given), ("label_overflow", ref.label_overflow),
                       ("tainted_count", ref.tainted_count), ("untainted_count", ref.untainted_count),
                       ("truncated_white", ref.truncated_white), ("truncated_red", ref.truncated_red),
                       ("truncated_amber", ref.truncated_amber)):
        got = getattr(result, name)
        if int(got) != int(want):
            differences.append(f"result {name} {got}, expected {want}")
    differences += compare_datagrams(result.datagrams, ref, frame_number)
    if differences:
        shown = "\n".join(differences[:40])
        more = f"\n... {len(differences) - 40} more" if len(differences) > 40 else ""
        raise AssertionError(f"{len(differences)} differences from the two-pass reference:\n{shown}{more}")
    return ref
