#!/usr/bin/env python3
# Swap two flops of a scan chain file

import json
import sys

# Swap the second and third flop of chain 5, leaving the rest of the file as it was written
text = sys.stdin.read()
chains = {chain["chain"]: chain for chain in json.loads(text)["chains"]}
if 5 not in chains or len(chains[5]["flops"]) < 3:
    sys.exit("scan_swap_flops: no chain 5 of three flops or more")
first, second = chains[5]["flops"][1:3]
listed = text.index('"flops": [', text.index('"chain": 5,'))
pair = f"{json.dumps(first)}, {json.dumps(second)}"
at = text.find(pair, listed)
if at < 0:
    sys.exit("scan_swap_flops: the flops of chain 5 are not listed as written")
print(f"scan_swap_flops: {second} now comes before {first} in chain 5", file=sys.stderr)
sys.stdout.write(text[:at] + f"{json.dumps(second)}, {json.dumps(first)}" + text[at + len(pair):])
