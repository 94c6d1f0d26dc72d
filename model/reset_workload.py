#!/usr/bin/env python3
# ===========================================================================
# reset_workload.py : adaptation on the reset seeds, new and former rules
# ===========================================================================

import math
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tlc_model as model
import gen_cases
from tlc_model import TAPS, TRANSMITTERS, RECEIVERS

# reset_seeds: raw and cleaned power over stream cycles 7,000 to 8,999,
# after four frames of adaptation and before the invalid tail, and the
# working taps at the end
POWER_WINDOW = (7000, 9000)

SEED_SETS = (("new", model.RESET_SEEDS), ("former", model.FORMER_RESET_SEEDS))

# reset_frames: the working taps after 120 frames, and the power over the
# last three frames
FRAMES_MEASURED = 120
FRAMES_WINDOW = (gen_cases.SHORT_FRAME_FIRST + FRAMES_MEASURED * gen_cases.SHORT_FRAME_PERIOD,
                 gen_cases.SHORT_FRAME_FIRST + gen_cases.SHORT_FRAMES * gen_cases.SHORT_FRAME_PERIOD)

RESTART_RULES = (("new", model.RESTART_STEP), ("former", model.FORMER_RESTART_STEP))


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

def decibels(ratio):
    return 10.0 * math.log10(ratio) if ratio > 0 else float("-inf")


def tap_errors(coupling, working_i, working_q):
    errors = []
    for transmitter in range(TRANSMITTERS):
        error = 0
        power = 0
        for receiver in range(RECEIVERS):
            for tap in range(TAPS):
                value_i, value_q = coupling[transmitter][receiver][tap]
                error += (working_i[transmitter][receiver][tap] - value_i) ** 2
                error += (working_q[transmitter][receiver][tap] - value_q) ** 2
                power += value_i ** 2 + value_q ** 2
        errors.append(error / power)
    return errors


def measure(case, canceller, window, taps_at):
    # Cleaned power is taken four cycles after the raw power, from the same
    # samples. The working taps are copied before the step of cycle taps_at.
    valid, raw, frame_at = gen_cases.synthesize(case)
    gen_cases.run_operations(canceller, case.config)

    raw_power = 0
    clean_power = 0
    first, last = window
    taps = None
    for cycle in range(case.cycles):
        if cycle == taps_at:
            taps = ([[list(path) for path in paths] for paths in canceller.working_i],
                    [[list(path) for path in paths] for paths in canceller.working_q])
        out_valid, out_i, out_q = canceller.outputs()
        if out_valid and first + 4 <= cycle < last + 4:
            clean_power += sum(value * value for value in out_i + out_q)
        raw_i, raw_q = raw[cycle]
        if valid[cycle] and first <= cycle < last:
            raw_power += sum(value * value for value in raw_i + raw_q)
        canceller.step(int(cycle in frame_at), frame_at.get(cycle, 0), valid[cycle], raw_i, raw_q)
    if taps is None:
        taps = (canceller.working_i, canceller.working_q)

    coupling = case.profiles[0]
    return {
        "tap_error": tap_errors(coupling, *taps),
        "clean_to_raw": clean_power / raw_power,
        "coupling": coupling,
        "working_i": taps[0],
    }


def run(reset_seeds):
    # the reset_seeds case, with the stream and the model both on the given
    # reset seeds
    case = gen_cases.reset_seeds_case(reset_seeds)
    return measure(case, model.Canceller(reset_seeds), POWER_WINDOW, None)


def run_frames(restart_step):
    # the reset_frames case on a model whose restart slot advances by
    # restart_step at every frame
    case = gen_cases.reset_frames_case()
    return measure(case, model.Canceller(restart_step=restart_step), FRAMES_WINDOW, FRAMES_WINDOW[0])


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def print_table(title, results):
    print(title)
    print("           tap error (dB)                      cleaned to raw (dB)")
    print("           tx 0     tx 1     tx 2     tx 3")
    for name, figures in results:
        print("%-8s %s   %7.1f" % (name, " ".join("%8.1f" % decibels(value) for value in figures["tap_error"]),
                                    decibels(figures["clean_to_raw"])))
    print()


def print_figures(seed_results, frame_results):
    print("Tap error by transmitter, sum |w - h|^2 / sum |h|^2 over its 8 paths, and cleaned to raw power")
    print()
    print_table("reset_seeds by reset seeds, taps at the end, power over stream cycles %d to %d"
                % (POWER_WINDOW[0], POWER_WINDOW[1] - 1), seed_results)
    print_table("reset_frames by restart rule, taps after %d frames, power over stream cycles %d to %d"
                % (FRAMES_MEASURED, FRAMES_WINDOW[0], FRAMES_WINDOW[1] - 1), frame_results)

    print("reset_seeds, I taps 0 to 7 of receiver 0, coupling h and adapted working tap w")
    for name, figures in seed_results:
        for transmitter in range(TRANSMITTERS):
            coupling = " ".join("%5d" % figures["coupling"][transmitter][0][tap][0] for tap in range(TAPS))
            working = " ".join("%5d" % figures["working_i"][transmitter][0][tap] for tap in range(TAPS))
            print("%-8s tx %d  h %s   w %s" % (name, transmitter, coupling, working))


def main():
    seed_results = [(name, run(seeds)) for name, seeds in SEED_SETS]
    frame_results = [(name, run_frames(step)) for name, step in RESTART_RULES]
    print_figures(seed_results, frame_results)


if __name__ == "__main__":
    main()
