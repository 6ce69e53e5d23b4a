"""Find the registers, memory pins and outputs whose fan-in function differs between two synthesized
netlists, and write their cones in the new netlist as a Tcl edit list for the layout script."""
import argparse
import random
import re
import sys

SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(s?e?df\w+|s?dl\w+)$")
MACRO = re.compile(r"^sky130_sram_")
MACRO_OUTPUT = re.compile(r"^dout\d$")
CLOCK_PINS = {"CLK", "clk0", "clk1"}


# CELL LIBRARY
# Pin directions and output functions from the Liberty file, as Python expressions on integers.
class Library:
    def __init__(self, path):
        self.outputs = {}
        self.functions = {}
        cell = pin = None
        for line in open(path):
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                cell, pin = found.group(1), None
                self.outputs.setdefault(cell, set())
                continue
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if found and cell and pin and found.group(1) == "output":
                self.outputs[cell].add(pin)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell and pin and pin in self.outputs[cell]:
                expression = found.group(1).replace("!", "~").replace("+", "|").replace("'", "")
                self.functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")

    def is_output(self, master, pin):
        base = pin.split("[")[0]
        if MACRO.match(master):
            return bool(MACRO_OUTPUT.match(base))
        if master not in self.outputs:
            sys.exit(f"cones: {master} is not in the library")
        return base in self.outputs[master]


# NETLIST
class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        self.library = library
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self._ports(text)
        self._cells(text)

    def _ports(self, text):
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)

    def _cells(self, text):
        pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in pattern.findall(text):
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body.strip(), re.S):
                value = value.strip()
                if value.startswith("{"):
                    nets = [net_name(part) for part in value[1:-1].split(",") if part.strip()]
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
                elif value:
                    pins[pin] = net_name(value)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        sys.exit(f"cones: {net} has two drivers")
                    self.driver[net] = (name, pin)

    def is_output(self, master, pin):
        return self.library.is_output(master, pin)

    def is_boundary(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master) or MACRO.match(master))

    def endpoints(self):
        """Data inputs of registers and memories, and the outputs, each with the net it reads."""
        points = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_boundary(name):
                continue
            for pin, net in pins.items():
                if not self.is_output(master, pin) and pin not in CLOCK_PINS:
                    points[(name, pin)] = net
        for port in self.outputs:
            points[("port", port)] = port
        return points


def net_name(value):
    value = value.strip()
    return value[1:].strip() if value.startswith("\\") else value


# CONE FUNCTIONS
# Both netlists are simulated on the same random values at registers, memory outputs and inputs, which
# are known by name. An endpoint whose values differ has a changed cone. Equal values are taken as an
# equal function here; the equivalence checks of the result prove it.
class Functions:
    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed

    def source(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(self.width)

    def values(self, netlist):
        values = {port: self.source(("port", port)) for port in netlist.inputs}
        for name, (master, pins) in netlist.cells.items():
            if netlist.is_boundary(name):
                for pin, net in pins.items():
                    if netlist.is_output(master, pin):
                        values[net] = self.source(("cell", name, pin))
        for name in self._order(netlist, values):
            master, pins = netlist.cells[name]
            inputs = {pin: values.get(net, 0) for pin, net in pins.items() if not netlist.is_output(master, pin)}
            for pin, net in pins.items():
                if netlist.is_output(master, pin):
                    function = netlist.library.functions.get((master, pin))
                    if function is None:
                        sys.exit(f"cones: no function for {master}/{pin}")
                    values[net] = eval(function, {}, inputs) & self.mask
        return values

    @staticmethod
    def _order(netlist, known):
        order, state = [], {}
        for start in netlist.driver:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in known or state.get(net) == 2:
                    continue
                name, _ = netlist.driver[net]
                master, pins = netlist.cells[name]
                if expanded:
                    state[net] = 2
                    if name not in order:
                        order.append(name)
                    continue
                if state.get(net) == 1:
                    sys.exit(f"cones: combinational loop at {net}")
                state[net] = 1
                stack.append((net, True))
                for pin, input_net in pins.items():
                    if not netlist.is_output(master, pin) and input_net in netlist.driver:
                        stack.append((input_net, False))
        seen = set()
        return [name for name in order if not (name in seen or seen.add(name))]


def changed_endpoints(old, new, functions):
    old_values = functions.values(old)
    new_values = functions.values(new)
    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            changed.append((point, "new"))
        elif new_values.get(net, 0) != old_values.get(old_points[point], 0):
            changed.append((point, "changed"))
    removed = sorted(point for point in old_points if point not in new_points)
    return changed, removed


def cone_cells(netlist, nets):
    cells, stack, seen = set(), list(nets), set()
    while stack:
        net = stack.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        name, _ = netlist.driver[net]
        if netlist.is_boundary(name) or name in cells:
            continue
        cells.add(name)
        master, pins = netlist.cells[name]
        stack.extend(n for p, n in pins.items() if not netlist.is_output(master, p))
    return sorted(cells)


# EDIT LIST
def braced(items):
    return "{" + " ".join(braced(item) if isinstance(item, (list, tuple)) else "{" + item + "}"
                          for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("edits")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    changed, removed = changed_endpoints(old, new, Functions(arguments.width, arguments.seed))
    if removed:
        sys.exit("cones: endpoints that the change removes, which this script does not handle: "
                 + " ".join(f"{a}/{b}" for a, b in removed))

    registers = sorted({name for (name, _), kind in changed if kind == "new" and name != "port"})
    for name in registers:
        if name in old.cells or not SEQUENTIAL.match(new.cells[name][0]):
            sys.exit(f"cones: {name} is a new endpoint but not a new register")
    endpoints = [(point, kind) for point, kind in changed if point[0] not in registers]
    new_points = new.endpoints()
    roots = [new_points[point] for point, _ in changed]
    cells = cone_cells(new, roots)

    # Nets driven inside the cones or by new registers get new names. Nets at the cones' edges are
    # found in the layout by their driver, a register, memory or input that both netlists share.
    local = {}

    def local_net(net):
        return local.setdefault(net, f"{arguments.prefix}_net_{len(local)}")

    def reference(net):
        if net in new.inputs:
            return ["port", net]
        if net not in new.driver:
            sys.exit(f"cones: {net} has no driver")
        name, pin = new.driver[net]
        if name in cells or name in registers:
            return ["net", local_net(net)]
        if name not in old.cells or old.cells[name][1].get(pin) is None:
            sys.exit(f"cones: {net} is driven by {name}/{pin}, which the old netlist lacks")
        return ["pin", name, pin]

    def connections(master, pins, skip=()):
        result = []
        for pin, net in sorted(pins.items()):
            if pin in skip:
                continue
            if new.is_output(master, pin):
                result.append([pin, "net", local_net(net)])
            else:
                result.append([pin] + reference(net))
        return result

    lines = ["# Generated by eco/cones.py from two synthesized netlists. Do not edit.",
             f"# old: {arguments.old}", f"# new: {arguments.new}", "set eco_cells {"]
    for index, cell in enumerate(cells):
        master, pins = new.cells[cell]
        lines.append("    " + braced([f"{arguments.prefix}_cell_{index}", master, cell, connections(master, pins)]))
    lines.append("}")

    # A new register is clocked like the old registers that share its clock net in the new netlist.
    lines.append("set eco_registers {")
    for name in registers:
        master, pins = new.cells[name]
        clock = pins.get("CLK")
        peers = sorted(other for other, (other_master, other_pins) in new.cells.items()
                       if other != name and other in old.cells and SEQUENTIAL.match(other_master)
                       and other_pins.get("CLK") == clock)
        if not peers:
            sys.exit(f"cones: no register of the old netlist shares the clock of {name}")
        lines.append("    " + braced([name, master, connections(master, pins, CLOCK_PINS), peers]))
    lines.append("}")

    # Each changed endpoint of an old register, memory or output takes its new cone's net.
    lines.append("set eco_endpoints {")
    for (name, pin), kind in endpoints:
        lines.append("    " + braced([name, pin] + reference(new_points[(name, pin)])))
    lines.append("}")
    open(arguments.edits, "w").write("\n".join(lines) + "\n")

    print(f"cones: {len(endpoints)} endpoints changed, {len(registers)} new registers, "
          f"{len(cells)} cells in their cones, {len(local)} new nets")
    for (name, pin), kind in endpoints:
        print(f"cones: changed {name}/{pin}")
    for name in registers:
        print(f"cones: new register {name} ({new.cells[name][0]})")


if __name__ == "__main__":
    main()
