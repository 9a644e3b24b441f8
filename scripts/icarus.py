import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
]
FLAVOURS = ["R", "L", "SL"]


def fail(check, message):
    print(f"MISS {check}: {message}")
    sys.exit(1)


def cell_models(check, work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail(check, "FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    source = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"

    # The kit ships models for RVT only. LVT and SLVT cells have the same
    # functions, so each file is written again under their names.
    # Flop and latch outputs get 10 ps. The clock buffers have no delay here,
    # so a flop whose clock passes more buffers or a clock gate than its
    # neighbour's would otherwise take the neighbour's new value.
    models = work / "cells"
    models.mkdir(parents=True, exist_ok=True)
    written = []
    for name in CELL_FILES:
        path = source / name
        if not path.is_file():
            fail(check, f"{path} not found")
        text = path.read_text()
        if name.startswith("asap7sc7p5t_SEQ"):
            text = re.sub(r"(?m)^(\s*)buf\s*\(\s*(QN?)\s*,", r"\1buf #(0.01) (\2,", text)
        for flavour in FLAVOURS:
            target = models / name.replace("_RVT_", f"_{flavour}VT_")
            target.write_text(f"// Written by scripts/icarus.py from {path}\n"
                              + text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            written.append(target)
    return written


def compile_bench(check, work, label, top, sources):
    memories = sorted((ROOT / "rtl" / "models").glob("*.sv"))
    if not memories:
        fail(check, "no memory models in rtl/models")
    image = work / f"{label}.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-I", str(ROOT / "scripts"), "-o", str(image), "-s", top]
    command += [str(path) for path in sources + memories + cell_models(check, work)]
    try:
        compiled = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        fail(check, f"cannot run iverilog ({error})")
    log = compiled.stdout + compiled.stderr
    log_path = work / f"{label}.compile.log"
    log_path.write_text(" ".join(command) + "\n" + log)
    if compiled.returncode != 0 or not image.is_file():
        errors = [line for line in log.splitlines() if re.search(r": (syntax )?error", line)]
        for line in errors[:10]:
            print(line)
        fail(check, f"Icarus did not compile the {label} ({len(errors)} errors, log in {log_path})")
    return image


def simulate(check, work, label, image, plusargs, timeout):
    try:
        simulated = subprocess.run(["vvp", "-n", str(image)] + plusargs, capture_output=True,
                                   text=True, cwd=work, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(check, f"the simulation ran past {timeout} s")
    except OSError as error:
        fail(check, f"cannot run vvp ({error})")
    output = simulated.stdout + simulated.stderr
    (work / f"{label}.sim.log").write_text(output)
    return simulated.returncode, output
