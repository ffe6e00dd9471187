#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs or its command changed."""
import argparse
import hashlib
import pathlib
import subprocess
import sys


def digest(command, inputs):
    h = hashlib.sha256(command.encode())
    for name in inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage: input {name} is missing")
        h.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    return h.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--run", dest="command", required=True)
    args = parser.parse_args()

    stamp = pathlib.Path("build/stamps") / (args.name + ".sha256")
    current = digest(args.command, args.inputs)
    outputs_present = all(pathlib.Path(o).exists() for o in args.outputs)
    if stamp.is_file() and stamp.read_text().strip() == current and outputs_present:
        print(f"{args.name}: inputs unchanged, kept {' '.join(args.outputs)}")
        return 0

    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    result = subprocess.run(args.command, shell=True, executable="/bin/bash")
    if result.returncode != 0:
        print(f"{args.name}: failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    missing = [o for o in args.outputs if not pathlib.Path(o).exists()]
    if missing:
        print(f"{args.name}: command left no {' '.join(missing)}", file=sys.stderr)
        return 1
    stamp.write_text(current + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
