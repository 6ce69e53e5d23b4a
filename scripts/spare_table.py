#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys
from collections import defaultdict

LIBRARY = "sky130_fd_sc_hd__"
SPARE_NAME = re.compile(r"^spare_g(\d+)_\w+$")
TIE_NAME = re.compile(r"^spare_g(\d+)_tie$")
PHYSICAL = re.compile(r"^sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|diode)_\d+$")
SPARE_MASTERS = ["nand2_2", "nor2_2", "inv_2", "mux2_2", "xor2_1", "a21oi_2", "buf_4"]
GROUP_COUNT = 19


def fail(message):
    sys.exit(f"spare table: {message}")


# LEF SIZES
def read_sizes(lef_path):
    sizes = {}
    name = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
            elif name and words[:2] == ["END", name]:
                name = None
    if not sizes:
        fail(f"no cell sizes in {lef_path}")
    return sizes


# DEF COMPONENTS
def read_components(def_path):
    units = None
    cells = []
    inside = False
    pending = ""
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
                break
            elif inside:
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                statement, pending = pending, ""
                words = statement.split()
                if words[0] != "-":
                    fail(f"unparsed component line: {statement.strip()}")
                if "(" not in words:
                    fail(f"unplaced component {words[1]}")
                where = words.index("(")
                x, y = float(words[where + 1]), float(words[where + 2])
                orient = words[where + 4]
                cells.append((words[1], words[2], x, y, orient))
    if units is None or not cells:
        fail(f"no units or components in {def_path}")
    return units, cells


# LIBERTY TABLES
def liberty_cells(lib_path, names):
    text = open(lib_path).read()
    found = {}
    for name in names:
        start = text.find(f'cell ("{LIBRARY}{name}")')
        if start < 0:
            fail(f"no cell {name} in {lib_path}")
        end = text.find("\n    cell (", start + 1)
        found[name] = text[start:end if end > 0 else len(text)]
    return found


def numbers(block, key):
    match = re.search(key + r'\("([^"]*)"\)', block)
    return [float(value) for value in match.group(1).split(",")] if match else None


def transition_tables(cell_text):
    tables = []
    for match in re.finditer(r"(rise|fall)_transition \(\"[^\"]*\"\) \{(.*?)\}", cell_text, re.S):
        body = match.group(2)
        rows = re.search(r'values\((.*?)\);', body, re.S)
        if not rows:
            fail("transition table without values")
        values = [[float(value) for value in row.split(",")]
                  for row in re.findall(r'"([^"]*)"', rows.group(1))]
        tables.append((numbers(body, "index_1"), numbers(body, "index_2"), values))
    if not tables:
        fail("cell without transition tables")
    return tables


def interpolate(points, values, at):
    for index in range(len(points) - 1):
        if at <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            share = (at - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])
    fail("empty table")


def load_at_slew(tables, input_slew, limit):
    """Largest load at which every arc's output transition stays within the limit."""
    best = None
    for slews, loads, values in tables:
        column = [interpolate(slews, [row[index] for row in values], input_slew)
                  for index in range(len(loads))]
        if column[0] > limit:
            return 0.0
        load = loads[-1]
        for index in range(len(loads) - 1):
            if column[index + 1] > limit:
                low, high = column[index], column[index + 1]
                load = loads[index] + (limit - low) / (high - low) * (loads[index + 1] - loads[index])
                break
        best = load if best is None else min(best, load)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--window", type=float, default=200.0)
    parser.add_argument("--slew-limit", type=float, default=0.75)
    parser.add_argument("--input-slew", type=float, default=0.30)
    parser.add_argument("--wire-cap", type=float, default=0.18)
    parser.add_argument("--groups", type=int, default=GROUP_COUNT)
    parser.add_argument("--groups-report", help="stage report whose spare_groups line gives the count")
    parser.add_argument("--masters", nargs="+", default=SPARE_MASTERS)
    arguments = parser.parse_args()
    group_count = arguments.groups
    if arguments.groups_report:
        counts = re.findall(r"^spare_groups (\d+)$", open(arguments.groups_report).read(), re.M)
        if len(counts) != 1:
            fail(f"no spare_groups line in {arguments.groups_report}")
        group_count = int(counts[0])

    digest = hashlib.md5(open(arguments.def_path, "rb").read()).hexdigest()
    sizes = read_sizes(arguments.lef)
    units, cells = read_components(arguments.def_path)

    # SPARE GROUPS AND FUNCTION CELLS
    groups = defaultdict(list)
    function = []
    for name, master, x, y, orient in cells:
        if master not in sizes:
            if name.startswith("spare_"):
                fail(f"no size for spare {name} ({master})")
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / units, y / units, x / units + width, y / units + height)
        spare = SPARE_NAME.match(name)
        if spare:
            groups[int(spare.group(1))].append((name, master, box))
        elif master.startswith(LIBRARY) and not PHYSICAL.match(master):
            function.append(box)
    if len(groups) != group_count:
        fail(f"{len(groups)} spare groups in {arguments.def_path}, expected {group_count}")
    for number, members in sorted(groups.items()):
        if not any(TIE_NAME.match(name) for name, _, _ in members):
            fail(f"group {number} has no tie cell")

    print(f"layout {arguments.def_path} md5 {digest}")
    print(f"function cells {len(function)} (standard cells less spares, taps, fill, decap and diodes)")
    print(f"window +-{arguments.window:.0f} um in x and y about the group's centre")
    print()
    print(f"{'group':10} {'x_um':>8} {'y_um':>8} {'nearest_um':>10} {'cells_in_window':>15} {'cells':>5} {'flops':>5}")
    crowded = sparse = 0
    for number, members in sorted(groups.items()):
        left = min(box[0] for _, _, box in members)
        bottom = min(box[1] for _, _, box in members)
        right = max(box[2] for _, _, box in members)
        top = max(box[3] for _, _, box in members)
        centre_x, centre_y = (left + right) / 2, (bottom + top) / 2
        nearest = min(max(box[0] - right, left - box[2], 0) + max(box[1] - top, bottom - box[3], 0)
                      for box in function)
        near = sum(1 for box in function
                   if abs((box[0] + box[2]) / 2 - centre_x) <= arguments.window
                   and abs((box[1] + box[3]) / 2 - centre_y) <= arguments.window)
        crowded += near > 1000
        sparse += near < 50
        flops = sum(1 for _, master, _ in members if re.match(LIBRARY + r"s?df\w*_\d+$", master))
        print(f"spare_g{number:02d} {centre_x:8.1f} {centre_y:8.1f} {nearest:10.1f} {near:15d} {len(members):5d} {flops:5d}")
    print(f"groups under 50 cells {sparse}, over 1000 cells {crowded}")

    # DRIVE AT THE SLEW LIMIT
    print()
    print(f"drive at {arguments.slew_limit} ns output transition, input transition "
          f"{arguments.input_slew} ns, {arguments.lib}")
    print(f"{'master':10} {'load_fF':>8} {'wire_um':>8} {'lib_max_fF':>10}")
    for name, text in liberty_cells(arguments.lib, arguments.masters).items():
        load = load_at_slew(transition_tables(text), arguments.input_slew, arguments.slew_limit)
        maximum = re.search(r"max_capacitance : ([0-9.]+)", text)
        if maximum is None:
            fail(f"no max_capacitance for {name}")
        load_ff = load * 1000.0
        print(f"{name:10} {load_ff:8.1f} {load_ff / arguments.wire_cap:8.0f} "
              f"{float(maximum.group(1)) * 1000.0:10.1f}")


if __name__ == "__main__":
    main()
