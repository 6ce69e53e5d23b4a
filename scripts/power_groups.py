import argparse
import csv
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict

import def_netlist

UNITS = {
    "u_lane_rx0": "lane receiver 0",
    "u_lane_rx1": "lane receiver 1",
    "u_lane_rx2": "lane receiver 2",
    "u_lane_rx3": "lane receiver 3",
    "u_lane_align": "aligner",
    "u_surface_detect": "surface detector",
    "u_flatten_shift": "flattening shifter",
    "u_volume_write": "volume writer",
    "u_volume_store": "volume store",
    "u_slice_read": "slice reader",
    "u_packet_port": "packet port",
    "u_core_reset": "core reset synchronizer",
}
OUTPUT_PORT_UNITS = {"req_ready": "packet port", "slice_": "packet port"}
CLOCK_ROOTS = [(f"lane_clk{lane}", f"lane_clk[{lane}]") for lane in range(4)] + [("core_clk", "core_clk")]
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")


def fail(message):
    print(f"POWER GROUPS FAIL: {message}")
    sys.exit(1)


def milliwatts(values):
    return [value * 1e3 for value in values]


# INPUTS
def read_instances(path):
    rows = {}
    with open(path, newline="") as source:
        reader = csv.reader(source, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", *COLUMNS]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                fail(f"{path}:{number}: {len(row)} columns")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                fail(f"{path}:{number}: power not a number")
            if abs(sum(values[:3]) - values[3]) > 1e-15 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: total is not internal + switching + leakage")
            rows[row[0]] = (row[1], values)
    if not rows:
        fail(f"{path}: no instance")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith("foreach "):
                break
            else:
                fail(f"{path}:{number}: line not parsed")
    if not activity:
        fail(f"{path}: no activity")
    return activity


# The energy of one rise and one fall of each SRAM clock pin, in pJ, from the macros' Liberty views.
# Every state of the pin's internal power must charge the same energy.
def read_clock_energy(paths):
    energy = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
        if not cell:
            fail(f"{path}: no cell")
        if not re.search(r'voltage_unit\s*:\s*"1V"', text) or not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text, re.I):
            fail(f"{path}: energy is not in pJ")
        for port in ("clk0", "clk1"):
            start = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % port, text)
            if not start:
                fail(f"{path}: no pin {port}")
            end, depth = start.end(), 1
            while depth and end < len(text):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            block = text[start.start():end]
            edges = []
            for edge in ("rise", "fall"):
                values = set(re.findall(r'%s_power\s*\(\s*\w*\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"' % edge, block))
                if len(values) != 1:
                    fail(f"{path}: {port} has {len(values)} {edge} energies")
                edges.append(float(values.pop()))
            energy[(cell.group(1), port)] = tuple(edges)
    return energy


def read_record(path, name):
    with open(path, newline="") as source:
        for row in csv.DictReader(source):
            if row.get("name") == name and row.get("figure") == "power_mw":
                return float(row["value"])
    fail(f"{path}: no power_mw row for {name}")


# GROUPS BY MASTER
# A memory clock gate is a clock gate whose gated clock reaches SRAM clock pins alone, through tree
# buffers if any.
def group_instances(instances, layout, connectivity, tree):
    def gated_sinks(instance):
        sinks = []
        for net in connectivity.output_nets.get(instance, []):
            for load, pin in connectivity.loads[net]:
                if load in tree and tree[load].family == "buffer":
                    sinks += gated_sinks(load)
                else:
                    sinks.append((layout.components[load][0], pin))
        return sinks

    memory_gates = set()
    for instance, cell in tree.items():
        if cell.family != "gate":
            continue
        sinks = gated_sinks(instance)
        if sinks and all(master.startswith("sky130_sram_") and pin in ("clk0", "clk1") for master, pin in sinks):
            memory_gates.add(instance)

    groups = {}
    for instance, (master, values) in instances.items():
        name = def_netlist.short_master(master)
        if master.startswith("sky130_sram_"):
            group = "macro " + instance
        elif instance in memory_gates:
            group = "memory clock gates"
        elif instance in tree and tree[instance].family == "gate":
            group = "clock gates"
        elif instance in tree:
            group = "clock tree cells"
        elif def_netlist.GATE_PATTERN.match(name):
            group = "clock gates"
        elif def_netlist.FLOP_PATTERN.match(name) or def_netlist.LATCH_PATTERN.match(name):
            group = "flops and latches"
        elif def_netlist.PHYSICAL_PATTERN.match(name):
            group = "physical cells"
        else:
            group = "combinational"
        groups[instance] = group
    return groups, memory_gates


# Cells and milliwatts of each group, the charged macro power included.
def group_sums(instances, groups, charged_mw):
    sums = defaultdict(lambda: [0, 0.0])
    for instance, (master, values) in instances.items():
        entry = sums[groups[instance]]
        entry[0] += 1
        entry[1] += values[3] * 1e3 + (charged_mw[master] if master.startswith("sky130_sram_") else 0.0)
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--record")
    parser.add_argument("--name", required=True)
    parser.add_argument("--core-period-ns", type=float, required=True)
    parser.add_argument("--base", nargs=5, metavar=("NAME", "INSTANCES", "DEF", "REPORT", "LIMITS"),
                        help="another release's sign-off, whose groups are set beside these")
    parser.add_argument("--liberty", nargs="+", help="the macros' Liberty views, for their clock energy")
    arguments = parser.parse_args()
    if arguments.core_period_ns <= 0:
        fail(f"core period {arguments.core_period_ns} ns")

    try:
        instances = read_instances(arguments.instances)
        activity = read_activity(arguments.activity)
        with open(arguments.report) as source:
            figures = json.load(source)["figures"]
        with open(arguments.limits, "rb") as source:
            charged_mw = tomllib.load(source)["power"]["macro_mw"]
        recorded_mw = read_record(arguments.record, arguments.name) if arguments.record else None
        layout = def_netlist.read_def(arguments.def_file)
        directions = def_netlist.read_lef_directions(arguments.lef)
        connectivity = def_netlist.Connectivity(layout, directions)
        tree, _ = def_netlist.clock_tree(layout, connectivity, CLOCK_ROOTS)
        if arguments.base:
            base_name, base_instances_path, base_def, base_report, base_limits = arguments.base
            base_instances = read_instances(base_instances_path)
            base_layout = def_netlist.read_def(base_def)
            base_connectivity = def_netlist.Connectivity(base_layout, directions)
            base_tree, _ = def_netlist.clock_tree(base_layout, base_connectivity, CLOCK_ROOTS)
            with open(base_report) as source:
                base_power_mw = json.load(source)["figures"]["power_mw"]
            with open(base_limits, "rb") as source:
                base_charged_mw = tomllib.load(source)["power"]["macro_mw"]
        clock_energy = read_clock_energy(arguments.liberty) if arguments.liberty else None
    except (OSError, ValueError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        fail(f"{type(error).__name__}: {error}")

    needed = ("power_mw", "workload_ns", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    for figure in needed:
        if not isinstance(figures.get(figure), (int, float)):
            fail(f"{arguments.report}: no figure {figure}")
    if set(instances) != set(layout.components):
        missing = sorted(set(layout.components) - set(instances))[:3]
        extra = sorted(set(instances) - set(layout.components))[:3]
        fail(f"instances and DEF components differ: not in the report {missing}, not in the DEF {extra}")

    groups, memory_gates = group_instances(instances, layout, connectivity, tree)

    def clock_source(instance, pin):
        nets = [net for input_pin, net in connectivity.input_nets.get(instance, []) if input_pin == pin]
        driver = connectivity.driver.get(nets[0], (None, None))[0] if nets else None
        while driver in tree and tree[driver].family == "buffer":
            driver = connectivity.driver.get(connectivity.input_nets[driver][0][1], (None, None))[0]
        return driver

    # UNITS BY NAME, THEN BY CONNECTION
    # Synthesis flattens the logic between registers into top-level cells, and the repairs add
    # buffers there too. Each such cell takes the unit of the named cells that its output reaches,
    # through other top-level cells, by a majority of load pins. A cell that drives nothing takes
    # the unit of its drivers instead.
    fixed = {}
    for instance in instances:
        if instance in tree and tree[instance].family != "gate":
            fixed[instance] = "clock tree"
        elif groups[instance] == "physical cells":
            fixed[instance] = "physical cells"
        elif instance.startswith("spare_g"):
            fixed[instance] = "spares"
        elif "." in instance:
            prefix = instance.split(".")[0]
            if prefix not in UNITS:
                fail(f"{instance}: no unit for {prefix}")
            fixed[instance] = UNITS[prefix]

    sys.setrecursionlimit(100000)
    forward = {}

    def forward_unit(instance, visiting):
        if instance in forward:
            return forward[instance]
        votes = Counter()
        visiting.add(instance)
        for net in connectivity.output_nets.get(instance, []):
            for load, _ in connectivity.loads[net]:
                if groups[load] == "physical cells" or load in visiting:
                    continue
                if load in fixed and fixed[load] != "spares":
                    votes[fixed[load]] += 1
                else:
                    unit = forward_unit(load, visiting)
                    if unit:
                        votes[unit] += 1
            if any(instance_name == "PIN" for instance_name, _ in layout.nets[net]):
                for prefix, unit in OUTPUT_PORT_UNITS.items():
                    if net.startswith(prefix):
                        votes[unit] += 1
        visiting.discard(instance)
        unit = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0] if votes else None
        forward[instance] = unit
        return unit

    units = {}
    method = Counter()
    for instance in instances:
        if instance in fixed:
            units[instance] = fixed[instance]
            method["by name or tree"] += 1
            continue
        unit = forward_unit(instance, set())
        if unit:
            units[instance] = unit
            method["by the loads it reaches"] += 1
    # Passes go on while they assign cells, so a chain of such cells takes the unit of its first driver.
    pending = [instance for instance in instances if instance not in units]
    while pending:
        left = []
        for instance in pending:
            votes = Counter()
            for _, net in connectivity.input_nets.get(instance, []):
                driver = connectivity.driver.get(net, (None, None))[0]
                if driver in units and driver not in tree:
                    votes[units[driver]] += 1
            if votes:
                units[instance] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                method["by its drivers"] += 1
            else:
                left.append(instance)
        if len(left) == len(pending):
            break
        pending = left
    for instance in pending:
        units[instance] = "not assigned"
        method["not assigned"] += 1

    # TABLES
    def table(title, key_of, charged_of):
        sums = defaultdict(lambda: [0, [0.0] * 4])
        for instance, (master, values) in instances.items():
            entry = sums[key_of(instance)]
            entry[0] += 1
            entry[1] = [total + value for total, value in zip(entry[1], values)]
        print(title)
        print(f"{'':34s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'instance':>9s} {'charged':>8s} {'total':>9s}")
        grand = [0, [0.0] * 4, 0.0]
        for key, (count, values) in sorted(sums.items(), key=lambda item: -(item[1][1][3] * 1e3 + charged_of(item[0]))):
            internal, switching, leakage, total = milliwatts(values)
            charged = charged_of(key)
            print(f"{key:34s} {count:7d} {internal:9.4f} {switching:9.4f} {leakage:9.4f} {total:9.4f} {charged:8.3f} {total + charged:9.4f}")
            grand[0] += count
            grand[1] = [sum_value + value for sum_value, value in zip(grand[1], values)]
            grand[2] += charged
        internal, switching, leakage, total = milliwatts(grand[1])
        print(f"{'all':34s} {grand[0]:7d} {internal:9.4f} {switching:9.4f} {leakage:9.4f} {total:9.4f} {grand[2]:8.3f} {total + grand[2]:9.4f}")
        print()
        return total + grand[2]

    macro_masters = {instance: master for instance, (master, _) in instances.items() if master.startswith("sky130_sram_")}
    for master in set(macro_masters.values()):
        if master not in charged_mw:
            fail(f"{arguments.limits}: no charged power for {master}")

    def group_charge(group):
        return charged_mw[macro_masters[group[6:]]] if group.startswith("macro ") else 0.0

    def unit_charge(unit):
        return sum(charged_mw[master] for instance, master in macro_masters.items() if units[instance] == unit)

    print(f"power report {arguments.instances}, {len(instances)} instances; charged macro power from {arguments.limits}")
    group_total = table("BY GROUP (mW)", lambda instance: groups[instance], group_charge)
    unit_total = table("BY UNIT (mW)", lambda instance: units[instance], unit_charge)
    print("unit assignment: " + ", ".join(f"{count} {how}" for how, count in sorted(method.items())))
    not_assigned = [instance for instance in instances if units[instance] == "not assigned"]
    if not_assigned:
        print("not assigned: " + " ".join(sorted(not_assigned)[:20]))
    print()

    # GROUPS AGAINST ANOTHER RELEASE
    # The same grouping on the other release's sign-off, each macro with its own charged power. A macro
    # keeps its instance name across releases, so its row lines up whatever its master.
    if arguments.base:
        if set(base_instances) != set(base_layout.components):
            fail(f"the instances of {base_name} and its DEF components differ")
        base_groups, _ = group_instances(base_instances, base_layout, base_connectivity, base_tree)
        for master in {master for master, _ in base_instances.values() if master.startswith("sky130_sram_")}:
            if master not in base_charged_mw:
                fail(f"{base_limits}: no charged power for {master}")
        base_sums = group_sums(base_instances, base_groups, base_charged_mw)
        sums = group_sums(instances, groups, charged_mw)
        base_total = sum(total for _, total in base_sums.values())
        if not math.isclose(base_total, base_power_mw, abs_tol=1e-6):
            fail(f"the groups of {base_name} add up to {base_total:.4f} mW, not its power_mw of {base_power_mw:.4f} mW")
        print(f"BY GROUP AGAINST THE BASE {base_name} (mW, charged macro power included)")
        print(f"{'':34s} {'base':>7s} {'base mW':>9s} {'cells':>7s} {'mW':>9s} {'change':>9s}")
        rows = {name: (base_sums.get(name, [0, 0.0]), sums.get(name, [0, 0.0])) for name in set(sums) | set(base_sums)}
        for name in sorted(rows, key=lambda name: (-max(rows[name][0][1], rows[name][1][1]), name)):
            (base_count, base_mw), (count, mw) = rows[name]
            print(f"{name:34s} {base_count:7d} {base_mw:9.4f} {count:7d} {mw:9.4f} {mw - base_mw:+9.4f}")
        total = sum(mw for _, mw in sums.values())
        print(f"{'all':34s} {sum(count for count, _ in base_sums.values()):7d} {base_total:9.4f} "
              f"{sum(count for count, _ in sums.values()):7d} {total:9.4f} {total - base_total:+9.4f}")
        print()

    # MACRO CLOCKS AGAINST ACCESSES
    # An access is a core clock edge with the port's chip select low. The workload's simulation has no
    # cell delays, so csb changes only at a clock edge and its low time over the core period counts
    # them. A macro clock that runs ungated must run at the core period; a gated one may give fewer
    # edges, and never fewer than the accesses.
    workload_ns = figures["workload_ns"]
    core_cycles = workload_ns / arguments.core_period_ns
    print(f"MACRO CLOCKS AND ACCESSES over the workload of {workload_ns:.0f} ns, {core_cycles:.1f} core cycles of {arguments.core_period_ns:g} ns")
    print(f"{'macro':40s} {'port':>4s} {'clock':>7s} {'edges':>9s} {'accesses':>8s} {'share':>6s} {'edges/acc':>9s} {'power mW':>9s} {'pJ/edge':>8s}")
    gated_ports = 0
    pulses = {}
    for instance in sorted(macro_masters):
        power_mw = instances[instance][1][3] * 1e3
        edges_total = 0.0
        rows = []
        for port in ("0", "1"):
            clock = activity.get(f"{instance}.clk{port}")
            select = activity.get(f"{instance}.csb{port}")
            if clock is None or select is None:
                fail(f"no activity for {instance} clk{port} or csb{port}")
            edges = clock[0] * workload_ns * 1e-9 / 2.0
            accesses = (1.0 - select[1]) * core_cycles
            if abs(accesses - round(accesses)) > 0.05:
                fail(f"{instance} port {port}: {accesses:.3f} accesses, not a whole count")
            accesses = float(round(accesses))
            gated = clock_source(instance, f"clk{port}") in memory_gates
            if edges == 0:
                kind = "stopped"
            elif gated:
                kind = "gated"
            elif math.isclose(edges, core_cycles, rel_tol=1e-3):
                kind = "core"
            else:
                fail(f"{instance} port {port}: {edges:.1f} clock edges without a memory clock gate, against {core_cycles:.1f} core cycles")
            if accesses > edges + 0.5:
                fail(f"{instance} port {port}: {accesses:.0f} accesses on {edges:.1f} clock edges")
            gated_ports += gated
            pulses[(instance, port)] = edges
            rows.append((port, kind, edges, accesses))
            edges_total += edges
        for port, kind, edges, accesses in rows:
            share = accesses / core_cycles
            ratio = f"{edges / accesses:9.3f}" if accesses else f"{'-':>9s}"
            energy = f"{power_mw * workload_ns / edges_total:8.2f}" if edges_total else f"{'-':>8s}"
            print(f"{instance:40s} {port:>4s} {kind:>7s} {edges:9.1f} {accesses:8.0f} {share:6.1%} {ratio} {power_mw:9.4f} {energy}")
    print(f"{gated_ports} macro clock ports behind memory clock gates, {len(memory_gates)} memory clock gates")
    print("share is accesses over core cycles; power is the macro's Liberty instance power (all its pins); "
          "pJ/edge is that power over the clock edges of its running ports")
    print()

    # MACRO CLOCK ENERGY
    # A pulse is one rising and one falling edge of the clock pin, and the view charges energy on both.
    # The clock pulses at the view's energy must fit within the macro's instance power.
    if clock_energy is not None:
        print("MACRO CLOCK ENERGY: each running port's pulses at its view's energy of a rise and a fall")
        print(f"{'macro':40s} {'port':>4s} {'pulses':>9s} {'rise pJ':>8s} {'fall pJ':>8s} {'pulse pJ':>8s} {'clock mW':>9s} {'power mW':>9s}")
        short = []
        for instance in sorted(macro_masters):
            master = macro_masters[instance]
            power_mw = instances[instance][1][3] * 1e3
            clock_mw = 0.0
            for port in ("0", "1"):
                if not pulses[(instance, port)]:
                    continue
                if (master, f"clk{port}") not in clock_energy:
                    fail(f"no Liberty view of {master} given")
                rise, fall = clock_energy[(master, f"clk{port}")]
                port_mw = pulses[(instance, port)] * (rise + fall) / workload_ns
                clock_mw += port_mw
                print(f"{instance:40s} {port:>4s} {pulses[(instance, port)]:9.1f} {rise:8.3f} {fall:8.3f} {rise + fall:8.3f} {port_mw:9.4f} {power_mw:9.4f}")
            if clock_mw > power_mw + 1e-6:
                short.append(f"{instance} draws {power_mw:.4f} mW, less than its clock pulses' {clock_mw:.4f} mW")
        if short:
            fail(short[0])
        print("every macro's instance power covers its clock pulses at the view's energy")
        print()

    # TOTAL
    print("sign-off class figures (mW): " + ", ".join(f"{figure} {figures[figure]:.4f}" for figure in needed if figure.endswith("_mw")))
    recorded = f"recorded {recorded_mw:.4f} mW" if recorded_mw is not None else "no recorded figure compared"
    print(f"total by group {group_total:.4f} mW, by unit {unit_total:.4f} mW, sign-off power_mw {figures['power_mw']:.4f} mW, {recorded}")
    if not math.isclose(group_total, figures["power_mw"], abs_tol=1e-6) or not math.isclose(unit_total, figures["power_mw"], abs_tol=1e-6):
        fail("groups or units do not add up to the sign-off's power_mw")
    if recorded_mw is not None and abs(group_total - recorded_mw) > 1e-4:
        fail(f"total differs from the recorded power_mw of {arguments.name}")
    print("POWER GROUPS PASS")


main()
