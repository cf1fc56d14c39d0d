#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cpr_model import CprModel, CycleIn  # noqa: E402

MODEL_KEYS = ("cycles", "latency")


def read_stimulus(path):
    cycles = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            raise SystemExit(f"{path}:{number}: expected 5 fields, found {len(fields)}")
        cycles.append(CycleIn(*(int(value, 16) for value in fields)))
    return cycles


def read_cfg_in(path):
    words = []
    if not path.exists():
        return words
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            raise SystemExit(f"{path}:{number}: expected 2 fields, found {len(fields)}")
        words.append((int(fields[0], 16), int(fields[1], 16)))
    return words


def write_meta(path, values):
    lines = []
    if path.exists():
        for line in path.read_text().splitlines():
            fields = line.split()
            if fields and fields[0] not in MODEL_KEYS:
                lines.append(line)
    lines = [f"{key} {values[key]}" for key in MODEL_KEYS] + lines
    path.write_text("\n".join(lines) + "\n")


def run_case(folder, test_phases=8):
    folder = Path(folder)
    cycles = read_stimulus(folder / "stim.txt")
    cfg_in = read_cfg_in(folder / "cfg_in.txt")
    result = CprModel(test_phases=test_phases).run(cycles, cfg_in)

    with open(folder / "expect.txt", "w") as expect:
        for out in result.outputs:
            expect.write(f"{out.check:x} {out.dm_valid:x} {out.dm_sync:x} {out.dm_class:04x} {out.dm_pilot:02x} "
                         f"{out.dm_data:040x}\n")
    with open(folder / "cfg_out.txt", "w") as cfg_out:
        for word in result.cfg_out:
            cfg_out.write(f"{word:08x}\n")
    write_meta(folder / "meta.txt", {"cycles": len(cycles), "latency": result.latency})
    return result


def main():
    parser = argparse.ArgumentParser(description="Write the expected outputs of a test case from its stimulus.")
    parser.add_argument("cases", nargs="+", type=Path, help="case folders holding stim.txt and cfg_in.txt")
    parser.add_argument("--test-phases", type=int, default=8, help="TEST_PHASES of the design (default 8)")
    parser.add_argument("--strict", action="store_true", help="fail on any timing warning")
    arguments = parser.parse_args()

    failed = False
    for folder in arguments.cases:
        result = run_case(folder, arguments.test_phases)
        for warning in result.warnings:
            print(f"{folder}: warning: {warning}", file=sys.stderr)
        if arguments.strict and result.warnings:
            failed = True
        print(f"{folder}: {len(result.outputs)} cycles, {len(result.cfg_out)} forwarded words, "
              f"latency {result.latency}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
