#!/usr/bin/env python3
# Netlist with one scan input rewired

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: rewire_scan_input.py NETLIST OUT VICTIM SOURCE")
    netlist, out, victim, source = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    lines = open(netlist).read().split("\n")

    # Find each scan flip-flop's SI connection with its instance name
    pattern = re.compile(r"^(\s*\.SI\()([^)]*)(\)\)?;?\s*)$")
    instance = ""
    connections = []
    for number, line in enumerate(lines):
        match = re.match(r"^\s*(SDFH\w+)\s+(\S+)", line)
        if match:
            instance = match.group(2)
        match = pattern.match(line)
        if match and instance:
            connections.append((number, instance, match.group(2)))
    if max(victim, source) >= len(connections):
        sys.exit(f"rewire: only {len(connections)} scan inputs in {netlist}")

    # Connect the victim's SI to the net on the source's SI
    number, name, old_net = connections[victim]
    new_net = connections[source][2]
    if new_net == old_net:
        sys.exit("rewire: both scan inputs are on one net")
    lines[number] = pattern.sub(lambda match: match.group(1) + new_net + match.group(3), lines[number])
    open(out, "w").write("\n".join(lines))
    print(f"rewire: SI of {name} moved from {old_net} to {new_net}, the scan input of {connections[source][1]}")


if __name__ == "__main__":
    main()
