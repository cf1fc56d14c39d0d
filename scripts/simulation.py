import json
import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools" / "hooks" / "simulate.sh"
MACRO_MODELS = sorted((ROOT / "rtl" / "models").glob("*.v"))
KIT_MODEL_FILES = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
FLAVOURS = ("L", "SL", "SRAM")
CLOCK_TO_OUTPUT = "0.01"


class SimulationError(Exception):
    pass


def clock_period_ns(design=ROOT / "design.json"):
    """The period of clk_core: the first clock's period_ns in design.json, the one place that sets it."""
    try:
        period = float(json.loads(Path(design).read_text())["clocks"][0]["period_ns"])
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise SimulationError(f"{design}: no period_ns for the first clock ({error})")
    if not period > 0:
        raise SimulationError(f"{design}: period_ns {period} is not positive")
    return period


def kit_cells(out_dir):
    """Run-time copy of the kit's cell models with every threshold voltage flavour, written once a build."""
    model_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
    sources = [next(model_dir.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"), None) for group in KIT_MODEL_FILES]
    if None in sources:
        raise SimulationError(f"cell models missing in {model_dir}")
    out_dir.mkdir(parents=True, exist_ok=True)
    target = out_dir / "asap7_cells.v"
    inputs = sources + [Path(__file__)]
    if target.exists() and target.stat().st_mtime > max(source.stat().st_mtime for source in inputs):
        return target

    # The kit models RVT only, and the others differ in name alone. Flops and latches get a clock-to-output
    # delay of one tick, because a flop behind a clock gate or a tree buffer sees its clock a delta later than its
    # neighbours, and at zero delay it would take the data of the same edge.
    originals = []
    copies = []
    for source in sources:
        text = source.read_text()
        blocks = list(re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule\b", text, flags=re.M | re.S))
        if not blocks:
            raise SimulationError(f"{source}: no cell model found")
        for block in reversed(blocks):
            body = block.group(0)
            if re.match(r"module (DFF|SDF|DHL|DLL)", body):
                body, count = re.subn(r"^(\s*)buf\s*\((QN?),", rf"\1buf #({CLOCK_TO_OUTPUT}) (\2,", body, flags=re.M)
                if count != 1:
                    raise SimulationError(f"{source}: no single output buffer in {block.group(1)}")
                text = text[: block.start()] + body + text[block.end():]
            for flavour in FLAVOURS:
                copy = re.sub(r"^module (\w+)_ASAP7_75t_R\b", rf"module \1_ASAP7_75t_{flavour}", body, flags=re.M)
                copies.append(f"`timescale 1ns/10ps\n`celldefine\n{copy}\n`endcelldefine\n")
        originals.append(text)
    physical = ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
    empty = [f"module {cell}_ASAP7_75t_{flavour};\nendmodule\n" for cell in physical for flavour in ("R",) + FLAVOURS]
    target.write_text("\n".join(originals + copies + ["`timescale 1ns/10ps"] + empty))
    return target


def write_file_list(path, files):
    missing = [str(name) for name in files if not Path(name).is_file()]
    if missing:
        raise SimulationError(f"missing: {', '.join(missing)}")
    path.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    return path


def run(file_list, top, seed, plusargs, log, verdict, timeout=3600):
    """Runs the simulator and returns the log's text and its verdict line, which must say PASS or FAIL."""
    command = [str(SIMULATE), str(file_list), top, str(seed)] + list(plusargs)
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise SimulationError(f"no result after {timeout} s, see {log}")
    text = Path(log).read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.startswith(verdict)]
    if not lines:
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise SimulationError(f"simulation ended with exit code {result.returncode} and no verdict ({tail}), "
                              f"see {log}")
    passed = lines[-1].startswith(f"{verdict} PASS")
    if passed and result.returncode != 0:
        raise SimulationError(f"simulation printed a pass but exited with code {result.returncode}, see {log}")
    return text, passed


def write_results(path, rows):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as out:
        out.write("key\tfigure\tlimit\tresult\n")
        for row in rows:
            out.write("\t".join(str(item) for item in row) + "\n")
