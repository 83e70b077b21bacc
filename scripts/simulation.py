"""Simulation inputs and runs for the own checks"""

import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
HOOK = f"bash {ROOT / 'tools' / 'simulate.sh'}"
MODELS = ROOT / "tb" / "models"
KIT_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["R", "L", "SL"]
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def say(text):
    print(text)
    sys.stdout.flush()


def modules_of(path):
    return set(MODULE.findall(Path(path).read_text(errors="replace")))


def cell_models(platform, work):
    """Run-time copies of the kit's cell models in every threshold, and the project's macro models."""
    source = Path(platform) / "verilog" / "stdcell"
    target = Path(work) / "cells"
    target.mkdir(parents=True, exist_ok=True)
    files = []
    defined = set()
    kit_files = {group: sorted(source.glob(f"asap7sc7p5t_{group}_RVT_*.v")) for group in KIT_GROUPS}
    kit_files["empty"] = [source / "empty.v"]
    if any(len(paths) != 1 or not paths[0].is_file() for paths in kit_files.values()):
        raise FileNotFoundError(f"cell models missing in {source}")

    # Rename each RVT model for the LVT and SLVT cells, which share its function
    for group, (path,) in kit_files.items():
        text = path.read_text(errors="replace")
        for threshold in THRESHOLDS:
            copy = target / f"{group.lower()}_{threshold}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
            files.append(copy)
            defined |= modules_of(copy)

    # Add the project's models of what the kit lacks, such as the SRAM
    for path in sorted(MODELS.glob("*.sv")):
        if not modules_of(path) & defined:
            files.append(path)
    return files


def rtl_files(description=None):
    """The design's sources in compile order, with the project's cell and macro models."""
    design = json.loads(Path(description or ROOT / "design.json").read_text())
    return [ROOT / name for name in design["files"]] + sorted(MODELS.glob("*.sv"))


def run(hook, top, files, work, name, gates=False, plusargs=(), timeout=1800):
    """Compile and run one harness; returns the exit status and the printed lines."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / f"{name}.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    command = shlex.split(hook) + (["--gates"] if gates else []) + [top, str(file_list.resolve())] + list(plusargs)
    log = work / f"{name}.log"
    say(f"simulating {name}, log in {log}")
    start = time.time()
    environment = dict(os.environ, NUM_THREADS=os.environ.get("NUM_THREADS", "4"))
    try:
        result = subprocess.run(command, cwd=work, env=environment, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        say(f"{name} timed out after {timeout} s")
        return None, []
    except OSError as error:
        say(f"{name} could not start: {error}")
        return None, []
    log.write_text(result.stdout + result.stderr)
    say(f"{name} ended with status {result.returncode} after {time.time() - start:.0f} s")
    return result.returncode, result.stdout.splitlines()


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            shown = "; ".join(faults[:6]) + (f" and {len(faults) - 6} more" if len(faults) > 6 else "")
            say(f"FAIL  {name}: {shown}")
        else:
            self.passed += 1
            say(f"PASS  {name}" + (f": {detail}" if detail else ""))

    def close(self):
        say(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed or not self.passed else 0
