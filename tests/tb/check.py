import json
import pathlib
import re
import sys
from dataclasses import dataclass, field

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
for path in (ROOT / "model", ROOT / "tests"):
    if str(path) not in sys.path:
        sys.path.insert(0, str(path))

from lampmodel import FrameState, Registers, process_frame, raw_window_datagrams  # noqa: E402
from lampmodel.registers import COLUMN_OFFSET_BASE, MAX_COLUMNS  # noqa: E402

from reference import compare_datagrams, reference_frame  # noqa: E402

CONTROL = 0x002
ENABLE = 0x1
FLAG_LAST = 1 << 0
FLAG_QUEUE_OVERFLOW = 1 << 2
FLAG_EARLIER_DROP = 1 << 5
STATUS_BYTES = 80
COUNTER_ADDRESSES = list(range(0x006, 0x010))
TX_DATAGRAMS = 0x00D


@dataclass
class Datagram:
    start: int
    end: int
    payload: bytes

    @property
    def kind(self):
        return self.payload[0]

    @property
    def number(self):
        return int.from_bytes(self.payload[4:8], "little")

    @property
    def index(self):
        return int.from_bytes(self.payload[2:4], "little")

    @property
    def records(self):
        return int.from_bytes(self.payload[8:10], "little") if self.kind == 1 else 0


@dataclass
class Event:
    time: int
    kind: str
    words: list
    options: dict = field(default_factory=dict)


def parse_options(words):
    options = {}
    for word in words:
        if "=" in word:
            key, value = word.split("=", 1)
            options[key] = value
    return options


def read_events(path, problems):
    events = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) < 2 or not words[0].isdigit():
            problems.append(f"events.txt line {number} cannot be parsed: {line!r}")
            continue
        events.append(Event(int(words[0]), words[1], words[2:], parse_options(words[2:])))
    return events


def read_datagrams(path, problems):
    datagrams, arps = [], []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if len(words) == 4 and words[2] == "udp":
                datagrams.append(Datagram(int(words[0]), int(words[1]), bytes.fromhex(words[3])))
            elif len(words) == 4 and words[2] == "arp":
                arps.append((int(words[0]), bytes.fromhex(words[3])))
            elif len(words) >= 2 and words[1] in ("error", "truncated"):
                if words[1] == "error":
                    problems.append(f"PHY at {words[0]} ns: {' '.join(words[2:])}")
            else:
                raise ValueError
        except ValueError:
            problems.append(f"datagrams.txt line {number} cannot be parsed: {line[:80]!r}")
    return datagrams, arps


class Case:
    def __init__(self, folder):
        self.folder = pathlib.Path(folder)
        info = json.loads((self.folder / "case.json").read_text())
        self.width = info["width"]
        self.height = info["height"]
        self.frames = info["frames"]
        self.writes = []
        for line in (self.folder / "regs.txt").read_text().split("\n"):
            if line.strip():
                address, data = line.split()
                self.writes.append((int(address, 16), int(data, 16)))
        self.expect = {}
        for line in (self.folder / "expect.txt").read_text().split("\n"):
            if line.strip():
                index, payload = line.split()
                self.expect.setdefault(int(index), []).append(bytes.fromhex(payload))
        self.cache = {}

    def raw(self, index):
        if index not in self.cache:
            words = np.array([int(line, 16) for line in
                              (self.folder / f"frame{index}.hex").read_text().split()], dtype=np.uint64)
            if len(words) != self.width * self.height:
                raise ValueError(f"frame{index}.hex has {len(words)} groups")
            lanes = np.stack([(words >> np.uint64(12 * lane)) & np.uint64(0xFFF) for lane in range(4)], axis=1)
            self.cache[index] = lanes.reshape(self.height, 4 * self.width).astype(np.int64)
        return self.cache[index].copy()


# frame register fields as (name, lsb, width), the widths of the register map
FIELDS = {
    0x010: [("active_width", 0, 10)],
    0x011: [("active_height", 0, 12)],
    0x012: [("cfa_phase", 0, 2)],
    0x013: [("black_r", 0, 12), ("black_c", 16, 12)],
    0x014: [("gain_r", 0, 14), ("gain_c", 16, 14)],
    0x015: [("shade", 0, 16)],
    0x016: [("grad_gain", 0, 6)],
    0x017: [("core_threshold", 0, 12)],
    0x018: [("sat_level", 0, 12)],
    0x019: [("halo_floor", 0, 12)],
    0x01A: [("red_threshold", 0, 9)],
    0x01B: [("min_halo", 0, 16)],
    0x01C: [("band_top", 0, 12)],
    0x01D: [("band_bottom", 0, 12)],
    0x01E: [("max_records", 0, 10)],
    0x01F: [("list_deadline", 0, 16)],
    0x02A: [("amber_low", 0, 9), ("amber_high", 16, 9)],
    0x02B: [("fit_threshold", 0, 9)],
    0x030: [("raw_x", 0, 10)],
    0x031: [("raw_y", 0, 12)],
    0x032: [("raw_width", 0, 10)],
    0x033: [("raw_height", 0, 12)],
}


class RegisterReplay:
    """Register state from the writes logged by the testbench."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.regs = Registers()
        self.enable = False

    def write(self, address, data):
        if address == CONTROL:
            self.enable = bool(data & ENABLE)
        elif COLUMN_OFFSET_BASE <= address < COLUMN_OFFSET_BASE + MAX_COLUMNS:
            # a write while processing is enabled is ignored
            if not self.enable:
                value = data & 0x1FF
                self.regs.coloff[address - COLUMN_OFFSET_BASE] = value - 0x200 if value & 0x100 else value
        else:
            for name, lsb, width in FIELDS.get(address, []):
                if name not in self.regs.__dataclass_fields__:
                    raise ValueError(f"register field {name} at {address:03x} is not in the model")
                setattr(self.regs, name, (data >> lsb) & ((1 << width) - 1))

    def snapshot(self):
        copy = Registers(**{name: getattr(self.regs, name) for name in self.regs.__dataclass_fields__
                            if name != "coloff"})
        copy.coloff = self.regs.coloff.copy()
        return copy


def strip_earlier_drop(payloads):
    stripped = []
    for payload in payloads:
        data = bytearray(payload)
        data[12] &= ~FLAG_EARLIER_DROP & 0xFF
        stripped.append(bytes(data))
    return stripped


def first_difference(got, want):
    if len(got) != len(want):
        return f"{len(got)} datagrams, expected {len(want)}"
    for index, (a, b) in enumerate(zip(got, want)):
        if a != b:
            if len(a) != len(b):
                return f"datagram {index} has {len(a)} bytes, expected {len(b)}"
            offset = next(i for i in range(len(a)) if a[i] != b[i])
            where = "header" if offset < 32 else f"record {(offset - 32) // 64} byte {(offset - 32) % 64}"
            return f"datagram {index} differs at byte {offset} ({where}): {a[offset]:02x}, expected {b[offset]:02x}"
    return None


# The collector sends one-label sets 3 clocks apart at its highest rate. Its
# output queue can then hand the fold two sets on consecutive clocks after a
# bank wait, so the rate is checked where sets enter the queue.
SET_CLOCKS = 3
SET_STREAK = 256
SET_SPACING = re.compile(r"note: set_spacing sent_shortest=(\d+) sent_at_shortest=(\d+) sent_streak=(\d+) "
                         r"fold_shortest=(\d+) fold_at_shortest=(\d+) fold_streak=(\d+)")


def check_run(out_dir, case_dir, sim_log, forwarding=False, status_period_us=None, set_rate=False):
    out = pathlib.Path(out_dir)
    problems = []
    info = {}

    # simulator output
    log_text = pathlib.Path(sim_log).read_text(errors="replace") if pathlib.Path(sim_log).exists() else ""
    # notes that withhold the frame they fall in, in ns
    withholding = {"queue_drop": [], "collector_late": []}
    for line in log_text.splitlines():
        if "error:" in line or line.startswith("%Error") or line.startswith("%Fatal"):
            problems.append(line.strip()[:200])
        match = re.match(r"(\d+) ps: note: (queue_drop|collector_late)", line)
        if match:
            withholding[match.group(2)].append(int(match.group(1)) // 1000)

    events_path = out / "events.txt"
    if not events_path.exists():
        return problems + ["no events.txt, the simulation did not start"], info
    events = read_events(events_path, problems)
    if not any(event.kind == "done" for event in events):
        problems.append("the simulation did not finish")
    for event in events:
        if event.kind == "error":
            problems.append(f"at {event.time} ns: {' '.join(event.words)}")
    datagrams_path = out / "datagrams.txt"
    if not datagrams_path.exists():
        return problems + ["no datagrams.txt"], info
    datagrams, _ = read_datagrams(datagrams_path, problems)

    case = Case(case_dir) if case_dir else None

    # the model's register list must write every frame register of the map
    if case:
        written = {address for address, _ in case.writes}
        for address in sorted(set(FIELDS) - written):
            names = ", ".join(name for name, _, _ in FIELDS[address])
            problems.append(f"regs.txt does not write register {address:03x} ({names})")

    # epochs start at each ctl reset
    epoch_starts = [0] + [event.time for event in events if event.kind == "ctl" and event.words == ["reset"]]

    def epoch_of(time):
        return sum(1 for start in epoch_starts[1:] if time >= start)

    received = {}
    for datagram in datagrams:
        received.setdefault((datagram.kind, epoch_of(datagram.start), datagram.number), []).append(datagram)

    # register replay and expectations
    replay = RegisterReplay()
    expects = []
    raw_expects = []
    reads = []
    for event in events:
        if event.kind == "ctl" and event.words == ["reset"]:
            replay.reset()
        elif event.kind == "write":
            replay.write(int(event.words[0], 16), int(event.words[1], 16))
        elif event.kind == "read":
            reads.append((event.time, int(event.words[0], 16), int(event.words[1], 16)))
        elif event.kind == "expect":
            expects.append((event, replay.snapshot()))
        elif event.kind == "expect_raw":
            raw_expects.append(event)

    seen_keys = set()
    dropped_expected = {}
    overflow_expected = {}
    ambiguous = set()
    for position, (event, regs) in enumerate(expects):
        options = event.options
        number = int(options["number"])
        index = int(options["frame"])
        mode = options["mode"]
        epoch = int(options["epoch"])
        key = (1, epoch, number)
        seen_keys.add(key)
        got = [datagram.payload for datagram in received.get(key, [])]
        where = f"frame number {number} (case frame {index}, {mode})"
        if case is None:
            problems.append(f"{where}: the test has no case")
            continue

        # a queue drop or a late collector between this frame start and the
        # next one withholds it
        end = expects[position + 1][0].time if position + 1 < len(expects) else None
        seen = {kind: any(event.time <= time and (end is None or time < end) for time in times)
                for kind, times in withholding.items()}
        queue_overflow = seen["queue_drop"]
        collector_late = seen["collector_late"]
        if collector_late and options.get("collector_late") == "0":
            problems.append(f"{where}: collector late reported in a frame that the test requires on time")
            collector_late = False
        if queue_overflow:
            info.setdefault("notes", []).append(f"{where}: queue overflow reported, list withheld")
        if collector_late:
            info.setdefault("notes", []).append(f"{where}: collector late reported, list withheld")

        raw = case.raw(index)
        bad = mode == "bad"
        if bad:
            raw[int(options["row"]):, :] = 0
        earlier = options.get("earlier_drop", "0")
        candidates = []
        for flag in ([False, True] if earlier == "any" else [earlier == "1"]):
            state = FrameState(frame_number=number - 1, earlier_drop=flag)
            result = process_frame(raw, regs, state, bad_frame=bad, queue_overflow=queue_overflow,
                                   collector_late=collector_late)
            candidates.append(result)
        result = candidates[0]
        wants = [candidate.datagrams for candidate in candidates]

        # the case file holds the expected datagrams of consecutive frames
        plain = (mode == "exact" and epoch == 0 and number == index + 1 and earlier == "0"
                 and not queue_overflow and not collector_late and position == index)
        if plain and case.expect.get(index) != result.datagrams:
            problems.append(f"{where}: the model no longer reproduces expect.txt")
        if plain:
            wants = [case.expect.get(index, [])]

        if mode in ("exact", "bad"):
            differences = [first_difference(got, want) for want in wants]
            if all(differences):
                problems.append(f"{where}: {differences[0]}")
            elif not bad and not queue_overflow and not collector_late:
                ref = reference_frame(result.opened, result.r, result.c, result.rflag, regs)
                for difference in compare_datagrams(strip_earlier_drop(got), ref, frame_number=number)[:5]:
                    problems.append(f"{where}, two-pass reference: {difference}")
            if mode == "exact":
                overflow_expected[epoch] = overflow_expected.get(epoch, 0) + int(
                    (result.label_overflow and not collector_late) or queue_overflow)
        elif mode == "prefix":
            if not any(got == want[:len(got)] for want in wants):
                problems.append(f"{where}: the datagrams sent are not the first ones of the list: "
                                f"{first_difference(got, wants[0][:len(got)])}")
            if "dropped" not in options:
                ambiguous.add(epoch)
        elif mode == "none":
            if got:
                problems.append(f"{where}: {len(got)} datagrams sent, none expected")
            if "dropped" not in options:
                ambiguous.add(epoch)
        else:
            problems.append(f"{where}: unknown mode")
        if options.get("dropped") == "1":
            records_sent = sum(int.from_bytes(payload[8:10], "little") for payload in got)
            dropped_expected[epoch] = dropped_expected.get(epoch, 0) + len(result.sent) - records_sent
        if bad:
            overflow_expected[epoch] = overflow_expected.get(epoch, 0) + int(
                result.label_overflow and not collector_late)

    # raw window datagrams
    for event in raw_expects:
        number = int(event.options["number"])
        index = int(event.options["frame"])
        epoch = epoch_of(event.time)
        key = (3, epoch, number)
        seen_keys.add(key)
        regs = next(regs for expect, regs in expects
                    if int(expect.options["number"]) == number and int(expect.options["epoch"]) == epoch)
        want = raw_window_datagrams(case.raw(index), regs, number)
        got = [datagram.payload for datagram in received.get(key, [])]
        difference = first_difference(got, want)
        if difference:
            problems.append(f"raw window of frame number {number}: {difference}")

    for key, items in received.items():
        if key[0] in (1, 3) and key not in seen_keys:
            kind = "object list" if key[0] == 1 else "raw window"
            problems.append(f"{len(items)} {kind} datagrams for frame number {key[2]} (epoch {key[1]}), "
                            "which the test does not expect")

    # counters read at the end of each epoch
    last_read = {}
    for time, address, data in reads:
        last_read[(epoch_of(time), address)] = data
    for epoch, count in dropped_expected.items():
        if (epoch, 0x00B) in last_read and last_read[(epoch, 0x00B)] != count:
            problems.append(f"DROPPED_RECORDS {last_read[(epoch, 0x00B)]}, expected {count}")
    for epoch in set(epoch_of(time) for time, _, _ in reads):
        if epoch in ambiguous:
            continue
        if (epoch, 0x00B) in last_read and epoch not in dropped_expected and last_read[(epoch, 0x00B)] != 0:
            problems.append(f"DROPPED_RECORDS {last_read[(epoch, 0x00B)]} with no record dropped")
        if (epoch, 0x009) in last_read and last_read[(epoch, 0x009)] != overflow_expected.get(epoch, 0):
            problems.append(f"OVERFLOW_FRAMES {last_read[(epoch, 0x009)]}, "
                            f"expected {overflow_expected.get(epoch, 0)}")

    # status datagrams
    statuses = [datagram for datagram in datagrams if datagram.kind == 2]
    for datagram in statuses:
        payload = datagram.payload
        if len(payload) != STATUS_BYTES:
            problems.append(f"status datagram at {datagram.start} ns has {len(payload)} bytes")
            continue
        if payload[1] != 1 or datagram.index != 0:
            problems.append(f"status datagram at {datagram.start} ns: version {payload[1]}, index {datagram.index}")
        if any(payload[76:80]):
            problems.append(f"status datagram at {datagram.start} ns: bytes 76 to 79 are not zero")
        if datagram.number != int.from_bytes(payload[16:20], "little"):
            problems.append(f"status datagram at {datagram.start} ns: frame number {datagram.number}, "
                            f"FRAME_COUNT {int.from_bytes(payload[16:20], 'little')}")

    # a status datagram follows every change of CAM_VALID
    for event in events:
        if event.kind == "cam_valid" and event.words[1:] != ["reset"]:
            level = int(event.words[0])
            follow = [datagram for datagram in statuses
                      if event.time <= datagram.start <= event.time + 200_000]
            if not any(datagram.payload[8] & 1 == level for datagram in follow):
                problems.append(f"no status datagram with CAM_VALID {level} after the change at {event.time} ns")

    # status datagram against the registers read right after it
    marks = [event.time for event in events if event.kind in ("status_compare", "status_compare_end")]
    if len(marks) == 2:
        before = [datagram for datagram in statuses if datagram.end <= marks[0]]
        values = {address: data for time, address, data in reads if marks[0] <= time <= marks[1]}
        if not before:
            problems.append("no status datagram before the register comparison")
        else:
            payload = before[-1].payload
            words = [int.from_bytes(payload[offset:offset + 4], "little") for offset in range(8, 56, 4)]
            names = [0x003, 0x004] + COUNTER_ADDRESSES
            for address, word in zip(names, words):
                read = values.get(address)
                if read is None:
                    problems.append(f"register {address:03x} not read for the status comparison")
                elif address == TX_DATAGRAMS:
                    if read not in (word, word + 1):
                        problems.append(f"status datagram TX_DATAGRAMS {word}, register {read}")
                elif read != word:
                    problems.append(f"status datagram word {address:03x} is {word:08x}, register reads {read:08x}")

    # status datagrams every STATUS_PERIOD while the camera is invalid
    if status_period_us:
        falls = [event.time for event in events if event.kind == "cam_valid" and event.words[0] == "0"]
        rises = [event.time for event in events if event.kind == "cam_valid" and event.words == ["1"]]
        for fall in falls:
            rise = min((time for time in rises if time > fall), default=None)
            inside = [datagram.start for datagram in statuses
                      if datagram.start > fall + 1000 and (rise is None or datagram.start < rise)]
            gaps = [b - a for a, b in zip(inside, inside[1:])]
            period = status_period_us * 1000
            if len(inside) < 3:
                problems.append(f"{len(inside)} status datagrams while the camera was invalid")
            elif any(abs(gap - period) > 0.05 * period for gap in gaps):
                problems.append(f"status datagrams {gaps} ns apart, STATUS_PERIOD {status_period_us} us")
            info["status_gaps_ns"] = gaps

    if forwarding:
        totals = {1: 0, 2: 0, 3: 0}
        for line in log_text.splitlines():
            match = re.search(r"note: forwarding halo .*distance1=(\d+) distance2=(\d+) distance3=(\d+)", line)
            if match:
                for distance in (1, 2, 3):
                    totals[distance] += int(match.group(distance))
        info["halo_forwarding"] = totals
        if not (totals[1] and totals[2] and totals[3]):
            problems.append(f"updates to one halo record at distances 1, 2 and 3: {totals}, each must occur")

    if set_rate:
        frames = [tuple(int(value) for value in match.groups()) for match in SET_SPACING.finditer(log_text)]
        sent = [frame[:3] for frame in frames]
        fold = [frame[3:] for frame in frames]
        info["set_spacing_sent"] = sent
        info["set_spacing_fold"] = fold
        notes = log_text.count("note: set_spacing")
        if not frames or len(frames) != notes:
            problems.append(f"{len(frames)} of {notes} set_spacing notes parsed")
        if any(0 < shortest < SET_CLOCKS for shortest, _, _ in sent):
            problems.append(f"sets sent by the collector less than {SET_CLOCKS} clocks apart: {sent}")
        if not any(shortest == SET_CLOCKS and streak >= SET_STREAK for shortest, _, streak in sent):
            problems.append(f"no run of {SET_STREAK} sets sent by the collector {SET_CLOCKS} clocks apart: {sent}")

        # reported, not required: whether the queue handed the fold a burst
        bursts = [shortest for shortest, _, _ in fold if 0 < shortest < SET_CLOCKS]
        if bursts:
            info["fold_burst"] = f"sets handed to the fold {min(bursts)} clock(s) apart"
        else:
            info["fold_burst"] = f"no sets handed to the fold less than {SET_CLOCKS} clocks apart: {fold}"

    for event in events:
        if event.kind == "done":
            info["sim_us"] = event.time / 1000.0
        if event.kind == "latency":
            info["worst_latency_us"] = max(info.get("worst_latency_us", 0.0), float(event.options["us"]))
    return problems, info
