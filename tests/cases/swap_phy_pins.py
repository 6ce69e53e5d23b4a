"""Deliberate test bug: writes a copy of the PHY pin view in which two pins trade places.

Usage: swap_phy_pins.py VIEW PIN PIN OUT
"""
import re
import sys

view_path, first, second, out_path = sys.argv[1:5]
trade = {first: second, second: first}
seen = set()
lines = []
with open(view_path) as view:
    for line in view:
        match = re.match(r"(\s*(?:PIN|END) )(\S+)(\s*)$", line)
        if match and match.group(2) in trade:
            seen.add(match.group(2))
            line = match.group(1) + trade[match.group(2)] + match.group(3)
        lines.append(line)
if seen != set(trade):
    sys.exit(f"swap_phy_pins: {' and '.join(sorted(set(trade) - seen))} not in {view_path}")
with open(out_path, "w") as out:
    out.writelines(lines)
print(f"swap_phy_pins: {first} and {second} traded places in {out_path}")
