#!/usr/bin/env python3
# Shift one hold arc of a timing model

import re
import sys

# Add 20 ps to every value of the first hold check in the model
text = sys.stdin.read()
check = re.search(r'pin\("([^"]+)"\)\s*\{(?:(?!pin\().)*?timing_type : hold_rising;', text, re.S)
if check is None:
    sys.exit("model_shift_arc: no hold check in the model")
start = check.end()
end = text.index("timing()", start) if "timing()" in text[start:] else len(text)
block = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
               lambda number: f"{float(number.group(0)) + 20:g}",
               re.sub(r"template_\d+", "TEMPLATE", text[start:end]))
block = block.replace("TEMPLATE", re.search(r"template_\d+", text[start:end]).group(0))
print(f"model_shift_arc: hold of {check.group(1)} is 20 ps longer", file=sys.stderr)
sys.stdout.write(text[:start] + block + text[end:])
