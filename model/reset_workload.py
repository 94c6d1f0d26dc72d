#!/usr/bin/env python3
# ===========================================================================
# reset_workload.py : adaptation on the reset seeds, new and former
# ===========================================================================

import math
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tlc_model as model
import gen_cases
from tlc_model import TAPS, TRANSMITTERS, RECEIVERS

# raw and cleaned power are compared over stream cycles 7,000 to 8,999,
# after four frames of adaptation and before the invalid tail
POWER_WINDOW = (7000, 9000)

SEED_SETS = (("new", model.RESET_SEEDS), ("former", model.FORMER_RESET_SEEDS))


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

def decibels(ratio):
    return 10.0 * math.log10(ratio) if ratio > 0 else float("-inf")


def run(reset_seeds):
    # The case of the reset_seeds run, with the stream and the model both
    # on the given reset seeds
    case = gen_cases.reset_seeds_case(reset_seeds)
    valid, raw, frame_at = gen_cases.synthesize(case)
    canceller = model.Canceller(reset_seeds)
    gen_cases.run_operations(canceller, case.config)

    raw_power = 0
    clean_power = 0
    first, last = POWER_WINDOW
    for cycle in range(case.cycles):
        out_valid, out_i, out_q = canceller.outputs()
        if out_valid and first + 4 <= cycle < last + 4:
            clean_power += sum(value * value for value in out_i + out_q)
        raw_i, raw_q = raw[cycle]
        if valid[cycle] and first <= cycle < last:
            raw_power += sum(value * value for value in raw_i + raw_q)
        canceller.step(int(cycle in frame_at), frame_at.get(cycle, 0), valid[cycle], raw_i, raw_q)

    # working taps against the coupling, by transmitter
    coupling = case.profiles[0]
    tap_error = []
    for transmitter in range(TRANSMITTERS):
        error = 0
        power = 0
        for receiver in range(RECEIVERS):
            for tap in range(TAPS):
                value_i, value_q = coupling[transmitter][receiver][tap]
                error += (canceller.working_i[transmitter][receiver][tap] - value_i) ** 2
                error += (canceller.working_q[transmitter][receiver][tap] - value_q) ** 2
                power += value_i ** 2 + value_q ** 2
        tap_error.append(error / power)

    return {
        "tap_error": tap_error,
        "clean_to_raw": clean_power / raw_power,
        "coupling": coupling,
        "working_i": canceller.working_i,
    }


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def print_figures(results):
    print("Tap error by transmitter, sum |w - h|^2 / sum |h|^2 over its 8 paths, and cleaned to raw power")
    print("over stream cycles %d to %d" % (POWER_WINDOW[0], POWER_WINDOW[1] - 1))
    print()
    print("Seeds      tap error (dB)                      cleaned to raw (dB)")
    print("           tx 0     tx 1     tx 2     tx 3")
    for name, figures in results:
        print("%-8s %s   %7.1f" % (name, " ".join("%8.1f" % decibels(value) for value in figures["tap_error"]),
                                    decibels(figures["clean_to_raw"])))
    print()
    print("I taps 0 to 7 of receiver 0, coupling h and adapted working tap w")
    for name, figures in results:
        for transmitter in range(TRANSMITTERS):
            coupling = " ".join("%5d" % figures["coupling"][transmitter][0][tap][0] for tap in range(TAPS))
            working = " ".join("%5d" % figures["working_i"][transmitter][0][tap] for tap in range(TAPS))
            print("%-8s tx %d  h %s   w %s" % (name, transmitter, coupling, working))


def main():
    results = [(name, run(seeds)) for name, seeds in SEED_SETS]
    print_figures(results)


if __name__ == "__main__":
    main()
