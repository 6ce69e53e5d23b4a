"""Write the gate-level change list of a metal-only change: the nets of the old netlist whose new
function rectifies every changed endpoint, each as the old net with one term cleared, mapped onto the
routed netlist."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import cones  # noqa: E402

DELAY = re.compile(r"^sky130_fd_sc_hd__(dlygate|dlymetal)")


# ROUTED NETLIST
# Cells with their masters and places, and nets with their pins, from the DEF's COMPONENTS and NETS.
class Routed:
    def __init__(self, path):
        self.cells = {}
        self.nets = {}
        self.pin_net = {}
        self.ports = {}
        section = None
        entry = None
        for line in open(path):
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("PINS "):
                section = "pins"
                continue
            if line.startswith("END "):
                self._close(entry)
                entry = None
                section = None
                continue
            if section == "components":
                found = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    name = unescape(found.group(1))
                    self.cells[name] = (found.group(2), int(found.group(3)), int(found.group(4)))
            elif section == "pins":
                found = re.match(r"\s*- (\S+) \+ NET (\S+) .*DIRECTION (\w+)", line)
                if found:
                    self.ports[unescape(found.group(1))] = found.group(3)
            elif section == "nets":
                if line.startswith("    - "):
                    self._close(entry)
                    name, _, rest = line[6:].partition(" ")
                    entry = [unescape(name), "", True]
                    line = rest
                if entry is not None and entry[2]:
                    text, plus, _ = line.partition("+")
                    entry[1] += " " + text
                    entry[2] = not plus
        self._close(entry)

    def _close(self, entry):
        if entry is None or entry[0] in self.nets:
            return
        name, text, _ = entry
        pins = []
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
            inst = unescape(inst)
            pins.append((inst, pin))
            self.pin_net[(inst, pin)] = name
        self.nets[name] = pins

    def netlist(self, library):
        """The layout as a netlist of the cone script, without cells that have no output."""
        netlist = LayoutNetlist.__new__(LayoutNetlist)
        netlist.library = library
        netlist.inputs = set()
        netlist.outputs = set()
        netlist.cells = {}
        netlist.driver = {}
        # An input's net goes by the port's name, as in the synthesized netlists.
        pins_of = {}
        for net, pins in self.nets.items():
            ports = [pin for inst, pin in pins if inst == "PIN"]
            name = net
            for port in ports:
                if self.ports.get(port) == "INPUT":
                    name = port
                    netlist.inputs.add(port)
                elif self.ports.get(port) == "OUTPUT":
                    netlist.outputs.add(net)
            for inst, pin in pins:
                if inst != "PIN":
                    pins_of.setdefault(inst, {})[pin] = name
        for inst, pins in pins_of.items():
            master = self.cells[inst][0]
            if not any(netlist.is_output(master, pin) for pin in pins):
                continue
            netlist.cells[inst] = (master, pins)
            for pin, net in pins.items():
                if netlist.is_output(master, pin):
                    netlist.driver[net] = (inst, pin)
        return netlist


class LayoutNetlist(cones.Netlist):
    """Hold repair's delay cells are buffers, though their names start like a latch's."""

    def is_boundary(self, name):
        return not DELAY.match(self.cells[name][0]) and super().is_boundary(name)


def unescape(name):
    return name.replace("\\", "")


def base(master):
    """Function of a master, without drive strength or the scan twin of a flop."""
    master = DRIVE.sub("", master.replace("sky130_fd_sc_hd__", ""))
    return re.sub(r"^s(df|edf)", r"\1", master)


# RECTIFICATION
# A site is a net, or one input pin with the net before it. The endpoints after a site are simulated
# with the site held at all zeros and at all ones. Where only one value gives the new endpoint values
# it is required, where both do it is free, and where neither does the site cannot rectify those
# endpoints alone.
class Simulator:
    def __init__(self, netlist, values):
        self.netlist = netlist
        self.values = values
        self.loads = {}
        for name, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if not netlist.is_output(master, pin):
                    self.loads.setdefault(net, []).append((name, pin))

    def fanout(self, site):
        """Combinational cells after a site in evaluation order, and the endpoints they reach."""
        order, seen, endpoints = [], set(), set()
        stack = [[site[2:]]] if site[0] == "pin" else [self.loads.get(site[1], [])]
        while stack:
            for name, pin in stack.pop():
                if self.netlist.is_boundary(name):
                    endpoints.add((name, pin))
                    continue
                if name in seen:
                    continue
                seen.add(name)
                order.append(name)
                master, pins = self.netlist.cells[name]
                for output, net in pins.items():
                    if self.netlist.is_output(master, output):
                        stack.append(self.loads.get(net, []))
        ranked = {name: index for index, name in enumerate(self._levels(seen))}
        return sorted(order, key=ranked.get), endpoints

    def _levels(self, cells):
        level = {}

        def depth(name):
            if name in level:
                return level[name]
            level[name] = 0
            master, pins = self.netlist.cells[name]
            best = 0
            for pin, net in pins.items():
                if self.netlist.is_output(master, pin) or net not in self.netlist.driver:
                    continue
                driver = self.netlist.driver[net][0]
                if driver in cells:
                    best = max(best, depth(driver) + 1)
            level[name] = best
            return best

        return sorted(cells, key=depth)

    def endpoint_values(self, site, value, order, endpoints):
        values = {site[1]: value} if site[0] == "net" else {}
        held_pin = site[2:] if site[0] == "pin" else None

        def read(name, pin, net):
            if (name, pin) == held_pin:
                return value
            return values.get(net, self.values.get(net, 0))

        for name in order:
            master, pins = self.netlist.cells[name]
            inputs = {pin: read(name, pin, n) for pin, n in pins.items() if not self.netlist.is_output(master, pin)}
            for pin, n in pins.items():
                if self.netlist.is_output(master, pin):
                    function = self.netlist.library.functions[(master, pin)]
                    values[n] = eval(function, {}, inputs) & MASK[0]
        result = {}
        for name, pin in endpoints:
            result[(name, pin)] = read(name, pin, self.netlist.cells[name][1][pin])
        return result


MASK = [0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("routed_def")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    library = cones.Library(arguments.liberty)
    for key, code in library.functions.items():
        try:
            if eval(code, {}, {}) == 1:
                library.functions[key] = compile("-1", key[0], "eval")
        except NameError:
            pass
    old = cones.Netlist(arguments.old, library)
    new = cones.Netlist(arguments.new, library)
    functions = cones.Functions(arguments.width, arguments.seed)
    MASK[0] = functions.mask
    changed, removed = cones.changed_endpoints(old, new, functions)
    if removed or any(kind != "changed" for _, kind in changed):
        sys.exit("changes: the change adds or removes endpoints, which a metal-only change cannot make")
    if not changed:
        sys.exit("changes: no endpoint changed")
    old_values = functions.values(old)
    new_values = functions.values(new)
    new_points = new.endpoints()
    old_points = old.endpoints()
    target = {point: new_values.get(new_points[point], 0) for point, _ in changed}
    changed_points = set(target)

    # LAYOUT AGAINST THE OLD NETLIST
    # The layout is simulated on the same values at its registers, memories and inputs. Every
    # endpoint that both share must read the same values, or the layout's nets cannot be trusted.
    routed = Routed(arguments.routed_def)
    layout = routed.netlist(library)
    layout_values = functions.values(layout)
    layout_points = layout.endpoints()
    compared = 0
    for point, net in old_points.items():
        if point[0] == "port" or point not in layout_points:
            continue
        compared += 1
        if layout_values.get(layout_points[point], 0) != old_values.get(net, 0):
            sys.exit(f"changes: the layout differs from the old netlist at {point[0]}/{point[1]}")
    missing = [point for point in changed_points if point not in layout_points]
    if missing:
        sys.exit("changes: endpoints missing in the layout: " + " ".join(f"{a}/{b}" for a, b in missing))

    # CANDIDATE SITES
    # Every layout net in the cones of the changed endpoints, up to the registers, and each input pin
    # that such a net reaches inside the cones.
    simulator = Simulator(layout, layout_values)
    cone_nets, cone_cells = set(), set()
    stack = [layout_points[point] for point in changed_points]
    while stack:
        net = stack.pop()
        if net in cone_nets:
            continue
        cone_nets.add(net)
        if net in layout.driver and not layout.is_boundary(layout.driver[net][0]):
            cone_cells.add(layout.driver[net][0])
            master, pins = layout.cells[layout.driver[net][0]]
            stack.extend(n for p, n in pins.items() if not layout.is_output(master, p))
    sites = []
    for net in sorted(cone_nets):
        if net not in layout.driver or layout.is_boundary(layout.driver[net][0]):
            continue
        sites.append(("net", net))
        loads = simulator.loads.get(net, [])
        if len(loads) > 1:
            for name, pin in sorted(loads):
                if name in cone_cells or (name, pin) in changed_points:
                    sites.append(("pin", net, name, pin))

    fixes = []
    for site in sites:
        order, endpoints = simulator.fanout(site)
        covered = frozenset(endpoints & changed_points)
        if not covered:
            continue
        low = simulator.endpoint_values(site, 0, order, endpoints)
        high = simulator.endpoint_values(site, functions.mask, order, endpoints)
        one_serves, zero_serves = functions.mask, functions.mask
        for point in endpoints:
            wanted = target[point] if point in target else layout_values.get(layout_points[point], 0)
            zero_serves &= ~(low[point] ^ wanted)
            one_serves &= ~(high[point] ^ wanted)
        if (one_serves | zero_serves) & functions.mask != functions.mask:
            continue
        required_one = one_serves & ~zero_serves & functions.mask
        required_zero = zero_serves & ~one_serves & functions.mask
        fixes.append((site, covered, required_one, required_zero))

    # GROUPS OF ENDPOINTS
    # The fewest groups that cover every changed endpoint, each rectified at one site. Every site that
    # rectifies exactly a group is an alternative, and the layout script chooses among them.
    by_group = {}
    for fix in fixes:
        by_group.setdefault(fix[1], []).append(fix)
    chosen, left = [], set(changed_points)
    for group in sorted(by_group, key=lambda group: (-len(group), sorted(group))):
        if group <= left:
            chosen.append(group)
            left -= group
    if left:
        sys.exit("changes: no single site rectifies " + " ".join(f"{a}/{b}" for a, b in sorted(left)))

    # TERMS
    # The new value at a site is the old one with one term cleared, new = old & !term. The old value is
    # taken from any layout net that carries it, and the term from any net that gives it, either
    # polarity.
    def same_as(values, vector):
        return sorted(net for net, value in values.items() if value == vector)

    by_value = {}
    for net, value in layout_values.items():
        if net in layout.driver:
            by_value.setdefault(value, []).append(net)

    lines = ["# Generated by eco/status_word/changes.py. Do not edit.",
             f"# old: {arguments.old}", f"# new: {arguments.new}", f"# layout: {arguments.routed_def}",
             "set sw_changes {"]
    report = [f"changes: {len(changed)} endpoints changed, {compared} endpoints of the layout read as the old netlist's"]
    for point in sorted(changed_points):
        report.append(f"changes: endpoint {point[0]}/{point[1]}")
    for group in chosen:
        report.append(f"changes: group of {len(group)} endpoints, {len(by_group[group])} sites")
        alternatives = []
        for site, _, required_one, required_zero in by_group[group]:
            net = site[1]
            value = layout_values[net]
            if required_one & ~value & functions.mask:
                report.append(f"changes:   site {'/'.join(site[2:]) or net} must rise where it was low: not used")
                continue
            cleared = value & required_zero
            keep = value & required_one
            terms = []
            for other, other_value in sorted(layout_values.items()):
                if other == net or other not in layout.driver:
                    continue
                for polarity, term in ((1, other_value), (0, ~other_value & functions.mask)):
                    if (term & cleared) == cleared and not (term & keep):
                        terms.append((other, polarity))
            if not terms:
                report.append(f"changes:   site {'/'.join(site[2:]) or net}: no net gives the term")
                continue
            driver = layout.driver[net]
            if site[0] == "net":
                moved = [f"{a}/{b}" for a, b in routed.nets[net] if (a, b) != driver and a != "PIN"]
            else:
                moved = [f"{site[2]}/{site[3]}"]
            sources = sorted(by_value.get(value, []))
            new_vector = value & ~cleared
            report.append(f"changes:   site {'net ' + net if site[0] == 'net' else 'pin ' + moved[0] + ' on ' + net}: "
                          f"new = {net} & !term, moving {' '.join(moved)}")
            report.append(f"changes:     old value as the old netlist's {' '.join(same_as(old_values, value)[:4])}, "
                          f"from layout nets {' '.join(sources)}")
            report.append(f"changes:     new value as the new netlist's {' '.join(same_as(new_values, new_vector)[:4]) or '(no net, the site has free values)'}")
            report.append("changes:     term from " + " ".join(("" if polarity else "!") + other for other, polarity in terms))
            source_list = " ".join("{" + name + "}" for name in sources)
            term_list = " ".join("{" + f"{{{name}}} {polarity}" + "}" for name, polarity in terms)
            alternatives.append(f"{{{{{' '.join(moved)}}} {{{source_list}}} {{{term_list}}}}}")
        if not alternatives:
            sys.exit("changes: no site of a group can be rectified by clearing a term")
        endpoint_list = " ".join("{" + f"{a}/{b}" + "}" for a, b in sorted(group))
        lines.append(f"    {{{{{endpoint_list}}} {{")
        lines.extend(f"        {alternative}" for alternative in alternatives)
        lines.append("    }}")
    lines.append("}")
    open(arguments.tcl, "w").write("\n".join(lines) + "\n")
    open(arguments.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
