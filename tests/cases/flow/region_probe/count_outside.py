#!/usr/bin/env python3
# ============================================================================
# count_outside.py
# Region RAMs of a routed probe placed outside columns 26 to 100
# ============================================================================
import json
import re
import sys

with open(sys.argv[1]) as handle:
    cells = next(iter(json.load(handle)["modules"].values()))["cells"]
inside = outside = 0
for name, cell in cells.items():
    if cell["type"] != "DP16KD" or not name.startswith("bank["):
        continue
    column = int(re.match(r"X(\d+)/", cell["attributes"]["NEXTPNR_BEL"]).group(1))
    if 26 <= column <= 100:
        inside += 1
    else:
        outside += 1
        print(f"outside: {name} at {cell['attributes']['NEXTPNR_BEL']}")
print(f"{inside + outside} region RAMs, {outside} outside")
