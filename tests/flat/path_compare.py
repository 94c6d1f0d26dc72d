#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# path_compare.py : flat against top-alone paths, stage by stage
# -----------------------------------------------------------------------------
# path_compare.py VIEW.tsv FLAT.tsv prints, for each endpoint, the slack of
# both sessions, the first top-level pin where their arrivals part by more
# than 5 ps, and the difference at the endpoint.
import sys


def read(name):
    paths = {}
    with open(name) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2:
                sys.exit(f"unparsed line in {name}: {line!r}")
            if fields[1] == "missing":
                paths[fields[0]] = None
                continue
            stages = []
            for item in fields[2:]:
                pin, _, arrival = item.rpartition("=")
                stages.append((pin, float(arrival)))
            paths[fields[0]] = (float(fields[1]), stages)
    return paths


view = read(sys.argv[1])
flat = read(sys.argv[2])
print(f"{'Endpoint':40s} {'Flat':>7s} {'Alone':>7s}  First difference over 5 ps")
for endpoint, found in flat.items():
    if found is None:
        print(f"{endpoint:40s} missing in the flat session")
        continue
    slack, stages = found
    alone = view.get(endpoint)
    if alone is None:
        print(f"{endpoint:40s} {slack:7.3f} {'-':>7s}  inside a partition, not seen alone")
        continue
    alone_slack, alone_stages = alone
    arrivals = dict(alone_stages)
    parted = "none"
    for pin, arrival in stages:
        if pin in arrivals and abs(arrival - arrivals[pin]) > 0.005:
            parted = f"{pin} ({arrival - arrivals[pin]:+.3f} ns)"
            break
    print(f"{endpoint:40s} {slack:7.3f} {alone_slack:7.3f}  {parted}")
