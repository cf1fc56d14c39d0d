#!/usr/bin/env python3
"""Writes the idle_busy case: the workload case with its idle window moved inside the load window."""
from pathlib import Path

HERE = Path(__file__).resolve().parent
WORKLOAD = HERE.parent / "workload"


def main():
    case = HERE / "idle_busy"
    case.mkdir(exist_ok=True)
    for name in ("stim.txt", "expect.txt", "cfg_in.txt", "cfg_out.txt"):
        link = case / name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(Path("..") / ".." / "workload" / name)

    meta = dict(line.split() for line in (WORKLOAD / "meta.txt").read_text().splitlines() if line.strip())
    start, end = int(meta["load_start"]), int(meta["load_end"])
    quarter = (end - start) // 4
    meta["idle_start"] = str(start + 2 * quarter)
    meta["idle_end"] = str(start + 3 * quarter)
    (case / "meta.txt").write_text("".join(f"{key} {value}\n" for key, value in meta.items()))


if __name__ == "__main__":
    main()
