"""Shared parts of the hand-off view checks"""

import re
import shlex
import subprocess
import time
from pathlib import Path

from simulation import ROOT, Report, say

INTERFACE = ROOT / "doc" / "interface.rst"


def list_tables(path):
    """Every list-table of a document as a list of rows, each a list of cell texts."""
    tables = []
    rows = None
    for line in Path(path).read_text().splitlines():
        if line.strip().startswith(".. list-table::"):
            rows = []
            tables.append(rows)
            continue
        if rows is None:
            continue
        row = re.match(r"^\s*\* - ?(.*)$", line)
        cell = re.match(r"^\s+- ?(.*)$", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif line.strip() and rows and not line.lstrip().startswith(":"):
            if line.startswith("   ") and not line.lstrip().startswith(".."):
                rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
            else:
                rows = None
    return tables


def specified_buses(path=INTERFACE):
    """Each port of the interface description as name, width, direction and edge."""
    buses = []
    for table in list_tables(path):
        if not table or table[0][:4] != ["Name", "Width", "Dir", "Edge"]:
            continue
        for row in table[1:]:
            buses.append((row[0].strip("`"), int(row[1]), {"in": "INPUT", "out": "OUTPUT"}[row[2]], row[3]))
    return buses


def specified_ports(path=INTERFACE):
    """Each port bit of the interface description with its direction and edge."""
    ports = {}
    for name, width, direction, edge in specified_buses(path):
        for bit in range(width):
            ports[f"{name}[{bit}]" if width > 1 else name] = (direction, edge)
    return ports


def run_layout(command, script, environment, log, timeout=3600):
    """Run a layout-tool script with the given environment; returns the exit status and the printed lines."""
    start = time.time()
    say(f"running {script}, log in {log}")
    try:
        result = subprocess.run(shlex.split(command) + [str(script)], cwd=ROOT, capture_output=True, text=True,
                                timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        say(f"{script} timed out after {timeout} s")
        return None, []
    except OSError as error:
        say(f"{script} could not start: {error}")
        return None, []
    Path(log).write_text(result.stdout + result.stderr)
    say(f"{script} ended with status {result.returncode} after {time.time() - start:.0f} s")
    return result.returncode, (result.stdout + result.stderr).splitlines()


__all__ = ["ROOT", "Report", "say", "list_tables", "specified_buses", "specified_ports", "run_layout"]
