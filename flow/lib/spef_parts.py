#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spef_parts.py : nets whose extracted wire falls apart
# ---------------------------------------------------------------------------
"""Print the name of every net of a SPEF file whose pins and wire nodes do
not form one connected network through its resistors."""

import sys


def parts(nodes, edges):
    parent = {node: node for node in nodes}

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in edges:
        parent.setdefault(a, a)
        parent.setdefault(b, b)
        parent[find(a)] = find(b)
    return len({find(node) for node in parent})


def main(path):
    names = {}
    split = []
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and key.startswith("*") and len(fields) == 2 and key[1:].isdigit():
                names[key] = fields[1]
                continue
            if key == "*D_NET":
                net = fields[1]
                pins, edges, section = [], [], "conn"
                continue
            if net is None:
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                section = key[1:].lower()
                continue
            if key == "*END":
                if len(pins) > 1 and parts(pins, edges) > 1:
                    split.append(names.get(net, net))
                net = None
                continue
            if section == "conn" and key in ("*I", "*P"):
                pins.append(fields[1])
            elif section == "res" and len(fields) >= 4:
                edges.append((fields[1], fields[2]))
    for name in split:
        print(name)


if __name__ == "__main__":
    main(sys.argv[1])
