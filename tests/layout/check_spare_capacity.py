#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_spare_capacity.py : release 1.2's seed change on the top's spares
# -----------------------------------------------------------------------------
# python3 check_spare_capacity.py TOP.def SETTINGS.tcl [REACH_UM]

import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import tlc_model as model  # noqa: E402

WIDTHS = {"a": 23, "b": 29, "c": 31, "s": 6}


def setting(path, name):
    match = re.search(r"^set\s+%s\s+([\d.]+)" % name, open(path).read(), re.M)
    if not match:
        sys.exit("check_spare_capacity: no %s in %s" % (name, path))
    return float(match.group(1))


def changed_bits():
    # the seed bits that release 1.2 changed, from t + 1 to the reset seeds
    bits = []
    for transmitter in range(4):
        pairs = zip(model.RESET_SEEDS[transmitter], model.FORMER_RESET_SEEDS[transmitter])
        for letter, (new, old) in zip("abcs", pairs):
            for bit in range(WIDTHS[letter]):
                if (new >> bit) & 1 != (old >> bit) & 1:
                    bits.append("u_reg_file.g_seed[%d].seed_%s_reg[%d]" % (transmitter, letter, bit))
    return bits


def read_def(path):
    flops = {}
    inverters = []
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
        if not match:
            continue
        name, master, x, y = match.groups()
        name = name.replace("\\", "")
        point = (int(x) / 1000.0, int(y) / 1000.0)
        if "$_" in name:
            flops[name[:name.index("$_")]] = point
        if name.startswith("spare_") and master == "sg13g2_inv_1":
            inverters.append((name, point))
    return flops, inverters


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__ or "usage: check_spare_capacity.py TOP.def SETTINGS.tcl [REACH_UM]")
    flops, inverters = read_def(sys.argv[1])
    reach = float(sys.argv[3]) if len(sys.argv) > 3 else setting(sys.argv[2], "eco_spare_reach")
    bits = changed_bits()
    missing = [bit for bit in bits if bit not in flops]
    if missing or not inverters:
        print("spare capacity check: FAIL, %d registers not found, %d spare inverters" % (len(missing), len(inverters)))
        sys.exit(1)

    # as the ECO stage takes them: fewest in reach first, the two nearest
    used = set()

    def in_reach(point):
        found = []
        for name, (x, y) in inverters:
            if name in used:
                continue
            distance = math.hypot(x - point[0], y - point[1])
            if distance <= reach:
                found.append((distance, name))
        return sorted(found)

    order = sorted(bits, key=lambda bit: len(in_reach(flops[bit])))
    short = []
    farthest = 0.0
    for bit in order:
        found = in_reach(flops[bit])
        if len(found) < 2:
            short.append((bit, len(found)))
            continue
        used.update(name for _, name in found[:2])
        farthest = max(farthest, found[1][0])

    print("registers %d, spare inverters %d, used %d, farthest %.1f um, reach %.0f um"
          % (len(bits), len(inverters), len(used), farthest, reach))
    for bit, count in short[:10]:
        print("FAIL: %s finds %d free spare inverters within %.0f um" % (bit, count, reach))
    if short:
        print("spare capacity check: FAIL, %d registers short" % len(short))
        sys.exit(1)
    print("spare capacity check: pass")


if __name__ == "__main__":
    main()
