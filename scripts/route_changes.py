#!/usr/bin/env python3
"""Nets whose routing differs between two DEFs of one layout"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

from simulation import Report, say

NET_START = re.compile(r"^\s*-\s+(\S+)")


def net_routes(path):
    """A digest of each regular net's routing, and of each special net's, from a DEF."""
    routes = {}
    section = None
    name = None
    digest = None
    in_routing = False
    with open(path) as layout:
        for line in layout:
            if line.startswith(("NETS ", "SPECIALNETS ")):
                section = line.split()[0]
                continue
            if line.startswith(("END NETS", "END SPECIALNETS")):
                section = None
                continue
            if section is None:
                continue
            if name is None:
                match = NET_START.match(line)
                if not match:
                    continue
                name = (section, match.group(1))
                digest = hashlib.sha256()
                in_routing = False

            # Keep only the wiring, not the connection list, which an ECO changes on purpose
            words = line.split()
            if not in_routing and any(word in ("ROUTED", "FIXED", "COVER") for word in words):
                in_routing = True
            if in_routing:
                digest.update(" ".join(words).encode())
            if line.rstrip().endswith(";"):
                routes[name] = digest.hexdigest()
                name = None
    if not routes:
        raise ValueError(f"no nets read from {path}")
    return routes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the start layout")
    parser.add_argument("--changed", required=True, help="DEF after the change")
    parser.add_argument("--max-nets", type=int, required=True, help="most nets whose routing may change")
    parser.add_argument("--out", required=True, help="list of the changed nets")
    arguments = parser.parse_args()

    report = Report()
    try:
        say(f"reading {arguments.base}")
        base = net_routes(arguments.base)
        say(f"reading {arguments.changed}")
        changed = net_routes(arguments.changed)
    except (OSError, ValueError) as error:
        report.item("inputs", [str(error)])
        return report.close()

    # Compare net by net
    added = sorted(set(changed) - set(base))
    removed = sorted(set(base) - set(changed))
    rerouted = sorted(name for name in set(base) & set(changed) if base[name] != changed[name])
    lines = [f"added {section} {name}" for section, name in added]
    lines += [f"removed {section} {name}" for section, name in removed]
    lines += [f"rerouted {section} {name}" for section, name in rerouted]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    for line in lines[:40]:
        say(line)
    special = [name for section, name in added + removed + rerouted if section == "SPECIALNETS"]
    count = len(added) + len(rerouted)
    faults = [] if count <= arguments.max_nets else [f"{count} nets routed anew, at most {arguments.max_nets}"]
    report.item("rerouted nets", faults, f"{len(added)} new and {len(rerouted)} rerouted of {len(base):,} nets, "
                f"{len(removed)} removed; list in {arguments.out}")
    faults = [f"supply net {name} changed" for name in special]
    report.item("supply nets", faults, f"{len(special)} changed")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
