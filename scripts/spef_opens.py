#!/usr/bin/env python3
"""Nets of a SPEF whose resistor network does not join all of their pins.

usage: spef_opens.py FILE.spef

Prints one open net per line and ends with a count; exits 1 on an
unreadable file, and 0 otherwise, so that the caller decides what an open
net means.
"""
import re
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[2])
        sys.exit(1)
    names = {}
    opens = []
    nets = 0
    section = None
    with open(sys.argv[1]) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and re.fullmatch(r"\*[0-9]+", head) and len(fields) == 2:
                names[head] = fields[1]
                continue
            if head == "*D_NET":
                section = "net"
                net = names.get(fields[1], fields[1])
                pins = []
                parent = {}
                nets += 1
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                if len(pins) > 1 and len({find(parent, pin) for pin in pins}) > 1:
                    opens.append(net)
                section = None
            elif section == "*CONN" and head in ("*I", "*P"):
                pins.append(fields[1])
            elif section == "*RES" and len(fields) >= 4:
                parent[find(parent, fields[1])] = find(parent, fields[2])
    if nets == 0:
        print(f"no nets in {sys.argv[1]}")
        sys.exit(1)
    for net in opens:
        print(net)
    print(f"open nets: {len(opens)} of {nets}")


if __name__ == "__main__":
    main()
