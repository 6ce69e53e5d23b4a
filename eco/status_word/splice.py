"""Put the changed nets of the routing session into the release's DEF, keeping every other line."""
import argparse
import re
import sys


def net_entries(lines):
    """Spans of each net's entry in the NETS section, by the name as written."""
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    current = None
    for index in range(start + 1, end):
        if lines[index].startswith("    - "):
            current = lines[index][6:].split(" ", 1)[0].rstrip("\n")
            entries[current] = [index, index + 1]
        elif current is not None:
            entries[current][1] = index + 1
    return start, end, entries


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END " + name))
    return lines[start:end + 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release_def")
    parser.add_argument("routed_def")
    parser.add_argument("changed_nets")
    parser.add_argument("output")
    arguments = parser.parse_args()

    release = open(arguments.release_def).readlines()
    routed = open(arguments.routed_def).readlines()
    changed = [line.strip() for line in open(arguments.changed_nets) if line.strip()]
    escaped = [re.sub(r"([\[\]])", r"\\\1", name) for name in changed]

    # Only nets may differ: the header, vias, cells, pins and supply wiring must match.
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
        if section(release, name) != section(routed, name):
            sys.exit(f"splice: the routing session changed the {name} section")

    start, end, release_entries = net_entries(release)
    _, _, routed_entries = net_entries(routed)
    replaced, added = [], []
    for name in escaped:
        if name not in routed_entries:
            sys.exit(f"splice: the routing session has no net {name}")
        span = routed_entries[name]
        text = routed[span[0]:span[1]]
        if not any("ROUTED" in line for line in text):
            sys.exit(f"splice: net {name} has no wiring")
        if name in release_entries:
            replaced.append((release_entries[name], text))
        else:
            added.append(text)

    output = release[:start]
    count = int(re.match(r"NETS (\d+)", release[start]).group(1)) + len(added)
    output.append(f"NETS {count} ;\n")
    cursor = start + 1
    for (first, last), text in sorted(replaced, key=lambda item: item[0][0]):
        output.extend(release[cursor:first])
        output.extend(text)
        cursor = last
    output.extend(release[cursor:end])
    for text in added:
        output.extend(text)
    output.extend(release[end:])
    open(arguments.output, "w").writelines(output)
    print(f"splice: {len(replaced)} nets replaced, {len(added)} nets added, {count} nets")


if __name__ == "__main__":
    main()
