import re

KIT_PREFIX = "sky130_fd_sc_hd__"

# CELL FAMILIES
# Masters that pass a clock from one input to one output, and the pins they pass it through.
BUFFER_PATTERN = re.compile(r"(clk)?(buf|inv|bufinv|clkinvlp|clkdlybuf\w*)_\d+$")
GATE_PATTERN = re.compile(r"s?dlclkp_\d+$")
MUX_PATTERN = re.compile(r"mux2_\d+$")
CLOCK_PASS = {
    "buffer": (("A",), ("X", "Y")),
    "gate": (("CLK",), ("GCLK",)),
    "mux": (("A0", "A1"), ("X",)),
}
FLOP_PATTERN = re.compile(r"(sed|ed|sd|d)f\w*_\d+$")
LATCH_PATTERN = re.compile(r"dl(x|r)\w*_\d+$")
PHYSICAL_PATTERN = re.compile(r"(tapvpwrvgnd|tap|fill|decap|diode)\w*_\d+$")


def short_master(master):
    return master[len(KIT_PREFIX):] if master.startswith(KIT_PREFIX) else master


def clock_family(master):
    name = short_master(master)
    if GATE_PATTERN.match(name):
        return "gate"
    if MUX_PATTERN.match(name):
        return "mux"
    if BUFFER_PATTERN.match(name):
        return "buffer"
    return None


def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self):
        self.units_per_um = None
        self.die = None
        self.regions = {}
        self.components = {}
        self.nets = {}


# DEF
# Only the sections that the analyses need are read: units, die, regions, components and the
# connections of each net. A line that starts an entry in those sections and does not parse fails.
COMPONENT_LINE = re.compile(r"\s*- (\S+) (\S+)\s.*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) \S+")
REGION_LINE = re.compile(r"\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path):
    layout = Layout()
    section = None
    expected = {}
    net = None
    in_header = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout.units_per_um = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    layout.die = tuple(values[:4])
                elif re.match(r"(REGIONS|COMPONENTS|NETS) \d+ ;", stripped):
                    section = stripped.split()[0]
                    expected[section] = int(stripped.split()[1])
                continue
            if stripped == "END " + section:
                section = None
                net = None
                continue
            if section == "REGIONS":
                match = REGION_LINE.match(line)
                if match:
                    layout.regions[match.group(1)] = tuple(int(match.group(index)) for index in range(2, 6))
                elif stripped.startswith("- "):
                    raise ValueError(f"{path}:{number}: region not parsed")
            elif section == "COMPONENTS":
                if not stripped.startswith("- "):
                    continue
                match = COMPONENT_LINE.match(line)
                if not match:
                    raise ValueError(f"{path}:{number}: component not parsed")
                layout.components[plain(match.group(1))] = (match.group(2), int(match.group(4)), int(match.group(5)))
            elif section == "NETS":
                if line.startswith("    - "):
                    net = plain(stripped.split()[1])
                    layout.nets[net] = []
                    in_header = True
                    stripped = stripped[2 + len(stripped.split()[1]):]
                if net is None:
                    if stripped:
                        raise ValueError(f"{path}:{number}: net line outside a net")
                    continue
                if in_header:
                    head = re.split(r"(?:^|\s)[+;]", stripped, maxsplit=1)
                    for instance, pin in CONNECTION.findall(head[0]):
                        layout.nets[net].append((plain(instance), plain(pin)))
                    if len(head) > 1:
                        in_header = False
    for section, count in expected.items():
        found = {"REGIONS": layout.regions, "COMPONENTS": layout.components, "NETS": layout.nets}[section]
        if len(found) != count:
            raise ValueError(f"{path}: {section} declares {count} entries, {len(found)} read")
    if layout.units_per_um is None or layout.die is None or not layout.components or not layout.nets:
        raise ValueError(f"{path}: units, die area, components or nets missing")
    return layout


# LEF
# Pin directions of every master, from the cell library's LEF and the macros' own.
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not directions:
        raise ValueError("no macro read from " + " ".join(paths))
    return directions


class Connectivity:
    def __init__(self, layout, directions):
        self.driver = {}
        self.loads = {}
        self.output_nets = {}
        self.input_nets = {}
        for net, connections in layout.nets.items():
            loads = []
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                if instance not in layout.components:
                    raise ValueError(f"net {net} names {instance}, which is not a component")
                master = layout.components[instance][0]
                if master not in directions or pin not in directions[master]:
                    raise ValueError(f"no direction for {master} pin {pin} (net {net})")
                if directions[master][pin] == "output":
                    self.driver[net] = (instance, pin)
                    self.output_nets.setdefault(instance, []).append(net)
                else:
                    loads.append((instance, pin))
                    self.input_nets.setdefault(instance, []).append((pin, net))
            if net not in self.driver and any(instance == "PIN" for instance, _ in connections):
                self.driver[net] = ("PIN", net)
            self.loads[net] = loads


# CLOCK TREE
# Walks forward from each clock port through buffers, inverters, clock gates and muxes. The lane
# ports are walked first, because in func the lane clock muxes pass them and not core_clk, so the
# cells behind a mux belong to its lane clock and the core tree ends at the mux's test input.
class TreeCell:
    def __init__(self, clock, level, family, parent):
        self.clock = clock
        self.level = level
        self.family = family
        self.parent = parent
        self.sinks = 0
        self.children = 0


def clock_tree(layout, connectivity, roots):
    cells = {}
    sinks = []
    for clock, port in roots:
        if port not in layout.nets:
            raise ValueError(f"clock port {port} has no net")
        queue = [(port, 0, None)]
        while queue:
            net, level, parent = queue.pop()
            for instance, pin in connectivity.loads.get(net, []):
                master = layout.components[instance][0]
                family = clock_family(master)
                if instance in cells:
                    sinks.append((clock, instance, pin, parent, "clock mux input"))
                    if parent is not None:
                        cells[parent].sinks += 1
                    continue
                if family is None or pin not in CLOCK_PASS[family][0]:
                    sinks.append((clock, instance, pin, parent, short_master(master)))
                    if parent is not None:
                        cells[parent].sinks += 1
                    continue
                cells[instance] = TreeCell(clock, level + 1, family, parent)
                if parent is not None:
                    cells[parent].children += 1
                for output in connectivity.output_nets.get(instance, []):
                    queue.append((output, level + 1, instance))
    return cells, sinks
