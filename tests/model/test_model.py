#!/usr/bin/env python3
# ===========================================================================
# test_model.py : self-tests of the reference model
# ===========================================================================

# Each test was seen to fail once against a copy of the model with one wrong
# constant or line, named in the comment above the test. The copies were run
# outside the repository and are not kept.

import os
import subprocess
import sys
import unittest

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import tlc_model as model
import code_correlation
import gen_cases
import reset_workload
from tlc_model import Canceller, TAPS, TRANSMITTERS, RECEIVERS

MODEL_DIR = os.path.dirname(os.path.abspath(model.__file__))
LFSRS = (model.LFSR_A, model.LFSR_B, model.LFSR_C, model.LFSR_S)

CODE_DELAY = 20


# ---------------------------------------------------------------------------
# Common steps
# ---------------------------------------------------------------------------

def write_tap(canceller, partition, lane, profile, slot, word):
    canceller.write_register(model.ADDR_TAP_ADDR, (partition << 10) | (lane << 8) | (profile << 4) | slot)
    canceller.write_register(model.ADDR_TAP_DATA, word)


def read_tap(canceller, partition, lane, profile, slot):
    canceller.write_register(model.ADDR_TAP_ADDR, (partition << 10) | (lane << 8) | (profile << 4) | slot)
    return canceller.read_register(model.ADDR_TAP_DATA)


def configured(tx_enable=0x1, adapt=1, mu_shift=0, frame_length=0):
    canceller = Canceller()
    canceller.write_register(model.ADDR_BIST_CONTROL, 1)
    canceller.write_register(model.ADDR_CODE_DELAY, CODE_DELAY)
    canceller.write_register(model.ADDR_TX_ENABLE, tx_enable)
    canceller.write_register(model.ADDR_FRAME_LENGTH, frame_length)
    canceller.write_control = (mu_shift << 4) | adapt
    return canceller


def start(canceller):
    canceller.write_register(model.ADDR_CONTROL, canceller.write_control)


def receivers(value, receiver=0):
    values = [0] * RECEIVERS
    values[receiver] = value
    return values


def stored_copy(canceller):
    return [[list(lane) for lane in partition] for partition in canceller.stored]


# ---------------------------------------------------------------------------
# Code generator
# ---------------------------------------------------------------------------

class CodeGeneratorTest(unittest.TestCase):

    # fails with function 1 typed as 0x57 instead of 0x17
    def test_first_chips_by_hand(self):
        # A = bit 22, B = bit 28, C = 0, S = 1. Chip 0 uses T_1 = 0x17 at
        # index {1, 1, 0} = 6, which is 0. The first shift feeds back a one
        # into A and B, after which their top bits stay 0 for 20 shifts, so
        # the chips are bit 0 of T_S with S = 2, 4, 8, 16, 33: 0x1B, 0x1E,
        # 0x2E, 0x4B and 0x74.
        chips = model.chip_sequence((1 << 22, 1 << 28, 0, 1), 6)
        self.assertEqual(chips, [0, 1, 0, 0, 1, 0])

        # C = bit 30, S = 5: T_5 = 0x27 at index 1 is 1, then S = 10, 20, 41
        # give bit 0 of 0x35, 0x55 and 0x96.
        chips = model.chip_sequence((0, 0, 1 << 30, 5), 4)
        self.assertEqual(chips, [1, 1, 1, 0])

    # fails with LFSR_S = (6, 4)
    def test_selector_period(self):
        state = 1
        seen = []
        while True:
            seen.append(state)
            state = model.lfsr_shift(state, model.LFSR_S)
            if state == 1:
                break
        self.assertEqual(len(seen), 63)
        self.assertEqual(sorted(seen), list(range(1, 64)))

    # fails with function 1 typed as 0x57 instead of 0x17
    def test_majority_table(self):
        four_ones = [value for value in range(256) if bin(value).count("1") == 4]
        self.assertEqual(len(four_ones), 70)
        self.assertEqual(list(model.MAJORITY_TABLE), four_ones[:64])

    # fails with function 0 typed as 0x0E instead of 0x0F
    def test_zero_seeds(self):
        # Every register stays at zero, so the selector keeps function 0 and
        # the index {A[22], B[28], C[30]} stays 0: chip T_0[0] = 1, sent as -1.
        self.assertEqual(model.chip_sequence((0, 0, 0, 0), 100), [1] * 100)

    # fails with the pending reload left out of the acceptance rule
    def test_frame_acceptance(self):
        # With CODE_DELAY 20 the frame captured at edge 1 reloads at edge 10.
        # A start at edge 2 meets the pending reload, one at edge 41 is 31
        # edges after it, and one at edge 42 is taken.
        canceller = configured()
        canceller.step(frame_start=1, frame_profile=3)
        canceller.step(frame_start=1, frame_profile=5)
        for _ in range(38):
            canceller.step()
        canceller.step(frame_start=1, frame_profile=6)
        canceller.step(frame_start=1, frame_profile=7)
        self.assertEqual(canceller.accepted_frames, [(1, 3), (42, 7)])
        self.assertEqual(canceller.ignored_frames, [(2, 5), (41, 6)])
        self.assertEqual(canceller.reloads, [(10, 3)])

    # fails with the reload at F + CODE_DELAY - 10
    def test_chip_zero_after_reload(self):
        canceller = configured()
        seeds = [0x2A5A5A, 0x1234567, 0x7654321, 0x2D]
        for which, seed in enumerate(seeds):
            canceller.write_register(model.ADDR_SEED_BASE + which, seed)
        canceller.step(frame_start=1)
        reload_edge = 1 + CODE_DELAY - 11
        for _ in range(reload_edge + 12):
            canceller.step()
        self.assertEqual(canceller.reloads, [(reload_edge, 0)])
        chips = model.chip_sequence(seeds, 10)
        for chip in range(10):
            sign = canceller.sign_log[canceller.index(reload_edge + chip + 1)][0]
            self.assertEqual(sign, -1 if chips[chip] else 1)
        self.assertEqual(canceller.sign_log[canceller.index(reload_edge)][0], 0)


# ---------------------------------------------------------------------------
# Number formats and normalization
# ---------------------------------------------------------------------------

class FormatTest(unittest.TestCase):

    # fails with WORKING_LIMIT = 512, and with + 31 in place of + 32
    def test_working_tap_rounding(self):
        cases = {
            32767: 511, -32768: -511, 32735: 511, -32736: -511,
            0: 0, 31: 0, 32: 1, -32: 0, -33: -1, 95: 1, 96: 2, -96: -1, -97: -2,
        }
        for stored, working in cases.items():
            self.assertEqual(model.working_tap(stored), working, stored)

    # fails with msb(mean) - 8
    def test_normalization(self):
        # mean below 256: no shift, mean moves by (a - mean) >>> 4
        self.assertEqual(model.normalize(100, -50, 0, True), (100, -50, 9))
        self.assertEqual(model.normalize(0, 0, 20, True), (0, 0, 18))
        self.assertEqual(model.normalize(-3, 5000, 255, True), (-3, 2047, 255 + (5003 - 255) // 16))
        # 256 to 511 shifts by 1, 1,024 to 2,047 by 3, 65,535 by 8
        self.assertEqual(model.normalize(-2047, 7, 256, True), (-1024, 3, 256 + (2054 - 256) // 16))
        self.assertEqual(model.normalize(-3, 20000, 1500, True), (-1, 2047, 1500 + (20003 - 1500) // 16))
        self.assertEqual(model.normalize(-18000, 255, 65535, True), (-71, 0, 65535 + ((18255 - 65535) >> 4)))
        # invalid sample: zero error, mean held
        self.assertEqual(model.normalize(1234, -999, 700, False), (0, 0, 700))


# ---------------------------------------------------------------------------
# Sample pipeline
# ---------------------------------------------------------------------------

class PipelineTest(unittest.TestCase):

    # fails with clean_valid taken from the alignment register
    def test_latency(self):
        canceller = configured()
        start(canceller)
        seen = []
        for cycle in range(12):
            seen.append(canceller.outputs())
            if cycle == 3:
                canceller.step(raw_valid=1, raw_i=receivers(-700, 5), raw_q=receivers(2047, 7))
            else:
                canceller.step(raw_i=receivers(cycle, 1))
        for cycle, (valid, clean_i, clean_q) in enumerate(seen):
            self.assertEqual(valid, cycle == 7)
            if cycle >= 4:
                self.assertEqual(clean_i[1], cycle - 4 if cycle != 7 else 0)
        self.assertEqual(seen[7][1][5], -700)
        self.assertEqual(seen[7][2][7], 2047)

    # fails with the reload at F + CODE_DELAY - 10
    def test_first_sample_uses_new_tap(self):
        canceller = configured()
        write_tap(canceller, 0, 0, 1, 0, model.join_word(0x7FFF, 0x8000))
        write_tap(canceller, 0, 0, 1, 1, model.join_word(64 * 100, -64 * 37))
        start(canceller)
        seeds = canceller.seeds[0]
        chips = model.chip_sequence(seeds, 2)
        sign = [-1 if chip else 1 for chip in chips]

        frame_cycle = 3
        outputs = []
        for cycle in range(frame_cycle + CODE_DELAY + 8):
            outputs.append(canceller.outputs())
            canceller.step(frame_start=int(cycle == frame_cycle), frame_profile=1)

        # sample 0 is on raw CODE_DELAY cycles after frame_start
        sample_zero = frame_cycle + CODE_DELAY + 4
        self.assertEqual(outputs[sample_zero - 1][1][0], 0)
        self.assertEqual(outputs[sample_zero][1][0], -sign[0] * 511)
        self.assertEqual(outputs[sample_zero][2][0], sign[0] * 511)
        self.assertEqual(outputs[sample_zero + 1][1][0], -sign[1] * 511 - sign[0] * 100)
        self.assertEqual(outputs[sample_zero + 1][2][0], sign[1] * 511 + sign[0] * 37)


    # fails with the profile load read at R + k + 5
    def test_profile_switch_by_position(self):
        # Sample n of the new frame uses new taps at k <= n and old taps,
        # on chips of the old frame, at k > n.
        canceller = configured(adapt=0)
        old = [64 * (10 + tap) for tap in range(TAPS)]
        new = [-64 * (100 + 7 * tap) for tap in range(TAPS)]
        for tap in range(TAPS):
            write_tap(canceller, 0, 0, 2, tap, model.join_word(old[tap], 0))
            write_tap(canceller, 0, 0, 1, tap, model.join_word(new[tap], 0))
        start(canceller)
        spacing = CODE_DELAY + 21
        first = 3
        chips = model.chip_sequence(canceller.seeds[0], 2 * spacing)
        outputs = []
        for cycle in range(first + 2 * spacing + 8):
            outputs.append(canceller.outputs())
            frame = cycle in (first, first + spacing)
            canceller.step(frame_start=int(frame), frame_profile=1 if cycle > first else 2)

        for sample in range(-3, TAPS + 3):
            expected = 0
            for tap in range(TAPS):
                index = sample - tap
                chip = chips[index] if index >= 0 else chips[spacing + index]
                weight = (new if tap <= sample else old)[tap] // 64
                expected -= -weight if chip else weight
            cycle = first + spacing + CODE_DELAY + sample + 4
            self.assertEqual(outputs[cycle][1][0], expected, sample)


# ---------------------------------------------------------------------------
# Adaptation
# ---------------------------------------------------------------------------

def one_error(sample, value, preset=None):
    # one valid sample of value on receiver 0 I, in the first frame of
    # transmitter 0, with every tap 0 except preset
    canceller = configured()
    if preset is not None:
        write_tap(canceller, 0, 0, 2, *preset)
    start(canceller)
    frame_cycle = 5
    for cycle in range(frame_cycle + CODE_DELAY + sample + 40):
        is_sample = cycle == frame_cycle + CODE_DELAY + sample
        canceller.step(frame_start=int(cycle == frame_cycle), frame_profile=2, raw_valid=int(is_sample),
                       raw_i=receivers(value if is_sample else 0))
    return canceller


class AdaptationTest(unittest.TestCase):

    # fails with the chip of the write-back taken from edge - 13 - tap
    def test_update_pairing(self):
        # The first frame after reset resumes the sweep at slot 1 at R + TAPS + 6,
        # so the read at R + 21 + 15 is slot 7 (receiver 0, tap 7), and it
        # pairs with sample 21 and chip 14.
        chips = model.chip_sequence(Canceller().seeds[0], 16)
        sign = -1 if chips[14] else 1
        canceller = one_error(21, 100)
        changed = {}
        for partition in range(4):
            for lane in range(4):
                for address, word in enumerate(canceller.stored[partition][lane]):
                    if word:
                        changed[(partition, lane, address)] = model.split_word(word)
        self.assertEqual(changed, {(0, 0, (2 << 4) | 7): (sign * 100, 0)})

    # fails with the former rule (restart slot held at 0), with the restart
    # slot advanced after the resume instead of before the load, and with
    # BIST leaving the sweep slot where it was
    def test_restart_slot(self):
        # Frame i resumes at slot (i + 1) mod 16, so the read paired with
        # sample 14 is slot (i + 1 + 15) mod 16 = i mod 16. One valid error on
        # receivers 0 and 1 then moves exactly that slot's word, and frames
        # 16 and 17 show the wrap. BIST without a frame keeps the restart slot.
        canceller = configured()
        start(canceller)
        spacing = 60
        frame_cycle = 5
        sample = 14
        moved = []
        for frame in range(18):
            before = stored_copy(canceller)
            for cycle in range(spacing):
                is_sample = cycle == frame_cycle + CODE_DELAY + sample
                values = [1000, -700] + [0] * (RECEIVERS - 2) if is_sample else None
                canceller.step(frame_start=int(cycle == frame_cycle), frame_profile=4,
                               raw_valid=int(is_sample), raw_i=values)
            changed = [address for address in range(model.WORDS)
                       if canceller.stored[0][0][address] != before[0][0][address]]
            moved.append(changed)
        self.assertEqual(moved, [[(4 << 4) | (frame % 16)] for frame in range(18)])
        self.assertEqual(canceller.restart_slot, 18 % 16)

        canceller.step()
        canceller.write_register(model.ADDR_BIST_CONTROL, 1)
        self.assertEqual(canceller.sweep_slot, 18 % 16)

    # fails with STORED_MAX = 32767
    def test_update_saturation(self):
        # The preset tap (working +-511) is in the replica of the sample, so
        # the raw value carries it and the error is +-100 in I, -+511 in Q.
        chips = model.chip_sequence(Canceller().seeds[0], 16)
        sign = -1 if chips[14] else 1
        canceller = one_error(21, sign * 611, (7, model.join_word(32700, -32700)))
        self.assertEqual(model.split_word(canceller.stored[0][0][(2 << 4) | 7]), (32735, -32189))
        canceller = one_error(21, -sign * 611, (7, model.join_word(-32700, 0)))
        self.assertEqual(model.split_word(canceller.stored[0][0][(2 << 4) | 7]), (-32736, 0))

    # fails with en = sat12(e >>> shift) whatever valid is, and with an
    # inactive chip given the sign of an active one
    def test_invalid_sample_and_inactive_chip(self):
        canceller = configured(tx_enable=0x5, frame_length=100)
        for partition in range(4):
            for lane in range(4):
                for slot in range(2 * TAPS):
                    write_tap(canceller, partition, lane, 3, slot,
                              model.join_word(64 * (slot + 1), -64 * (partition + lane)))
        start(canceller)
        before = stored_copy(canceller)

        # invalid samples with a large raw value
        for cycle in range(400):
            canceller.step(frame_start=int(cycle == 2), frame_profile=3, raw_valid=0,
                           raw_i=[1500] * RECEIVERS, raw_q=[-1500] * RECEIVERS)
        self.assertEqual(canceller.stored, before)

        # valid samples after the frame length: every chip inactive
        for cycle in range(300):
            canceller.step(raw_valid=1, raw_i=[1500] * RECEIVERS, raw_q=[-1500] * RECEIVERS)
        self.assertEqual(canceller.stored, before)

        # a new frame: transmitters 0 and 2 adapt, 1 and 3 stay put
        for cycle in range(200):
            canceller.step(frame_start=int(cycle == 0), frame_profile=3, raw_valid=1,
                           raw_i=[1500] * RECEIVERS, raw_q=[-1500] * RECEIVERS)
        self.assertEqual(canceller.stored[1], before[1])
        self.assertEqual(canceller.stored[3], before[3])
        self.assertNotEqual(canceller.stored[0], before[0])
        self.assertNotEqual(canceller.stored[2], before[2])

    # fails with the sign of the step inverted
    def test_convergence(self):
        # written seeds, so that the test does not rest on the reset values
        canceller = configured(tx_enable=0x3)
        for which, seed in enumerate((0x1D2C3B, 0x0BADCAFE, 0x31415926, 0x17, 0x4A4A4A, 0x13572468, 0x2468ACE, 0x2B)):
            canceller.write_register(model.ADDR_SEED_BASE + which, seed)
        start(canceller)
        seeds = canceller.seeds
        coupling = {(0, 0, 2): (150, -90), (1, 0, 0): (-60, 40), (1, 3, 5): (200, 10)}
        length = 9000
        codes = [model.chip_sequence(seeds[t], length) for t in range(2)]
        frame_cycle = 4
        residual = []
        for cycle in range(length):
            raw_i = [0] * RECEIVERS
            raw_q = [0] * RECEIVERS
            for (transmitter, receiver, tap), (value_i, value_q) in coupling.items():
                chip = cycle - frame_cycle - CODE_DELAY - tap
                if chip >= 0:
                    sign = -1 if codes[transmitter][chip] else 1
                    raw_i[receiver] += sign * value_i
                    raw_q[receiver] += sign * value_q
            valid, clean_i, clean_q = canceller.outputs()
            if valid:
                residual.append(sum(abs(value) for value in clean_i + clean_q))
            canceller.step(frame_start=int(cycle == frame_cycle), raw_valid=int(cycle > frame_cycle + CODE_DELAY),
                           raw_i=raw_i, raw_q=raw_q)
        early = sum(residual[:500])
        late = sum(residual[-500:])
        self.assertGreater(early, 100 * late)
        self.assertEqual(canceller.working_i[0][0][2], 150)
        self.assertEqual(canceller.working_q[1][3][5], 10)


# ---------------------------------------------------------------------------
# Registers and BIST
# ---------------------------------------------------------------------------

class RegisterTest(unittest.TestCase):

    # fails with BIST_LENGTH = 5160
    def test_reset_values_and_bist(self):
        canceller = Canceller()
        self.assertEqual(canceller.read_register(model.ADDR_ID), 0x544C4302)
        self.assertEqual(canceller.read_register(model.ADDR_CODE_DELAY), 12)
        self.assertEqual(canceller.read_register(model.ADDR_SEED_BASE + 4 * 3 + 2), 0x2664BD93)
        self.assertEqual(canceller.read_register(model.ADDR_BIST_STATUS), 0)
        write_tap(canceller, 2, 1, 15, 15, 0xDEADBEEF)
        self.assertEqual(read_tap(canceller, 2, 1, 15, 15), 0xDEADBEEF)
        canceller.write_register(model.ADDR_BIST_CONTROL, 1)
        self.assertEqual(canceller.read_register(model.ADDR_BIST_STATUS), 0x00010000)
        self.assertEqual(canceller.read_register(model.ADDR_BIST_CYCLES), 5146)
        self.assertEqual(read_tap(canceller, 2, 1, 15, 15), 0)

    # fails with host access allowed while adapting
    def test_tap_access_while_adapting(self):
        canceller = Canceller()
        write_tap(canceller, 0, 0, 0, 0, 0x00010002)
        canceller.write_register(model.ADDR_CONTROL, 1)
        self.assertEqual(read_tap(canceller, 0, 0, 0, 0), 0)
        self.assertEqual(canceller.read_register(model.ADDR_STATUS), 1)
        write_tap(canceller, 0, 0, 0, 0, 0x7)
        canceller.write_register(model.ADDR_STATUS, 1)
        self.assertEqual(canceller.read_register(model.ADDR_STATUS), 0)
        canceller.write_register(model.ADDR_CONTROL, 0)
        self.assertEqual(read_tap(canceller, 0, 0, 0, 0), 0x00010002)


# ---------------------------------------------------------------------------
# Reset seeds
# ---------------------------------------------------------------------------

class ResetSeedTest(unittest.TestCase):

    # fails with SEED_C of transmitter 2 one step later (0x30E0A087)
    def test_seed_table(self):
        # jumps against plain shifts, and a whole period back to state 1
        for shape in LFSRS:
            state = 1
            for steps in range(1, 300):
                state = model.lfsr_shift(state, shape)
                self.assertEqual(model.lfsr_advance(1, shape, steps), state)
            self.assertEqual(model.lfsr_advance(1, shape, (1 << shape[0]) - 1), 1)

        # each seed lies (t + 1) fifths of the period after state 1
        for transmitter in range(TRANSMITTERS):
            expected = tuple(model.reset_seed(transmitter, shape) for shape in LFSRS)
            self.assertEqual(model.RESET_SEEDS[transmitter], expected)
            self.assertNotIn(0, expected)
        canceller = Canceller()
        for transmitter in range(TRANSMITTERS):
            for which in range(4):
                self.assertEqual(canceller.read_register(model.ADDR_SEED_BASE + 4 * transmitter + which),
                                 model.RESET_SEEDS[transmitter][which])

    # fails with the former seeds as the model's reset seeds
    def test_chips_from_reset(self):
        canceller = configured(tx_enable=0xF, adapt=0)
        canceller.step(frame_start=1)
        reload_edge = 1 + CODE_DELAY - 11
        for _ in range(reload_edge + 70):
            canceller.step()
        for transmitter in range(TRANSMITTERS):
            seeds = tuple(model.reset_seed(transmitter, shape) for shape in LFSRS)
            chips = model.chip_sequence(seeds, 64)
            signs = [canceller.sign_log[canceller.index(reload_edge + 1 + chip)][transmitter] for chip in range(64)]
            self.assertEqual(signs, [-1 if chip else 1 for chip in chips], transmitter)

    # fails with the chips correlated as 1 and 0 instead of -1 and +1
    def test_code_correlation(self):
        # k for 1,062 values at a false-alarm probability of 0.001
        factor = code_correlation.bound_factor()
        self.assertEqual(factor, 4.91)

        _, rows = code_correlation.correlation_table(model.RESET_SEEDS)
        self.assertTrue(all(row["pass"] for row in rows), rows)
        _, rows = code_correlation.correlation_table(model.FORMER_RESET_SEEDS)
        self.assertFalse(any(row["pass"] for row in rows))
        self.assertGreater(min(row["cross"] for row in rows), 0.99)

        # the command: exit 0 on the reset seeds, 1 on the former ones
        command = [sys.executable, os.path.join(MODEL_DIR, "code_correlation.py")]
        result = subprocess.run(command, capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout)
        former = ["%d,%d,%d,%d" % seeds for seeds in model.FORMER_RESET_SEEDS]
        result = subprocess.run(command + former, capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL", result.stdout)

    # fails with the tap of each transmitter in slot 1
    def test_reset_codes_case(self):
        # receiver 2t shows minus the tap of transmitter t times its chip,
        # from sample 0 of the first frame, in the cycle that the case expects
        _, _, expected, _, _ = gen_cases.run_case(gen_cases.reset_codes_case())
        first_output = 10 + 12 + 4
        for transmitter, (value_i, value_q) in enumerate(gen_cases.RESET_CODE_TAPS):
            chips = model.chip_sequence(model.RESET_SEEDS[transmitter], 2000)
            receiver = 2 * transmitter
            for sample, chip in enumerate(chips):
                sign = -1 if chip else 1
                _, valid, out_i, out_q = expected[first_output + sample]
                self.assertEqual((valid, out_i[receiver], out_q[receiver]), (1, -sign * value_i, -sign * value_q))
            _, _, out_i, out_q = expected[first_output - 1]
            self.assertEqual((out_i[receiver], out_q[receiver]), (0, 0))

    # fails with the former seeds as the model's reset seeds
    def test_reset_workload(self):
        # New seeds: every transmitter's taps within -30 dB of its coupling
        # and the cleaned power 30 dB under the raw. Former seeds: the taps
        # of transmitters 0, 1 and 3 are off by more than -10 dB.
        new = reset_workload.run(model.RESET_SEEDS)
        self.assertLess(max(new["tap_error"]), 1e-3, new["tap_error"])
        self.assertLess(new["clean_to_raw"], 1e-3)
        former = reset_workload.run(model.FORMER_RESET_SEEDS)
        for transmitter in (0, 1, 3):
            self.assertGreater(former["tap_error"][transmitter], 0.1, former["tap_error"])

    # fails with the former restart rule as the model's own (RESTART_STEP 0)
    def test_reset_frames(self):
        # Restart slot moving on: every transmitter's taps within -30 dB of its
        # coupling after 120 frames and the cleaned power over the last three
        # frames 30 dB under the raw. Sweep back at slot 0 after every load:
        # the taps diverge and the cleaned power ends above the raw.
        new = reset_workload.run_frames(model.RESTART_STEP)
        self.assertLess(max(new["tap_error"]), 1e-3, new["tap_error"])
        self.assertLess(new["clean_to_raw"], 1e-3, new["clean_to_raw"])
        former = reset_workload.run_frames(model.FORMER_RESTART_STEP)
        self.assertGreater(min(former["tap_error"]), 1.0, former["tap_error"])
        self.assertGreater(former["clean_to_raw"], 1.0, former["clean_to_raw"])


if __name__ == "__main__":
    unittest.main(verbosity=2)
