#!/usr/bin/env python3
# Swap one gate

import re
import sys

# Turn the first AND2x2 of the netlist into an OR2x2 of the same threshold
text = sys.stdin.read()
pattern = re.compile(r"^(\s*)AND2x2(_ASAP7_75t_\w+)(\s+)(\S+)", re.M)
match = pattern.search(text)
if match is None:
    sys.exit("swap_gate: no AND2x2 cell in the netlist")
print(f"swap_gate: {match.group(4)} is now OR2x2{match.group(2)}", file=sys.stderr)
sys.stdout.write(pattern.sub(r"\1OR2x2\2\3\4", text, count=1))
