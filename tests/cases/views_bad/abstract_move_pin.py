#!/usr/bin/env python3
# Move one pin of an abstract to another layer

import re
import sys

# Put the first signal pin on M4 onto M5, which belongs to the north and south edges
text = sys.stdin.read()
pin = re.search(r"^  PIN (\S+)\n(?:(?!  END ).*\n)*?      LAYER M4 ;", text, re.M)
if pin is None:
    sys.exit("abstract_move_pin: no pin on M4")
print(f"abstract_move_pin: {pin.group(1)} is now on M5", file=sys.stderr)
sys.stdout.write(text[:pin.end() - len("M4 ;")] + "M5 ;" + text[pin.end():])
