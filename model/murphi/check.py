#!/usr/bin/env python3
# Murphi model runs

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]

R6_SCRIPT = {"OPS": 6, "BANK_ENTRIES": 3, "FLUSH_ENABLE": "false", "SCRIPT_LENGTH": 6}

LSU_WAKE = "LSU wakeup for a tag that a newer op writes"
LATE_WB = "wb_ for a tag whose current producer has not issued"

# Each run is a model with some constants changed and the outcome it must give:
# None for no error, else the texts of the errors of which it must report one.
# Several threads search at once, so a model with two faults can report either
RUNS = [
    ("pipeline_flush", "fps_pipeline.m", {}, None),
    ("pipeline_hold", "fps_pipeline.m",
     {"BANK_ENTRIES": 2, "WINDOW": 1, "LANES": 1, "FLUSH_ENABLE": "false"}, None),
    ("pipeline_wakeup", "fps_pipeline.m",
     {"BANK_ENTRIES": 2, "LANES": 1, "FLUSH_ENABLE": "false"}, None),
    ("pipeline_r6_hold_escape", "fps_pipeline.m", dict(R6_SCRIPT, ESCAPE_ON_HOLD="true"), None),
    ("pipeline_r6", "fps_pipeline.m", R6_SCRIPT, ("deadlock",)),
    ("messages", "fps_messages.m", {}, (LSU_WAKE, LATE_WB)),
    ("messages_cluster_drops", "fps_messages.m", {"CLUSTER_DROPS_FLUSHED": "true"}, (LSU_WAKE,)),
    ("messages_lsu_drops", "fps_messages.m", {"LSU_DROPS_FLUSHED": "true"}, (LATE_WB,)),
    ("messages_both_drop", "fps_messages.m",
     {"LSU_DROPS_FLUSHED": "true", "CLUSTER_DROPS_FLUSHED": "true"}, None),
]


def set_constants(text, constants):
    for name, value in constants.items():
        text, count = re.subn(rf"^  {name}: .*;$", f"  {name}: {value};", text, flags=re.M)
        if count != 1:
            raise ValueError(f"constant {name} not found once")
    return text


def outcome(log):
    lines = log.splitlines()
    for index, line in enumerate(lines):
        if "error trace for the error" in line and index + 2 < len(lines):
            return lines[index + 2].strip()
    if any("No error found." in line for line in lines):
        return None
    return "no verdict"


def run(name, model, constants, expect, out, threads, timeout):
    out.mkdir(parents=True, exist_ok=True)
    source = out / f"{name}.m"
    source.write_text(set_constants((HERE / model).read_text(), constants))
    subprocess.run(["rumur", "--threads", str(threads), "--output", str(out / f"{name}.c"), str(source)],
                   check=True)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", str(out / name), str(out / f"{name}.c"), "-lpthread"],
                   check=True)
    start = time.monotonic()
    try:
        result = subprocess.run([str(out / name)], capture_output=True, text=True, timeout=timeout)
        log = result.stdout + result.stderr
        found = outcome(log)
    except subprocess.TimeoutExpired as error:
        log = (error.stdout or b"").decode(errors="replace")
        found = f"time-out after {timeout} s"
    (out / f"{name}.log").write_text(log)
    counts = [line.split()[0] for line in log.splitlines() if "rules fired in" in line and "thread" not in line]
    seconds = time.monotonic() - start
    if expect is None:
        passed = found is None
    else:
        passed = found is not None and any(text in found for text in expect)
    want = "no error" if expect is None else " or ".join(f"'{text}'" for text in expect)
    got = "no error" if found is None else found.replace(str(out) + "/", "")
    verdict = "PASS" if passed else "FAIL"
    print(f"model: {verdict} {name}: wanted {want}, got {got} "
          f"({counts[-1] if counts else 'no'} states, {seconds:.0f} s)", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description="Build and run the Murphi models.")
    parser.add_argument("names", nargs="*", help="runs to do, all by default")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "model" / "murphi")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    chosen = [entry for entry in RUNS if not args.names or entry[0] in args.names]
    unknown = set(args.names) - {entry[0] for entry in RUNS}
    if unknown:
        parser.error(f"unknown runs: {', '.join(sorted(unknown))}")
    passed = 0
    for name, model, constants, expect in chosen:
        print(f"model: running {name}", flush=True)
        passed += run(name, model, constants, expect, args.out, args.threads, args.timeout)
    print(f"{passed} passed, {len(chosen) - passed} failed")
    return 0 if passed == len(chosen) else 1


if __name__ == "__main__":
    sys.exit(main())
