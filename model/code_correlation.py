#!/usr/bin/env python3
# ===========================================================================
# code_correlation.py : correlation of the four transmitter codes
# ===========================================================================

import math
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tlc_model as model
from tlc_model import TAPS, TRANSMITTERS

FRAME_LENGTHS = (256, 512, 1024, 2048, 4096, 8192, 16384, 32768, 65535)
FALSE_ALARM   = 1e-3

PAIRS = tuple((first, second) for first in range(TRANSMITTERS) for second in range(first + 1, TRANSMITTERS))
LAGS  = tuple(range(-(TAPS - 1), TAPS))

VALUES_PER_LENGTH = len(PAIRS) * len(LAGS) + TRANSMITTERS * (TAPS - 1)


# ---------------------------------------------------------------------------
# Bound
# ---------------------------------------------------------------------------

def bound_factor(values=VALUES_PER_LENGTH * len(FRAME_LENGTHS), false_alarm=FALSE_ALARM):
    # smallest k, in hundredths, for which unrelated codes exceed k / sqrt(N)
    # in any of the values with at most the false-alarm probability
    k = 0.0
    while values * math.erfc(k / math.sqrt(2.0)) > false_alarm:
        k = round(k + 0.01, 2)
    return k


# ---------------------------------------------------------------------------
# Correlation
# ---------------------------------------------------------------------------

def code_word(seeds, length):
    # bit j holds chip j, 1 for a chip sent as -1
    word = 0
    for position, chip in enumerate(model.chip_sequence(seeds, length)):
        word |= chip << position
    return word


def correlation(first, second, length, lag):
    # sum over the frame of first[j] * second[j + lag] in +1/-1, over N;
    # chips outside the frame are inactive and add nothing
    if lag < 0:
        first, second, lag = second, first, -lag
    overlap = length - lag
    differ = ((first ^ (second >> lag)) & ((1 << overlap) - 1)).bit_count()
    return (overlap - 2 * differ) / length


def correlation_table(seeds, lengths=FRAME_LENGTHS, factor=None):
    if factor is None:
        factor = bound_factor(VALUES_PER_LENGTH * len(lengths))
    longest = max(lengths)
    words = [code_word(seeds[transmitter], longest) for transmitter in range(TRANSMITTERS)]

    rows = []
    for length in lengths:
        frame = [word & ((1 << length) - 1) for word in words]
        cross = max((abs(correlation(frame[first], frame[second], length, lag)), (first, second), lag)
                    for first, second in PAIRS for lag in LAGS)
        sidelobe = max((abs(correlation(frame[transmitter], frame[transmitter], length, lag)), transmitter, lag)
                       for transmitter in range(TRANSMITTERS) for lag in range(1, TAPS))
        bound = factor / math.sqrt(length)
        rows.append({
            "length": length, "bound": bound,
            "cross": cross[0], "pair": cross[1], "cross_lag": cross[2],
            "sidelobe": sidelobe[0], "code": sidelobe[1], "sidelobe_lag": sidelobe[2],
            "pass": cross[0] <= bound and sidelobe[0] <= bound,
        })
    return factor, rows


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def print_table(seeds, factor, rows, lengths=FRAME_LENGTHS):
    print("Seeds          SEED_A     SEED_B       SEED_C       SEED_S")
    for transmitter, (seed_a, seed_b, seed_c, seed_s) in enumerate(seeds):
        print("transmitter %d  0x%06X   0x%08X   0x%08X   0x%02X" % (transmitter, seed_a, seed_b, seed_c, seed_s))
    print()
    print("Bound k / sqrt(N), k = %.2f: %d values (%d per frame length) at a false-alarm probability of %g"
          % (factor, VALUES_PER_LENGTH * len(lengths), VALUES_PER_LENGTH, FALSE_ALARM))
    print()
    print("    N     bound    cross   pair  lag   sidelobe  code  lag   verdict")
    for row in rows:
        print("%5d   %7.4f  %7.4f   %d-%d  %+3d   %7.4f      %d  %+3d   %s"
              % (row["length"], row["bound"], row["cross"], row["pair"][0], row["pair"][1], row["cross_lag"],
                 row["sidelobe"], row["code"], row["sidelobe_lag"], "pass" if row["pass"] else "FAIL"))


def parse_seeds(arguments):
    # one argument per transmitter: A,B,C,S in decimal or 0x hex
    if len(arguments) != TRANSMITTERS:
        raise SystemExit("usage: code_correlation.py [A,B,C,S A,B,C,S A,B,C,S A,B,C,S]")
    seeds = []
    for argument in arguments:
        values = [int(text, 0) for text in argument.split(",")]
        if len(values) != 4:
            raise SystemExit("seeds of one transmitter are A,B,C,S: %s" % argument)
        seeds.append(tuple(value & mask for value, mask in zip(values, model.SEED_MASKS)))
    return tuple(seeds)


def main(arguments):
    seeds = parse_seeds(arguments) if arguments else model.RESET_SEEDS
    factor, rows = correlation_table(seeds)
    print_table(seeds, factor, rows)
    return 0 if all(row["pass"] for row in rows) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
