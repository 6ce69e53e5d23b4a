#!/usr/bin/env python3
import argparse
import re
import sys

STRIPE = re.compile(r"met5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
INSET_UM = 1.42


def straps(path):
    found = {}
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            stripe = STRIPE.search(line)
            if stripe:
                width, x1, y1, x2, y2 = (int(value) for value in stripe.groups())
                found.setdefault(net, []).append((width, x1, y1, x2, y2))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--ends", default="west,east", help="west, east or both, comma separated")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--count", type=int, help="straps expected on each net")
    options = parser.parse_args()

    ends = options.ends.split(",")
    if not set(ends) <= {"west", "east"}:
        sys.exit(f"FAIL  unknown end in {options.ends}")
    found = straps(options.def_file)
    lines = []
    for net in options.nets.split(","):
        shapes = found.get(net, [])
        if not shapes:
            sys.exit(f"FAIL  no met5 strap on {net} in {options.def_file}")
        if options.count and len(shapes) != options.count:
            sys.exit(f"FAIL  {len(shapes)} met5 straps on {net}, expected {options.count}")

        # Straps run west to east, so each is fed at its ends, inset from the core edge.
        points = []
        for width, x1, y1, x2, y2 in sorted(shapes, key=lambda shape: shape[2]):
            if y1 != y2:
                sys.exit(f"FAIL  met5 strap of {net} at x {x1 / 1000} runs north to south")
            west, east = sorted((x1, x2))
            if "west" in ends:
                points.append(f'["met5", {west / 1000 + INSET_UM:.2f}, {y1 / 1000:.2f}]')
            if "east" in ends:
                points.append(f'["met5", {east / 1000 - INSET_UM:.2f}, {y1 / 1000:.2f}]')
        lines.append(f"sources.{net} = [{', '.join(points)}]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
