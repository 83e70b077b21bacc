#!/usr/bin/env python3
"""Registers that another clock domain samples as held data must have no reset

A reset in the source's own domain changes such a register outside the handshake that the sampling domain waits
for, so it can change while it is sampled. The sign-off command checks the sampling side of these crossings; this
check reads the RTL and judges the source side of every crossing that the configuration lists as qualified.
"""

import argparse
import fnmatch
import json
import subprocess
import sys
import tomllib
from pathlib import Path

PLAIN = {"$dff", "$dffe"}


def say(text):
    print(f"crossing_sources: {text}", flush=True)


def qualified_patterns(config):
    patterns = []
    for crossing in tomllib.loads(Path(config).read_text()).get("crossing", []):
        if crossing.get("scheme") == "qualified":
            patterns.extend(crossing["from"])
    return patterns


def read_registers(design, models, top, work, yosys):
    sources = sorted(str(path) for path in Path(".").glob(models)) + json.loads(Path(design).read_text())["files"]
    netlist = work / "registers.json"
    script = (f"read_slang {' '.join(sources)} --top {top}; hierarchy -top {top}; proc; flatten; opt_clean; "
              f"opt_dff; opt_clean; write_json {netlist}")
    say(f"reading {len(sources)} sources and models of {top}")
    result = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True)
    (work / "yosys.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.exists():
        sys.exit(f"crossing_sources: the RTL could not be read (see {work / 'yosys.log'})")
    return json.loads(netlist.read_text())["modules"][top]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration with the [[crossing]] entries")
    parser.add_argument("--design", required=True, help="design description with the RTL files")
    parser.add_argument("--models", default="tb/models/*.sv", help="models of the kit cells and SRAMs that the RTL instantiates")
    parser.add_argument("--top", default="fps", help="top module")
    parser.add_argument("--work", required=True, help="folder for the netlist and log")
    parser.add_argument("--yosys", default="yosys", help="Yosys command")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    patterns = qualified_patterns(arguments.config)
    if not patterns:
        sys.exit(f"crossing_sources: {arguments.config} lists no qualified crossing")
    module = read_registers(arguments.design, arguments.models, arguments.top, work, arguments.yosys)

    # Find the register cell behind each bit
    register_of = {}
    for name, cell in module["cells"].items():
        if cell["type"].startswith("$") and "Q" in cell["connections"]:
            for bit in cell["connections"]["Q"]:
                register_of[bit] = (name, cell["type"])

    # Judge each listed register
    failures = 0
    for pattern in patterns:
        wires = [name for name in module["netnames"] if fnmatch.fnmatchcase(name, pattern)]
        if not wires:
            say(f"FAIL  {pattern}: no register of that name")
            failures += 1
            continue
        for wire in sorted(wires):
            bits = module["netnames"][wire]["bits"]
            types = {}
            for bit in bits:
                kind = register_of.get(bit, (None, "no register"))[1]
                types[kind] = types.get(kind, 0) + 1
            faults = {kind: count for kind, count in types.items() if kind not in PLAIN}
            summary = ", ".join(f"{count} {kind}" for kind, count in sorted(types.items()))
            if faults:
                say(f"FAIL  {wire}: {summary}; a bit with a reset or with no register of its own")
                failures += 1
            else:
                say(f"PASS  {wire}: {summary}")
    say(f"{len(patterns)} patterns, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
