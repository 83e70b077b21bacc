#!/usr/bin/env python3
"""Scan shift simulation of a netlist through every chain"""

import argparse
import json
import os
import random
import re
import sys
from pathlib import Path

import simulation
from simulation import Report, say

CHAINS = 16
GROUPS = 4
CHAINS_PER_GROUP = 4
MAX_EDGE_SHARE = 0.27
SNAPSHOTS = 16
HARNESS = simulation.ROOT / "tests" / "scan_shift_tb.sv"
FLOP = re.compile(r"^\s*((?:SDF|DFF)\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)


def plain(name):
    return name.replace("\\", "")


def read_flops(netlist):
    """Each flop of the netlist with its output pin."""
    flops = {}
    for master, name, pins in FLOP.findall(Path(netlist).read_text()):
        output = "QN" if ".QN(" in pins else "Q"
        flops[name.lstrip("\\")] = (master, output)
    return flops


def check_chain_file(report, chains, flops, phases):
    faults = []
    indexes = sorted(chain["chain"] for chain in chains)
    if indexes != list(range(CHAINS)):
        faults.append(f"chains {indexes}, wanted 0 to {CHAINS - 1}")
    for chain in chains:
        index = chain["chain"]
        if chain["group"] != index // CHAINS_PER_GROUP:
            faults.append(f"chain {index} is in group {chain['group']}, wanted {index // CHAINS_PER_GROUP}")
        if chain["length"] != len(chain["flops"]):
            faults.append(f"chain {index} gives length {chain['length']} for {len(chain['flops'])} flops")
        if "polarity" in chain:
            if len(chain["polarity"]) != len(chain["flops"]) or set(chain["polarity"]) - {"0", "1"}:
                faults.append(f"chain {index} gives a polarity of {len(chain['polarity'])} stages for "
                              f"{len(chain['flops'])} flops")
        elif chain["inverting"] != bool(len(chain["flops"]) % 2):
            faults.append(f"chain {index} is marked inverting={chain['inverting']} with {len(chain['flops'])} stages")
        if chain.get("phase", phases.get(chain["group"])) != phases.get(chain["group"]):
            faults.append(f"chain {index} shifts on phase {chain['phase']}, its group on {phases.get(chain['group'])}")
        for name in chain["flops"]:
            if name not in flops:
                faults.append(f"chain {index} names {name}, which is no flop of the netlist")
            elif flops[name][1] != "QN":
                faults.append(f"chain {index} holds {name}, a {flops[name][0]} without QN")
    total = sum(len(chain["flops"]) for chain in chains)
    report.item("chain file", faults, f"{len(chains)} chains, {total:,} flops")
    return not faults


def reference(name, pin):
    return f"scan_shift_tb.dut.\\{name} .{pin}"


def read_srams(netlist):
    """Instance names of the SRAMs in the netlist."""
    text = Path(netlist).read_text()
    return sorted(plain(name) for name in re.findall(r"^\s*fakeregfile_32x46\s+(\\\S+|\S+)\s*\(", text, re.M))


def write_probe(path, chains, others, flops, windows, srams):
    """The package of sizes and the module that reads every flop of the netlist in chain order."""
    longest = max(len(chain["flops"]) for chain in chains)
    groups = ", ".join(str(chain["group"]) for chain in chains)
    lines = [
        "// Flops of the netlist in chain order",
        "",
        "package scan_shift_layout;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CHAIN_MAX = {longest};",
        f"  localparam int OTHERS = {max(len(others), 1)};",
        f"  localparam int SRAM_CLOCKS = {max(2 * len(srams), 1)};",
        f"  localparam int WINDOWS = {windows};",
        f"  localparam int SNAPSHOTS = {SNAPSHOTS};",
        f"  localparam int CHAIN_GROUP [CHAINS] = '{{{groups}}};",
        "endpackage",
        "",
        "module scan_shift_probe",
        "  import scan_shift_layout::*;",
        "(",
        "  output wire [CHAIN_MAX-1:0] chain_state [CHAINS],",
        "  output wire [OTHERS-1:0] other_state,",
        "  output wire [SRAM_CLOCKS-1:0] sram_clock",
        ");",
    ]
    for chain in chains:
        bits = [reference(name, "QN") for name in reversed(chain["flops"])]
        if len(bits) < longest:
            bits.insert(0, f"{longest - len(bits)}'b0")
        lines.append(f"  assign chain_state[{chain['chain']}] = {{")
        lines.append(",\n".join(f"    {bit}" for bit in bits))
        lines.append("  };")
    bits = [reference(name, flops[name][1]) for name in reversed(others)] or ["1'b0"]
    lines.append("  assign other_state = {")
    lines.append(",\n".join(f"    {bit}" for bit in bits))
    lines.append("  };")
    bits = [reference(name, pin) for name in srams for pin in ("rclk", "wclk")] or ["1'b0"]
    lines.append("  assign sram_clock = {")
    lines.append(",\n".join(f"    {bit}" for bit in bits))
    lines.append("  };")
    lines += ["endmodule", ""]
    Path(path).write_text("\n".join(lines))


def parse_run(lines):
    start = None
    edges = []
    states = {}
    done = False
    sram_edges = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "start":
            start = words[2]
        elif words[0] == "edge":
            edges.append({"phase": words[3], "changes": [int(word) for word in words[5:9]],
                          "other": int(words[10]), "out": words[12]})
        elif words[0] == "state":
            states[(int(words[1]), int(words[2]))] = words[3][::-1]
        elif words[0] == "sram_edges":
            sram_edges = int(words[1])
        elif words[0] == "done":
            done = True
    return start, edges, states, done, sram_edges


def out_bit(text, index):
    """One bit of a printed binary word, or None where it is unknown."""
    digit = text[len(text) - 1 - index]
    return int(digit) if digit in "01" else None


def expected_stage(pattern, chain, window, position, inverted=None):
    """The bit of a stage after a window, taken in that many windows earlier and inverted by each stage up to it,
    or as often as the chain file gives."""
    source = window - position
    if source < 0:
        return None
    return ((pattern[source] >> chain) & 1) ^ (inverted if inverted is not None else (position + 1) & 1)


def check_run(report, kind, chains, total_flops, pattern, start, edges, states, phases, srams, sram_edges):
    windows = len(pattern)

    # No SRAM clock pin rises while scan_en is high
    if not srams:
        faults = ["no SRAM in the netlist, so its clock gates cannot be checked"]
    elif sram_edges is None:
        faults = ["the run printed no count of SRAM clock edges"]
    else:
        faults = [f"{sram_edges} rising edges on SRAM clock pins while scan_en was high"] if sram_edges else []
    report.item(f"{kind} SRAM clocks", faults, f"no edge on the {2 * len(srams)} clock pins of {len(srams)} SRAMs")

    # Phase after the edge with scan_en low, and on each shift edge
    faults = [] if start == "00" else [f"scan_phase is {start} after an edge with scan_en low, wanted 00"]
    for index, item in enumerate(edges):
        wanted = format(index % 4, "02b")
        if item["phase"] != wanted:
            faults.append(f"edge {index} ran on phase {item['phase']}, wanted {wanted}")
    report.item(f"{kind} phase counter", faults, f"cleared, then 0 to 3 over {len(edges)} edges")

    # Only the group of the phase may switch, and no edge more than about a quarter of the flops
    faults = []
    group_most = [0] * GROUPS
    most = 0
    for index, item in enumerate(edges):
        phase = int(item["phase"], 2) if set(item["phase"]) <= {"0", "1"} else None
        for group, count in enumerate(item["changes"]):
            if count and phases[group] != phase:
                faults.append(f"group {group} switched {count} flops on edge {index} of phase {item['phase']}")
            group_most[group] = max(group_most[group], count)
        most = max(most, sum(item["changes"]) + item["other"])
    for group in range(GROUPS):
        if not group_most[group]:
            faults.append(f"group {group} never switched")
    if most > MAX_EDGE_SHARE * total_flops:
        faults.append(f"{most:,} of {total_flops:,} flops switched on one edge, at most {MAX_EDGE_SHARE:.0%}")
    report.item(f"{kind} stagger", faults,
                f"at most {most:,} of {total_flops:,} flops ({most / total_flops:.1%}) switched on one edge, "
                f"groups 0 to 3 at most {', '.join(f'{count:,}' for count in group_most)}")

    # Each chain gives back its input, inverted once by each stage
    faults = []
    compared = 0
    for chain in chains:
        index = chain["chain"]
        length = len(chain["flops"])
        for window in range(length - 1, windows):
            last = edges[4 * window + 3]["out"]
            got = out_bit(last, index)
            wanted = expected_stage(pattern, index, window, length - 1, int(chain["inverting"]))
            compared += 1
            if got != wanted:
                faults.append(f"chain {index} gave {got if got is not None else 'x'} after shift {window + 1}, "
                              f"wanted {wanted}")
                break
    report.item(f"{kind} chain outputs", faults, f"{compared:,} output bits over {len(chains)} chains")

    # Each flop holds the bit of its place in the chain file
    faults = []
    compared = 0
    for chain in chains:
        index = chain["chain"]
        for window in range(max(windows - SNAPSHOTS, 0), windows):
            state = states.get((window, index))
            if state is None:
                faults.append(f"no state of chain {index} after window {window}")
                break
            for position, name in enumerate(chain["flops"]):
                wanted = expected_stage(pattern, index, window, position,
                                        int(chain["polarity"][position]) if "polarity" in chain else None)
                if wanted is None:
                    continue
                compared += 1
                if state[position] != str(wanted):
                    faults.append(f"chain {index} position {position} ({name}) held {state[position]} "
                                  f"after shift {window + 1}, wanted {wanted}")
                    break
            else:
                continue
            break
    report.item(f"{kind} chain order", faults, f"{compared:,} flop states over the last {SNAPSHOTS} shifts")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True,
                        help="scan chain file of the hand-off, or the chain and stagger-group definitions of the stitcher")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                                                             f"{os.environ.get('FLOW_HOME', '')}/platforms/asap7"))
    parser.add_argument("--work", required=True, help="folder for the generated files and logs")
    parser.add_argument("--simulate", default=simulation.HOOK, help="command of the simulation hook")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each run")
    arguments = parser.parse_args()

    report = Report()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Read the chains and the flops of the netlist
    try:
        say(f"reading {arguments.chains}")
        definitions = json.loads(Path(arguments.chains).read_text())
        chains = sorted(definitions["chains"], key=lambda chain: chain["chain"])
        for chain in chains:
            chain["flops"] = [plain(name) for name in chain["flops"]]
        phases = {group["group"]: group.get("phase", group["group"]) for group in definitions["groups"]}
        test = definitions.get("test", {"test_mode": 1, "reg_clk": 0})
        unscanned = [plain(item["name"]) for item in definitions["unscanned"]] if "unscanned" in definitions else None
        say(f"reading {arguments.netlist}")
        flops = read_flops(arguments.netlist)
        srams = read_srams(arguments.netlist)
        models = simulation.cell_models(arguments.platform, work)
    except (OSError, ValueError, KeyError, TypeError) as error:
        report.item("inputs", [str(error)])
        return report.close()
    if not check_chain_file(report, chains, flops, phases):
        return report.close()
    in_chains = {name for chain in chains for name in chain["flops"]}
    others = sorted(set(flops) - in_chains)
    if unscanned is not None:
        faults = [f"{name} is in no chain and not listed as unscanned" for name in others if name not in unscanned]
        faults += [f"{name} is listed as unscanned but is no flop outside the chains" for name in unscanned
                   if name not in others]
        report.item("unscanned flops", faults, ", ".join(unscanned) or "none")
    say(f"{len(flops):,} flops, {len(in_chains):,} in chains, outside them: {', '.join(others[:4]) or 'none'}"
        + (f" and {len(others) - 4} more" if len(others) > 4 else ""))

    # Shift long enough to fill the longest chain and empty it again
    windows = 2 * max(len(chain["flops"]) for chain in chains) + 2
    probe = work / "scan_shift_flops.sv"
    write_probe(probe, chains, others, flops, windows, srams)
    files = models + [Path(arguments.netlist), probe, HARNESS]

    draw = random.Random(arguments.seed)
    runs = {
        "zero": [0] * windows,
        "random": [draw.getrandbits(CHAINS) for _ in range(windows)],
    }
    for kind, pattern in runs.items():
        pattern_file = work / f"{kind}.hex"
        pattern_file.write_text("".join(f"{word:04x}\n" for word in pattern))
        status, lines = simulation.run(arguments.simulate, "scan_shift_tb", files, work, f"shift_{kind}", gates=True,
                                       plusargs=[f"+pattern={pattern_file.resolve()}", f"+test_mode={test['test_mode']}",
                                                 f"+reg_clk={test['reg_clk']}"], timeout=arguments.timeout)
        start, edges, states, done, sram_edges = parse_run(lines)
        if status != 0 or not done or len(edges) != 4 * windows:
            report.item(f"{kind} simulation", [f"status {status}, {len(edges)} of {4 * windows} edges, "
                                                f"see {work / f'shift_{kind}.log'}"])
            continue
        check_run(report, kind, chains, len(flops), pattern, start, edges, states, phases, srams, sram_edges)
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
