"""Deliberate test bug: raises every resistance of one routed net in the extracted parasitics.

Usage: slow_net.py DEF "INSTANCE PIN" FACTOR SPEF...
"""
import re
import sys

def net_of_pin(def_path, pin):
    net = None
    in_nets = False
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                if f"( {pin} )" in line:
                    return net
    sys.exit(f"slow_net: no net reaches {pin} in {def_path}")

def spef_name(net):
    return re.sub(r"(?<!\\)([.$])", r"\\\1", net)

def slow_down(spef_path, net, factor):
    net = spef_name(net)
    with open(spef_path) as spef_file:
        lines = spef_file.readlines()
    index = next((line.split()[0] for line in lines if line.startswith("*") and line.split()[1:] == [net]), None)
    if index is None:
        sys.exit(f"slow_net: {net} is not in the name map of {spef_path}")
    inside = in_resistors = False
    changed = 0
    for number, line in enumerate(lines):
        fields = line.split()
        if line.startswith("*D_NET"):
            inside = fields[1] == index
            in_resistors = False
        elif inside and line.startswith("*RES"):
            in_resistors = True
        elif inside and line.startswith("*END"):
            break
        elif inside and in_resistors and len(fields) == 4:
            fields[3] = f"{float(fields[3]) * factor:.4f}"
            lines[number] = " ".join(fields) + "\n"
            changed += 1
    if not changed:
        sys.exit(f"slow_net: {net} has no resistors in {spef_path}")
    with open(spef_path, "w") as spef_file:
        spef_file.writelines(lines)
    print(f"slow_net: {changed} resistors of {net} scaled by {factor} in {spef_path}")

def_path, pin, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
net = net_of_pin(def_path, pin)
for spef_path in sys.argv[4:]:
    slow_down(spef_path, net, factor)
