#!/usr/bin/env python3
"""Throughput of dependent traffic, late and missed loads and long FMA chains at the least and greatest window depths"""

import argparse
import json
import re
import sys
from pathlib import Path

import simulation
from simulation import Report, say

# The cases of each test of the bench
TESTS = {"throughput": ("one_chain", "four_chains"), "missed_loads": ("missed_loads",), "late_loads": ("late_loads",),
         "slow_data": ("slow_data",), "late_fmas": ("late_fmas",)}

# Picks in cycles 1000 to 4000 of each case, and the widest spread between depths
# The load tests share one traffic, whose dependencies allow 9125 picks, and the bench derives each bar as 90% of that.
# The long FMA chains of late_fmas allow 5000 picks, so their bar is 4500.
BARS = {"one_chain": 675, "four_chains": 2700, "missed_loads": 8213, "late_loads": 8213, "slow_data": 8213,
        "late_fmas": 4500}
SPREAD = 0.10

# Rows of the pending list that name a case of this check
LISTED_KEY = "bench-depths:"
FIGURE = re.compile(r"^FIGURE picks_(\w+) (\d+)\s*$")
DEPTH = re.compile(r"window depth (\d+)\s*$")

# The bench does not set the design's parameters, so a wrapper sets both to the depth of the run
WRAPPER = """// Testbench at window depth {depth}

module fps_tb_depth;
  timeunit 1ns;
  timeprecision 1ps;

  fps_tb bench ();

  defparam bench.WINDOW_DEPTH = {depth};
  defparam bench.dut.WINDOW_DEPTH = {depth};
endmodule
"""


def sources(description):
    """RTL, models and bench files of the design description, each once."""
    design = json.loads(Path(description).read_text())
    files = simulation.rtl_files(description)
    for name in design["bench"]["files"]:
        path = simulation.ROOT / name
        if path.resolve() not in {known.resolve() for known in files}:
            files.append(path)
    period = design["clocks"][0]["period_ns"]
    return files, period


class ListedReport(Report):
    """A report in which the failing items of a listed case are shown as listed misses"""

    def __init__(self, listed):
        super().__init__()
        self.listed = listed
        self.missed = set()

    def item(self, name, faults, detail=""):
        cases = [case for case in self.listed if case in name.split()]
        if faults and cases:
            self.missed.update(cases)
            shown = "; ".join(faults[:6])
            say(f"MISS  {name}: {shown} (listed: {self.listed[cases[0]]})")
            return
        super().item(name, faults, detail)

    def close(self):
        for case in sorted(set(self.listed) - self.missed):
            super().item(f"listed {case}", ["nothing fails under its row in the pending list, so the row must go"])
        if self.missed:
            say(f"{len(self.missed)} listed case(s) missed: {', '.join(sorted(self.missed))}")
        return super().close()


def read_listed(path):
    """Cases of this check that the pending list names, with their reasons"""
    listed = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith(LISTED_KEY):
            key, _, reason = line.partition("  ")
            listed[key[len(LISTED_KEY):].strip()] = reason.strip()
    return listed


def parse_run(lines):
    figures = {}
    depth = None
    ended = None
    for line in lines:
        if match := FIGURE.match(line):
            figures[match[1]] = int(match[2])
        elif match := DEPTH.search(line):
            depth = int(match[1])
        elif line.strip() in ("BENCH PASS", "BENCH FAIL"):
            ended = line.strip()
    return figures, depth, ended


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=str(simulation.ROOT / "design.json"), help="design description")
    parser.add_argument("--depths", type=int, nargs="+", default=[12, 24], help="window depths to compare")
    parser.add_argument("--seed", type=int, default=1, help="seed of the bench, the same at every depth")
    parser.add_argument("--work", default=str(simulation.ROOT / "build" / "bench_depths"),
                        help="folder for the file lists and logs")
    parser.add_argument("--simulate", default=simulation.HOOK, help="command of the simulation hook")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    parser.add_argument("--pending", default=str(simulation.ROOT / "signoff" / "pending"),
                        help="pending list whose bench-depths rows name the cases that are known to miss")
    arguments = parser.parse_args()

    # Read the listed misses
    try:
        listed = read_listed(arguments.pending)
    except OSError as error:
        report = Report()
        report.item("pending list", [str(error)])
        return report.close()
    unknown = sorted(set(listed) - set(BARS))
    report = ListedReport(listed)
    if unknown:
        report.item("pending list", [f"rows name no case of this check: {', '.join(unknown)}"])
    for case, reason in listed.items():
        say(f"listed miss {case}: {reason}")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        files, period = sources(arguments.design)
    except (OSError, ValueError, KeyError, IndexError) as error:
        report.item("inputs", [str(error)])
        return report.close()

    # Run each test once at each depth
    measured = {}
    for depth in arguments.depths:
        wrapper = work / f"fps_tb_depth_{depth}.sv"
        wrapper.write_text(WRAPPER.format(depth=depth))
        measured[depth] = {}
        for test, cases in TESTS.items():
            name = f"depth_{depth}_{test}"
            plusargs = [f"+test={test}", f"+seed={arguments.seed}", f"+period_ns={period}"]
            say(f"depth {depth}: the simulator runs fps_tb_depth with {' '.join(plusargs)}")
            status, lines = simulation.run(arguments.simulate, "fps_tb_depth", files + [wrapper], work, name,
                                           plusargs=plusargs, timeout=arguments.timeout)
            figures, seen, ended = parse_run(lines)
            log = work / f"{name}.log"
            faults = []
            if status is None:
                faults.append(f"no result (time-out or no start), see {log}")
            elif ended is None:
                faults.append(f"status {status} without an end line of the bench, see {log}")
            elif ended != "BENCH PASS" or status != 0:
                errors = [line.strip() for line in lines if "cycle" in line and ("ERROR" in line or "Error" in line)]
                faults.append(f"status {status}, {ended}" + (f": {errors[0]}" if errors else "") + f", see {log}")
            if seen != depth:
                faults.append(f"the bench reports window depth {seen}")
            report.item(f"depth {depth} {test} run", faults, f"{ended}, status {status}")

            # Hold each case of the test to its bar
            for case in cases:
                bar = BARS[case]
                if case not in figures:
                    report.item(f"depth {depth} {case}", [f"no line FIGURE picks_{case} in {log}"])
                    continue
                picks = figures[case]
                measured[depth][case] = picks
                report.item(f"depth {depth} {case}", [f"{picks} picks, below {bar}"] if picks < bar else [],
                            f"{picks} picks, at least {bar}")

    # Compare the depths case by case
    for case in BARS:
        values = {depth: measured[depth][case] for depth in arguments.depths if case in measured.get(depth, {})}
        if len(values) < len(arguments.depths):
            report.item(f"{case} spread", [f"picks missing at depth {', '.join(str(depth) for depth in arguments.depths if depth not in values)}"])
            continue
        low, high = min(values.values()), max(values.values())
        shown = ", ".join(f"{picks} at depth {depth}" for depth, picks in values.items())
        spread = (high - low) / low if low else float("inf")
        report.item(f"{case} spread", [f"{shown} differ by {100 * spread:.1f}%, more than {100 * SPREAD:.0f}%"]
                    if spread > SPREAD else [], f"{shown}, {100 * spread:.1f}% apart")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
