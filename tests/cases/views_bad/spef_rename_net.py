#!/usr/bin/env python3
# Rename one net of a SPEF

import re
import sys

# Give the first net with parasitics a name that the netlist does not hold
text = sys.stdin.read()
first = re.search(r"^\*D_NET (\*\d+) ", text, re.M)
if first is None:
    sys.exit("spef_rename_net: no *D_NET in the file")
entry = re.compile(rf"^({re.escape(first.group(1))} )(\S+)$", re.M)
name = entry.search(text)
if name is None:
    sys.exit(f"spef_rename_net: {first.group(1)} is not in the name map")
print(f"spef_rename_net: {name.group(2)} is now {name.group(2)}_renamed", file=sys.stderr)
sys.stdout.write(entry.sub(rf"\g<1>\g<2>_renamed", text, count=1))
