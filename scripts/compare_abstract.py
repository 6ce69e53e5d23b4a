#!/usr/bin/env python3
import re
import sys
from decimal import Decimal


# Pin antenna figures and obstructions follow the cells inside the block, so they are passed over.
# Any other line that no rule below reads stops the comparison.
def read_abstract(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    if not any(line.strip() for line in lines):
        raise ValueError(f"{path} is empty")

    abstract = {"pins": {}, "origin": (Decimal(0), Decimal(0))}
    state = "top"
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        parsed = True
        if state == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and line.endswith(";"):
                pass
            elif line == "UNITS":
                state = "units"
            elif words[0] == "MACRO" and len(words) == 2:
                if "name" in abstract:
                    raise ValueError(f"{path} line {number}: a second macro {words[1]}")
                abstract["name"] = words[1]
                state = "macro"
            elif line != "END LIBRARY":
                parsed = False
        elif state == "units":
            if re.fullmatch(r"DATABASE MICRONS \d+ ;", line):
                abstract["units"] = int(words[2])
            elif line == "END UNITS":
                state = "top"
            else:
                parsed = False
        elif state == "macro":
            if re.fullmatch(r"SIZE \S+ BY \S+ ;", line):
                abstract["size"] = (Decimal(words[1]), Decimal(words[3]))
            elif re.fullmatch(r"ORIGIN \S+ \S+ ;", line):
                abstract["origin"] = (Decimal(words[1]), Decimal(words[2]))
            elif words[0] in ("CLASS", "FOREIGN", "SYMMETRY", "SITE") and line.endswith(";"):
                abstract[words[0].lower()] = " ".join(words[1:])
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                if words[1] in abstract["pins"]:
                    raise ValueError(f"{path} line {number}: pin {words[1]} given twice")
                abstract["pins"][words[1]] = pin
                pin_name = words[1]
                state = "pin"
            elif line == "OBS":
                state = "obstruction"
            elif line == f"END {abstract['name']}":
                state = "top"
            else:
                parsed = False
        elif state == "pin":
            if re.fullmatch(r"DIRECTION \w+ ;", line):
                pin["direction"] = words[1]
            elif re.fullmatch(r"USE \w+ ;", line):
                pin["use"] = words[1]
            elif re.fullmatch(r"(SHAPE \w+|ANTENNA\w+ .*) ;", line):
                pass
            elif line == "PORT":
                layer = None
                state = "port"
            elif line == f"END {pin_name}":
                pin["shapes"].sort()
                state = "macro"
            else:
                parsed = False
        elif state == "port":
            if re.fullmatch(r"LAYER \S+ ;", line):
                layer = words[1]
            elif layer and re.fullmatch(r"RECT( +-?[0-9.]+){4} ;", line):
                pin["shapes"].append((layer, *(Decimal(value) for value in words[1:5])))
            elif line == "END":
                state = "pin"
            else:
                parsed = False
        elif state == "obstruction":
            if line == "END":
                state = "macro"
            elif not re.fullmatch(r"(LAYER \S+|RECT( +-?[0-9.]+){4}) ;", line):
                parsed = False
        if not parsed:
            raise ValueError(f"{path} line {number} is not read by this comparison: '{line}'")

    if state != "top":
        raise ValueError(f"{path} ends inside a {state} statement")
    for key in ("units", "name", "size"):
        if key not in abstract:
            raise ValueError(f"{path} has no {key}")
    if not abstract["pins"]:
        raise ValueError(f"{path} has no pins")
    for name, pin in abstract["pins"].items():
        if not pin["shapes"]:
            raise ValueError(f"{path} pin {name} has no shapes")
    return abstract


def shown(value):
    return " ".join(str(part) for part in value) if isinstance(value, tuple) else str(value)


def describe(pin):
    shapes = ", ".join(f"{layer} {' '.join(str(value) for value in box)}" for layer, *box in pin["shapes"])
    return f"{pin['direction']} {pin['use']} {shapes}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_abstract.py REFERENCE_LEF LEF")
    reference_path, path = sys.argv[1:]
    try:
        reference = read_abstract(reference_path)
        abstract = read_abstract(path)
    except (OSError, ValueError) as error:
        print(f"ABSTRACT COMPARE FAIL: {error}")
        sys.exit(1)

    differences = []
    for key in ("units", "name", "class", "size", "origin"):
        if reference.get(key) != abstract.get(key):
            differences.append(f"{key} is {shown(abstract.get(key))}, the reference's {shown(reference.get(key))}")
    for name in sorted(set(reference["pins"]) | set(abstract["pins"])):
        if name not in abstract["pins"]:
            differences.append(f"pin {name} is missing")
        elif name not in reference["pins"]:
            differences.append(f"pin {name} is not in the reference")
        elif reference["pins"][name] != abstract["pins"][name]:
            differences.append(f"pin {name} is '{describe(abstract['pins'][name])}', "
                               f"the reference's '{describe(reference['pins'][name])}'")

    signals = sum(pin["use"] == "SIGNAL" for pin in abstract["pins"].values())
    shapes = sum(len(pin["shapes"]) for pin in abstract["pins"].values())
    width, height = abstract["size"]
    if differences:
        print(f"FAIL  abstract {path} differs from {reference_path} in {len(differences)} items:")
        for line in differences[:10]:
            print(f"      {line}")
        if len(differences) > 10:
            print(f"      and {len(differences) - 10} more")
        print("ABSTRACT COMPARE FAIL")
        sys.exit(1)
    print(f"PASS  abstract {path} equals {reference_path}: size {width} x {height} um, {len(abstract['pins'])} pins "
          f"({signals} signal) with {shapes} shapes, each with the same direction, use, layer and rectangle")
    print("ABSTRACT COMPARE PASS")


if __name__ == "__main__":
    main()
