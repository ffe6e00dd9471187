import argparse
import dataclasses
import json
import pathlib
import sys

import numpy as np

from .frame import process_frame
from .registers import MAX_COLUMNS, FrameState, Registers, register_writes


def load_registers(path, offsets_path, shape):
    settings = json.loads(pathlib.Path(path).read_text()) if path else {}
    names = {f.name for f in dataclasses.fields(Registers)} - {"coloff"}
    unknown = sorted(set(settings) - names)
    if unknown:
        raise ValueError(f"unknown register fields: {', '.join(unknown)}")

    height, columns = shape
    if columns % 4:
        raise ValueError(f"frame width {columns} is not a whole number of groups")
    settings.setdefault("active_width", columns // 4)
    settings.setdefault("active_height", height)
    regs = Registers(**settings)

    if offsets_path:
        offsets = np.load(offsets_path)
        if offsets.ndim != 1 or len(offsets) > MAX_COLUMNS:
            raise ValueError(f"column offsets must be one row of at most {MAX_COLUMNS} entries")
        regs.coloff[:len(offsets)] = offsets
    return regs


def write_case(frames, regs, folder):
    folder.mkdir(parents=True, exist_ok=True)

    with open(folder / "regs.txt", "w") as out:
        for address, data in register_writes(regs):
            out.write(f"{address:04x} {data:08x}\n")

    lanes = np.array([1 << 12 * lane for lane in range(4)], dtype=np.uint64)
    for index, raw in enumerate(frames):
        words = (raw.astype(np.uint64).reshape(-1, 4) * lanes).sum(axis=1)
        with open(folder / f"frame{index}.hex", "w") as out:
            out.writelines(f"{int(word):012x}\n" for word in words)

    state = FrameState()
    counts = []
    with open(folder / "expect.txt", "w") as out:
        for index, raw in enumerate(frames):
            result = process_frame(raw, regs, state)
            for datagram in result.datagrams:
                out.write(f"{index} {datagram.hex()}\n")
            counts.append({
                "frame": index,
                "datagrams": len(result.datagrams),
                "records": len(result.sent),
                "labels_given": result.labels_given,
                "label_overflow": result.label_overflow,
                "live_peak": result.live_peak,
                "collected": len(result.collected),
                "untainted": result.untainted_count,
                "tainted": result.tainted_count,
                "truncated_white": result.truncated_white,
                "truncated_red": result.truncated_red,
                "truncated_amber": result.truncated_amber,
            })

    case = {
        "width": regs.active_width,
        "height": regs.active_height,
        "frames": len(frames),
        "counts": counts,
    }
    (folder / "case.json").write_text(json.dumps(case, indent=2) + "\n")
    return case


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m lampmodel.tbcase",
        description="Write a testbench case folder from raw frames and register settings.")
    parser.add_argument("frames", nargs="+", help="raw frames, .npy of RAW12 values")
    parser.add_argument("--regs", help="JSON of register field to value")
    parser.add_argument("--coloff", help=".npy of signed column offsets")
    parser.add_argument("--out", required=True, help="case folder")
    args = parser.parse_args(argv)

    try:
        frames = [np.load(path) for path in args.frames]
    except OSError as error:
        raise SystemExit(f"tbcase: {error}")
    for path, raw in zip(args.frames, frames):
        if raw.ndim != 2 or raw.shape != frames[0].shape:
            raise SystemExit(f"{path}: shape {raw.shape} differs from {frames[0].shape}")
        if not np.issubdtype(raw.dtype, np.integer):
            raise SystemExit(f"{path}: raw values must be integers")

    try:
        regs = load_registers(args.regs, args.coloff, frames[0].shape)
        case = write_case(frames, regs, pathlib.Path(args.out))
    except ValueError as error:
        raise SystemExit(f"tbcase: {error}")
    datagrams = sum(entry["datagrams"] for entry in case["counts"])
    print(f"{args.out}: {case['frames']} frames, {datagrams} datagrams")
    return 0


if __name__ == "__main__":
    sys.exit(main())
