import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

import def_netlist

CLOCK_ROOTS = [(f"lane_clk{lane}", f"lane_clk[{lane}]") for lane in range(4)] + [("core_clk", "core_clk")]
CLOCKS = [clock for clock, _ in reversed(CLOCK_ROOTS)]
SETTINGS = ("MAX_FANOUT", "CTS_CLUSTER_DIAMETER", "CTS_MAX_SKEW", "CTS_BUF_LIST", "LANE_LEAVES_IN_REGION",
            "CLOCK_LAYERS", "CORE_CLOCK_PLAN", "LANE_CLOCK_PLAN", "MEMORY_GATES_AT_PINS", "CTS_ROOT_BUF",
            "CTS_LEAF_BUF")
REQUIRED_SETTINGS = ("MAX_FANOUT", "CTS_CLUSTER_DIAMETER", "CTS_MAX_SKEW", "CLOCK_LAYERS")
LEAF_BINS = ((1, 1), (2, 4), (5, 8), (9, 12), (13, 16), (17, 20), (21, 10**6))
GRID_COLUMNS = 8
GRID_ROWS = 4


def fail(message):
    print(f"CLOCK TREE CELLS FAIL: {message}")
    sys.exit(1)


# INPUTS
def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"([A-Z_]+)=(.*)$", line.rstrip("\n"))
            if match:
                settings[match.group(1)] = match.group(2)
    for name in REQUIRED_SETTINGS:
        if name not in settings:
            fail(f"{path}: no setting {name}")
    return settings


def read_pin_capacitance(paths):
    capacitance = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as source:
            for line in source:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;", line)
                if match and cell and pin and (cell, pin) not in capacitance:
                    capacitance[(cell, pin)] = float(match.group(1))
    if not capacitance:
        fail("no pin capacitance read from " + " ".join(paths))
    return capacitance


def read_spef_wire_capacitance(path, nets):
    names = {}
    capacitance = {}
    scale = None
    with open(path) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or fields[0] != "*D_NET":
                    fail(f"{path}: line not parsed: {line.strip()}")
                _, key, total = fields
                name = def_netlist.plain(names.get(key, key))
                if name in nets:
                    capacitance[name] = float(total)
            elif line.startswith("*") and not line.startswith("*D_NET") and re.match(r"\*\d+ ", line):
                key, name = line.split()[:2]
                names[key] = name
    if scale is None:
        fail(f"{path}: no *C_UNIT line")
    missing = sorted(set(nets) - set(capacitance))
    if missing:
        fail(f"{path}: no parasitics for {len(missing)} clock nets, such as {missing[0]}")
    return {name: value * scale for name, value in capacitance.items()}


def read_instance_power(path):
    rows = {}
    with open(path, newline="") as source:
        reader = csv.reader(source, delimiter="\t")
        if next(reader, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header")
        for number, row in enumerate(reader, 2):
            try:
                rows[row[0]] = [float(value) * 1e3 for value in row[2:6]]
            except (ValueError, IndexError):
                fail(f"{path}:{number}: line not parsed")
    return rows


def origin(instance):
    name = re.sub(r"\d+", "N", instance)
    if "." in name:
        return "inside a unit"
    return {"_N_": "synthesis"}.get(name, name.split("N")[0].rstrip("_") or name)


# ANALYSIS OF ONE LAYOUT
def analyse(label, def_path, key_path, spef_path, power_path, directions, capacitance):
    layout = def_netlist.read_def(def_path)
    connectivity = def_netlist.Connectivity(layout, directions)
    cells, sinks = def_netlist.clock_tree(layout, connectivity, CLOCK_ROOTS)
    settings = read_settings(key_path)
    if not sinks or not any(cell.clock == "core_clk" for cell in cells.values()):
        fail(f"{def_path}: no clock tree found from core_clk")
    print(f"===== {label}: {def_path}")

    # SETTINGS
    print("SETTINGS (the clock tree stage's key)")
    for name in SETTINGS:
        print(f"  {name:22s} {settings.get(name, 'not set')}")
    print()

    # BY CLOCK
    leaves = {instance: cell for instance, cell in cells.items() if cell.sinks}
    sink_level = defaultdict(list)
    for clock, instance, pin, parent, kind in sinks:
        sink_level[clock].append(cells[parent].level if parent else 0)
    print("BY CLOCK")
    print(f"  {'clock':10s} {'buffers':>7s} {'gates':>5s} {'muxes':>5s} {'sinks':>6s} {'flops':>6s} {'macro':>5s} {'other':>5s} {'leaves':>6s} {'sinks/leaf':>10s} {'depth':>7s}")
    for clock in CLOCKS:
        families = Counter(cell.family for cell in cells.values() if cell.clock == clock)
        kinds = Counter()
        for sink_clock, instance, pin, parent, kind in sinks:
            if sink_clock != clock:
                continue
            if kind.startswith("sky130_sram"):
                kinds["macro"] += 1
            elif def_netlist.FLOP_PATTERN.match(kind) or def_netlist.LATCH_PATTERN.match(kind):
                kinds["flop"] += 1
            else:
                kinds["other"] += 1
        clock_leaves = [cell for cell in leaves.values() if cell.clock == clock]
        count = sum(kinds.values())
        levels = sink_level[clock]
        print(f"  {clock:10s} {families['buffer']:7d} {families['gate']:5d} {families['mux']:5d} {count:6d} {kinds['flop']:6d} "
              f"{kinds['macro']:5d} {kinds['other']:5d} {len(clock_leaves):6d} {count / max(1, len(clock_leaves)):10.2f} "
              f"{min(levels):3d}-{max(levels):<3d}")
    other_kinds = Counter(kind for _, _, _, _, kind in sinks
                          if not kind.startswith("sky130_sram") and not def_netlist.FLOP_PATTERN.match(kind)
                          and not def_netlist.LATCH_PATTERN.match(kind))
    if other_kinds:
        print("  other sinks: " + ", ".join(f"{count} {kind}" for kind, count in sorted(other_kinds.items())))
    print("  depth: tree cells from the port to a sink's driver, both counted")
    print()

    # BY MASTER
    print("BY MASTER")
    masters = Counter()
    for instance, cell in cells.items():
        master = def_netlist.short_master(layout.components[instance][0])
        masters[(master, "core" if cell.clock == "core_clk" else "lanes")] += 1
        masters[(master, "leaves")] += 1 if cell.sinks else 0
    for master in sorted({master for master, _ in masters}):
        pin = def_netlist.CLOCK_PASS[def_netlist.clock_family(layout.components[next(
            instance for instance in cells if def_netlist.short_master(layout.components[instance][0]) == master)][0])][0][0]
        input_ff = capacitance.get((def_netlist.KIT_PREFIX + master, pin), 0.0) * 1e3
        print(f"  {master:14s} core {masters[(master, 'core')]:5d}  lanes {masters[(master, 'lanes')]:4d}"
              f"  leaf drivers {masters[(master, 'leaves')]:4d}  input {pin} {input_ff:5.2f} fF")
    print()

    # BY LEVEL
    print("BY LEVEL (tree cells, level 1 is driven by the port)")
    levels = Counter((cell.level, "core" if cell.clock == "core_clk" else "lanes") for cell in cells.values())
    leaf_levels = Counter(cell.level for cell in leaves.values())
    children = defaultdict(list)
    for cell in cells.values():
        children[cell.level].append(cell.children + cell.sinks)
    for level in sorted({level for level, _ in levels}):
        loads = children[level]
        print(f"  {level:3d}  core {levels[(level, 'core')]:5d}  lanes {levels[(level, 'lanes')]:4d}  leaves {leaf_levels[level]:4d}"
              f"  mean fanout {sum(loads) / len(loads):5.2f}")
    print()

    # SINKS PER LEAF DRIVER
    print("SINKS PER LEAF DRIVER (a tree cell that drives at least one sink)")
    for low, high in LEAF_BINS:
        row = Counter("core" if cell.clock == "core_clk" else "lanes" for cell in leaves.values() if low <= cell.sinks <= high)
        span = f"{low}" if low == high else (f"{low}-{high}" if high < 10**6 else f"over {low - 1}")
        print(f"  {span:8s} core {row['core']:4d}  lanes {row['lanes']:4d}")
    print()

    # BY PLACE
    x0, y0, x1, y1 = layout.die
    tile_width = (x1 - x0) / GRID_COLUMNS
    tile_height = (y1 - y0) / GRID_ROWS

    def tile(instance):
        _, x, y = layout.components[instance]
        return min(GRID_ROWS - 1, int((y - y0) // tile_height)), min(GRID_COLUMNS - 1, int((x - x0) // tile_width))

    tree_tiles = Counter(tile(instance) for instance in cells)
    sink_tiles = Counter(tile(instance) for _, instance, _, _, _ in sinks)
    print(f"BY PLACE: tree cells / sinks in a grid of {GRID_COLUMNS} x {GRID_ROWS} tiles of "
          f"{tile_width / layout.units_per_um:.0f} x {tile_height / layout.units_per_um:.0f} um, north row first")
    for row in reversed(range(GRID_ROWS)):
        print("  " + " ".join(f"{tree_tiles[(row, column)]:4d}/{sink_tiles[(row, column)]:<4d}" for column in range(GRID_COLUMNS)))
    for region, (left, bottom, right, top) in sorted(layout.regions.items()):
        inside = [instance for instance in cells
                  if left <= layout.components[instance][1] < right and bottom <= layout.components[instance][2] < top]
        region_sinks = [instance for _, instance, _, _, _ in sinks
                        if left <= layout.components[instance][1] < right and bottom <= layout.components[instance][2] < top]
        print(f"  region {region}: {len(inside)} tree cells, {len(region_sinks)} sinks")
    print()

    # CLOCK NET CAPACITANCE
    # Wire from the extracted parasitics and pins from the Liberty, for the nets of the clock ports and
    # the nets that the tree's cells drive. A net behind a clock gate toggles only while the gate is
    # enabled, so its capacitance is given apart.
    def gated(instance):
        while instance is not None:
            if cells[instance].family == "gate":
                return True
            instance = cells[instance].parent
        return False

    tree_nets = {}
    for clock, port in CLOCK_ROOTS:
        tree_nets[port] = ("port", False)
    for instance, cell in cells.items():
        for net in connectivity.output_nets.get(instance, []):
            tree_nets[net] = ("leaf" if cell.sinks else "upper", gated(instance))
    wire = read_spef_wire_capacitance(spef_path, tree_nets)
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for net, (kind, behind_gate) in tree_nets.items():
        pins = 0.0
        for instance, pin in connectivity.loads[net]:
            master = layout.components[instance][0]
            if (master, pin) not in capacitance:
                fail(f"no Liberty capacitance for {master} pin {pin}")
            pins += capacitance[(master, pin)]
        for key in (kind, "all"):
            totals[key][0] += 1
            totals[key][1] += wire[net]
            totals[key][2] += pins
            if behind_gate:
                totals[key][3] += wire[net] + pins
    gated_sinks = sum(1 for _, _, _, parent, _ in sinks if parent is not None and gated(parent))
    print(f"CLOCK NET CAPACITANCE (pF; wire from {spef_path})")
    for kind in ("port", "upper", "leaf", "all"):
        nets, wire_pf, pin_pf, gated_pf = totals[kind]
        print(f"  {kind:6s} nets {nets:4d}  wire {wire_pf:7.3f}  pins {pin_pf:7.3f}  total {wire_pf + pin_pf:7.3f}  behind clock gates {gated_pf:7.3f}")
    print(f"  sinks behind clock gates: {gated_sinks} of {len(sinks)}")

    # Input capacitance of the leaf drivers, the load that they put on the levels above.
    leaf_input = defaultdict(float)
    for instance, cell in leaves.items():
        master = layout.components[instance][0]
        pin = def_netlist.CLOCK_PASS[cell.family][0][0]
        if (master, pin) not in capacitance:
            fail(f"no Liberty capacitance for {master} pin {pin}")
        leaf_input["core" if cell.clock == "core_clk" else "lanes"] += capacitance[(master, pin)]
    print(f"  leaf driver inputs: core {leaf_input['core']:.3f}  lanes {leaf_input['lanes']:.3f}  "
          f"all {sum(leaf_input.values()):.3f} pF over {len(leaves)} leaf drivers")
    print()

    # POWER OF THE TREE
    if power_path:
        power = read_instance_power(power_path)
        missing = [instance for instance in cells if instance not in power]
        if missing:
            fail(f"{power_path}: no power for tree cell {missing[0]}")
        print(f"POWER OF THE TREE CELLS (mW, from {power_path})")
        rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for instance, cell in cells.items():
            key = "clock gates" if cell.family == "gate" else ("leaf drivers" if cell.sinks else "upper levels")
            rows[key][0] += 1
            for index in range(3):
                rows[key][index + 1] += power[instance][[0, 1, 3][index]]
        for key in ("upper levels", "leaf drivers", "clock gates"):
            count, internal, switching, total = rows[key]
            print(f"  {key:13s} {count:5d} cells  internal {internal:6.3f}  switching {switching:6.3f}  total {total:6.3f}")
        print(f"  {'all':13s} {sum(row[0] for row in rows.values()):5d} cells  total {sum(row[3] for row in rows.values()):6.3f}")
        print()

    # MASTERS NAMED CLK
    # Counting the kit's clk masters is not counting the tree: synthesis and the repairs use them on data nets too.
    print("MASTERS NAMED clk*: in the tree and elsewhere, by instance name")
    named = Counter()
    named_mw = Counter()
    for instance, (master, _, _) in layout.components.items():
        if not def_netlist.short_master(master).startswith("clk"):
            continue
        where = "in the tree" if instance in cells else origin(instance)
        named[where] += 1
        if power_path:
            if instance not in power:
                fail(f"{power_path}: no power for {instance}")
            named_mw[where] += power[instance][3]
    print(f"  all {sum(named.values())}: " + ", ".join(f"{where} {count}" for where, count in named.most_common()))
    if power_path:
        print(f"  power {sum(named_mw.values()):.3f} mW: " + ", ".join(f"{where} {named_mw[where]:.3f}" for where, _ in named.most_common()))
    print()
    return len(cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", nargs=5, action="append", required=True,
                        metavar=("LABEL", "DEF", "KEY", "SPEF", "POWER"),
                        help="POWER is an instance power report, or - for none")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        directions = def_netlist.read_lef_directions(arguments.lef)
        capacitance = read_pin_capacitance(arguments.liberty)
        for label, def_path, key_path, spef_path, power_path in arguments.layout:
            analyse(label, def_path, key_path, spef_path, None if power_path == "-" else power_path, directions, capacitance)
    except (OSError, ValueError, KeyError) as error:
        fail(f"{type(error).__name__}: {error}")
    print("CLOCK TREE CELLS PASS")


main()
