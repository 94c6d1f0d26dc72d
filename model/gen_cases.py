#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py : writes the testbench cases from the model
# ===========================================================================

import math
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tlc_model as model
from tlc_model import TAPS, TRANSMITTERS, RECEIVERS, LANES, SLOTS

# register operations
OP_WRITE = 1
OP_READ  = 2
OP_BIST  = 3
OP_WAIT  = 4
OP_END   = 0xF

# invalid samples and no frame at the end of every stream
TAIL_CYCLES = 64

# (I, Q) of the one tap of each transmitter in reset_codes
RESET_CODE_TAPS = ((150, -90), (210, -130), (270, -170), (330, -210))

# repeated short frames of reset_frames
SHORT_FRAMES       = 123
SHORT_FRAME_CHIPS  = 256
SHORT_FRAME_PERIOD = 300
SHORT_FRAME_FIRST  = 16


# ---------------------------------------------------------------------------
# Pseudo-random numbers (splitmix64, so the files do not depend on Python)
# ---------------------------------------------------------------------------

class Sequence:

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFFFFFFFFFF

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        return value ^ (value >> 31)

    def below(self, limit):
        return self.next() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def sign(self):
        return 1 if self.next() & 1 else -1


# ---------------------------------------------------------------------------
# Leakage paths
# ---------------------------------------------------------------------------

# gain of each tap relative to the strongest, in 1/16
TAP_SHAPES = (
    (16, 9, 4, 2, 1, 0, 0, 0),
    (6, 16, 7, 3, 0, 2, 1, 0),
    (3, 8, 16, 6, 2, 0, 3, 1),
    (10, 16, 5, 1, 0, 0, 2, 4),
)


def dense_coupling(sequence, peak_low, peak_high):
    coupling = [[[(0, 0)] * TAPS for _ in range(RECEIVERS)] for _ in range(TRANSMITTERS)]
    for transmitter in range(TRANSMITTERS):
        shape = TAP_SHAPES[transmitter]
        for receiver in range(RECEIVERS):
            peak_i = sequence.sign() * sequence.between(peak_low, peak_high)
            peak_q = sequence.sign() * sequence.between(peak_low, peak_high)
            taps = []
            for tap in range(TAPS):
                spread_i = sequence.between(-2, 2) if shape[tap] else 0
                spread_q = sequence.between(-2, 2) if shape[tap] else 0
                taps.append((peak_i * shape[tap] // 16 + spread_i, peak_q * shape[tap] // 16 + spread_q))
            coupling[transmitter][receiver] = taps
    return coupling


def uniform_coupling(sequence, limit):
    coupling = [[[(0, 0)] * TAPS for _ in range(RECEIVERS)] for _ in range(TRANSMITTERS)]
    for transmitter in range(TRANSMITTERS):
        for receiver in range(RECEIVERS):
            coupling[transmitter][receiver] = [(sequence.between(-limit, limit), sequence.between(-limit, limit))
                                               for _ in range(TAPS)]
    return coupling


def sparse_coupling(sequence, peak_low, peak_high, taps_per_path=2):
    coupling = [[[(0, 0)] * TAPS for _ in range(RECEIVERS)] for _ in range(TRANSMITTERS)]
    for transmitter in range(TRANSMITTERS):
        for receiver in range(RECEIVERS):
            chosen = set()
            while len(chosen) < taps_per_path:
                chosen.add(sequence.below(TAPS))
            taps = []
            for tap in range(TAPS):
                if tap in chosen:
                    taps.append((sequence.sign() * sequence.between(peak_low, peak_high),
                                 sequence.sign() * sequence.between(peak_low, peak_high)))
                else:
                    taps.append((0, 0))
            coupling[transmitter][receiver] = taps
    return coupling


def tap_words(coupling, sequence=None, error=0):
    # stored words {(partition, lane, slot): word} of the nonzero taps
    words = {}
    for transmitter in range(TRANSMITTERS):
        for lane in range(LANES):
            for slot in range(SLOTS):
                receiver, tap = model.slot_place(lane, slot)
                value_i, value_q = coupling[transmitter][receiver][tap]
                if value_i == 0 and value_q == 0:
                    continue
                stored_i = 64 * value_i
                stored_q = 64 * value_q
                if sequence is not None:
                    stored_i += sequence.between(-error, error)
                    stored_q += sequence.between(-error, error)
                stored_i = model.clamp(stored_i, model.STORED_MIN, model.STORED_MAX)
                stored_q = model.clamp(stored_q, model.STORED_MIN, model.STORED_MAX)
                words[(transmitter, lane, slot)] = model.join_word(stored_i, stored_q)
    return words


def tap_address(partition, lane, profile, slot):
    return (partition << 10) | (lane << 8) | (profile << 4) | slot


# ---------------------------------------------------------------------------
# Case description
# ---------------------------------------------------------------------------

class Case:

    def __init__(self, name, summary, seed):
        self.name = name
        self.summary = summary
        self.sequence = Sequence(seed)
        self.config = []
        self.post = []
        self.code_delay = 12
        self.tx_enable = 0
        self.frame_length = 0
        self.seeds = [list(seeds) for seeds in model.RESET_SEEDS]
        self.cycles = 0
        self.frames = []
        self.spurious_frames = []
        self.profiles = {}
        self.gaps = []
        self.zero_gaps = []
        self.noise = 2
        self.checks = []
        self.frozen = []

    # register operations
    def write(self, address, data, ops=None):
        (self.config if ops is None else ops).append((OP_WRITE, address, data))

    def read(self, address, expected=None, ops=None):
        (self.config if ops is None else ops).append((OP_READ, address, expected))

    def bist(self):
        self.config.append((OP_BIST, 0, 0))
        self.read(model.ADDR_BIST_STATUS, 1 << 16)
        self.read(model.ADDR_BIST_CYCLES, model.BIST_LENGTH)

    def wait(self, cycles, ops=None):
        (self.config if ops is None else ops).append((OP_WAIT, 0, cycles))

    def set_code(self, code_delay, tx_enable, frame_length, seeds):
        self.code_delay = code_delay
        self.tx_enable = tx_enable
        self.frame_length = frame_length
        self.seeds = seeds
        self.write(model.ADDR_CODE_DELAY, code_delay)
        self.read(model.ADDR_CODE_DELAY, code_delay)
        self.write(model.ADDR_TX_ENABLE, tx_enable)
        self.write(model.ADDR_FRAME_LENGTH, frame_length)
        for transmitter in range(TRANSMITTERS):
            for which in range(4):
                self.write(model.ADDR_SEED_BASE + 4 * transmitter + which, seeds[transmitter][which])

    def write_taps(self, profile, words, read_back=0):
        for (partition, lane, slot), word in sorted(words.items()):
            self.write(model.ADDR_TAP_ADDR, tap_address(partition, lane, profile, slot))
            self.write(model.ADDR_TAP_DATA, word)
        for (partition, lane, slot), word in sorted(words.items())[:read_back]:
            self.write(model.ADDR_TAP_ADDR, tap_address(partition, lane, profile, slot))
            self.read(model.ADDR_TAP_DATA, word)

    def read_taps(self, profile, places):
        for partition, lane, slot in places:
            self.write(model.ADDR_TAP_ADDR, tap_address(partition, lane, profile, slot), self.post)
            self.read(model.ADDR_TAP_DATA, None, self.post)

    def stop_adaptation(self):
        self.write(model.ADDR_CONTROL, 0, self.post)
        self.wait(32, self.post)
        self.read(model.ADDR_CONTROL, 0, self.post)


# ---------------------------------------------------------------------------
# Stream synthesis
# ---------------------------------------------------------------------------

def transmitted_chips(case):
    # chip sent by each transmitter in each cycle: +1, -1 or 0, and the
    # profile of the frame that sent it
    longest = 1
    starts = [cycle for cycle, _ in case.frames] + [case.cycles]
    for first, following in zip(starts, starts[1:]):
        longest = max(longest, following - first)
    codes = [model.chip_sequence(case.seeds[t], longest) for t in range(TRANSMITTERS)]

    sent = [[0] * case.cycles for _ in range(TRANSMITTERS)]
    profile_of = [None] * case.cycles
    frames = sorted(case.frames)
    for number, (start, profile) in enumerate(frames):
        end = frames[number + 1][0] if number + 1 < len(frames) else case.cycles
        for cycle in range(start, end):
            chip = cycle - start
            profile_of[cycle] = profile
            for transmitter in range(TRANSMITTERS):
                if not (case.tx_enable >> transmitter) & 1:
                    continue
                if case.frame_length and chip >= case.frame_length:
                    continue
                sent[transmitter][cycle] = -1 if codes[transmitter][chip] else 1
    return sent, profile_of


def synthesize(case):
    sent, profile_of = transmitted_chips(case)
    delay = max(case.code_delay, model.MIN_CODE_DELAY)
    noise = Sequence(case.sequence.next())

    valid = [1] * case.cycles
    zeroed = [0] * case.cycles
    for start, length in case.gaps:
        for cycle in range(start, start + length):
            valid[cycle] = 0
    for start, length in case.zero_gaps:
        for cycle in range(start, start + length):
            valid[cycle] = 0
            zeroed[cycle] = 1
    for cycle in range(case.cycles - TAIL_CYCLES, case.cycles):
        valid[cycle] = 0

    raw = []
    for cycle in range(case.cycles):
        leak_i = [0] * RECEIVERS
        leak_q = [0] * RECEIVERS
        for tap in range(TAPS):
            source = cycle - delay - tap
            if source < 0:
                continue
            coupling = case.profiles.get(profile_of[source])
            if coupling is None:
                continue
            for transmitter in range(TRANSMITTERS):
                chip = sent[transmitter][source]
                if not chip:
                    continue
                paths = coupling[transmitter]
                for receiver in range(RECEIVERS):
                    value_i, value_q = paths[receiver][tap]
                    leak_i[receiver] += chip * value_i
                    leak_q[receiver] += chip * value_q
        if zeroed[cycle]:
            raw.append(([0] * RECEIVERS, [0] * RECEIVERS))
            continue
        raw_i = [model.sat12(value + noise.between(-case.noise, case.noise)) for value in leak_i]
        raw_q = [model.sat12(value + noise.between(-case.noise, case.noise)) for value in leak_q]
        raw.append((raw_i, raw_q))

    frame_at = {}
    for cycle, profile in case.frames:
        frame_at[cycle] = profile
    for cycle, profile, _ in case.spurious_frames:
        frame_at[cycle] = profile
    return valid, raw, frame_at


# ---------------------------------------------------------------------------
# Model run
# ---------------------------------------------------------------------------

# write-back sums beyond the saturation limits, as the RTL tells them apart
LIMIT_BANDS = ("below -32768", "-32768 to -32737", "32736 to 32767", "above 32767")


class RecordingCanceller(model.Canceller):
    # The model reports every write-back as I and then Q, so the calls
    # alternate between the two components.

    def __init__(self):
        super().__init__()
        self.limit_hits = {}
        self.component = 0
        self.largest_mean = 0

    def note_quiet_clamp(self, edge, transmitter, lane, slot, old, new, step, sign, sample_valid):
        super().note_quiet_clamp(edge, transmitter, lane, slot, old, new, step, sign, sample_valid)
        total = old + step
        band = None
        if total < -32768:
            band = LIMIT_BANDS[0]
        elif total < model.STORED_MIN:
            band = LIMIT_BANDS[1]
        elif total > 32767:
            band = LIMIT_BANDS[3]
        elif total > model.STORED_MAX:
            band = LIMIT_BANDS[2]
        if band is not None:
            key = (transmitter, lane, "IQ"[self.component], band)
            self.limit_hits[key] = self.limit_hits.get(key, 0) + 1
        self.component ^= 1

    def clock_sample_pipeline(self, raw_valid, raw_i, raw_q):
        super().clock_sample_pipeline(raw_valid, raw_i, raw_q)
        self.largest_mean = max([self.largest_mean] + self.mean)


def run_operations(canceller, operations):
    resolved = []
    for op, address, data in operations:
        if op == OP_WRITE:
            canceller.write_register(address, data)
        elif op == OP_READ:
            value = canceller.read_register(address)
            if data is not None and data != value:
                raise SystemExit("read of 0x%03X gives 0x%08X, case expects 0x%08X" % (address, value, data))
            data = value
        elif op == OP_BIST:
            canceller.write_register(model.ADDR_BIST_CONTROL, 1)
        resolved.append((op, address, data))
    resolved.append((OP_END, 0, 0))
    return resolved


def run_case(case):
    valid, raw, frame_at = synthesize(case)
    canceller = RecordingCanceller()
    config = run_operations(canceller, case.config)

    stimulus = []
    expected = []
    clean_power = [0] * 8
    raw_power = [0] * 8
    window = max(1, case.cycles // 8)
    refusals = []
    frozen_from = {}
    frozen_to = {}
    for first, last in case.frozen:
        if last < case.cycles:
            frozen_from.setdefault(first, []).append(last)
    for cycle in range(case.cycles):
        for last in frozen_from.get(cycle, ()):
            frozen_to[last] = [[list(lane) for lane in partition] for partition in canceller.stored]
        if cycle in frozen_to and frozen_to.pop(cycle) != canceller.stored:
            raise SystemExit("%s: stored taps move before cycle %d" % (case.name, cycle))
        out_valid, out_i, out_q = canceller.outputs()
        expected.append((1, int(out_valid), out_i, out_q))
        if out_valid:
            clean_power[cycle // window % 8] += sum(v * v for v in out_i + out_q)
        raw_i, raw_q = raw[cycle]
        if valid[cycle]:
            raw_power[cycle // window % 8] += sum(v * v for v in raw_i + raw_q)
        frame = cycle in frame_at
        profile = frame_at.get(cycle, 0)
        stimulus.append((int(frame), profile, valid[cycle], raw_i, raw_q))
        refused = len(canceller.ignored_frames)
        canceller.step(frame, profile, valid[cycle], raw_i, raw_q)
        if len(canceller.ignored_frames) > refused:
            refusals.append((cycle, profile, "pending" if canceller.pending_reload is not None else "spacing"))

    # The checks below were seen to fail once each, in a copy, with frames
    # of the profiles case one cycle closer, with inactive chips given a sign,
    # with a word of 0x7FFF written to profile 0 in the saturation case, with
    # a refused start marked with the other reason, with the saturation case
    # cut to 1,500 cycles and with two far taps on receiver 0 of the
    # normalization case.

    # every frame must be taken or refused as the case intends
    accepted = [(edge - 1, profile) for edge, profile in canceller.accepted_frames]
    if accepted != sorted(case.frames):
        raise SystemExit("%s: accepted frames %s differ from %s" % (case.name, accepted, sorted(case.frames)))
    if refusals != sorted(case.spurious_frames):
        raise SystemExit("%s: refused frames %s differ from %s" % (case.name, refusals, sorted(case.spurious_frames)))

    # stored taps settle within the idle tail, and stay put after it
    settled = [[list(lane) for lane in partition] for partition in canceller.stored]
    for _ in range(4 * TAIL_CYCLES):
        canceller.step()
    if settled != canceller.stored:
        raise SystemExit("%s: stored taps change after the stream" % case.name)
    if canceller.pending_reload is not None:
        raise SystemExit("%s: reload pending at the end of the stream" % case.name)
    if canceller.ambiguous_write_backs:
        raise SystemExit("%s: write-backs clamp with a zero step: %s"
                         % (case.name, canceller.ambiguous_write_backs[:4]))

    for check in case.checks:
        check(canceller)

    post = run_operations(canceller, case.post)
    return config, stimulus, expected, post, (raw_power, clean_power)


# ---------------------------------------------------------------------------
# File writing
# ---------------------------------------------------------------------------

def field(values):
    word = 0
    for receiver, value in enumerate(values):
        word |= (value & 0xFFF) << (12 * receiver)
    return "%024X" % word


def operation_lines(operations):
    return ["%X%03X%08X" % (op, address & 0xFFF, (data or 0) & 0xFFFFFFFF) for op, address, data in operations]


def write_case(root, case):
    config, stimulus, expected, post, (raw_power, clean_power) = run_case(case)
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)

    stimulus_lines = ["0%X%X%X%s%s" % (profile, frame, valid, field(raw_q), field(raw_i))
                      for frame, profile, valid, raw_i, raw_q in stimulus]
    stimulus_lines.append("8" + "0" * 51)
    expected_lines = ["%X%X%s%s" % (check, valid, field(clean_q), field(clean_i))
                      for check, valid, clean_i, clean_q in expected]

    files = {
        "config.hex": operation_lines(config),
        "stim.hex": stimulus_lines,
        "exp.hex": expected_lines,
        "post.hex": operation_lines(post),
        "case.txt": [case.summary],
    }
    total = 0
    for name, lines in files.items():
        text = "\n".join(lines) + "\n"
        with open(os.path.join(folder, name), "w", newline="\n") as handle:
            handle.write(text)
        total += len(text)

    ratio = " ".join("%5.1f" % (10 * math.log10(raw / clean)) if raw and clean else "    -"
                     for raw, clean in zip(raw_power, clean_power))
    print("%-22s %6d cycles %4d config ops %4d post ops %9d bytes"
          % (os.path.relpath(folder), case.cycles, len(config) - 1, len(post) - 1, total))
    print("%-22s raw to clean power by eighths (dB): %s" % ("", ratio))
    return total


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def register_checks(case):
    case.read(model.ADDR_ID, model.ID_VALUE)
    for address in (model.ADDR_CONTROL, model.ADDR_TX_ENABLE, model.ADDR_FRAME_LENGTH, model.ADDR_STATUS,
                    model.ADDR_BIST_STATUS, model.ADDR_BIST_CYCLES, model.ADDR_TAP_ADDR):
        case.read(address, 0)
    case.read(model.ADDR_CODE_DELAY, 12)
    read_reset_seeds(case)
    for address in (0x005, 0x00E, 0x020, 0x7FF, 0xFFF):
        case.read(address, 0)

    # fields beyond the listed bits read as 0, read-only and unused addresses keep their value
    masks = (
        (model.ADDR_CONTROL, 0xF1), (model.ADDR_CODE_DELAY, 0xFF), (model.ADDR_TX_ENABLE, 0xF),
        (model.ADDR_FRAME_LENGTH, 0xFFFF), (model.ADDR_TAP_ADDR, 0xFFF),
        (model.ADDR_SEED_BASE + 12, 0x7FFFFF), (model.ADDR_SEED_BASE + 13, 0x1FFFFFFF),
        (model.ADDR_SEED_BASE + 14, 0x7FFFFFFF), (model.ADDR_SEED_BASE + 15, 0x3F),
    )
    for address, mask in masks:
        case.write(address, 0xFFFFFFFF)
        case.read(address, mask)
    case.write(model.ADDR_ID, 0)
    case.read(model.ADDR_ID, model.ID_VALUE)
    case.write(0x005, 0xFFFFFFFF)
    case.read(0x005, 0)
    case.write(model.ADDR_CONTROL, 0)
    case.write(model.ADDR_TAP_ADDR, 0)


def read_reset_seeds(case, ops=None):
    for transmitter in range(TRANSMITTERS):
        for which in range(4):
            case.read(model.ADDR_SEED_BASE + 4 * transmitter + which, model.RESET_SEEDS[transmitter][which], ops)


def distinct_seeds(sequence):
    return [[sequence.between(1, mask) for mask in model.SEED_MASKS] for _ in range(TRANSMITTERS)]


def all_places():
    return [(t, m, s) for t in range(TRANSMITTERS) for m in range(LANES) for s in range(SLOTS)]


def workload_case():
    case = Case("workload", "sustained adaptation of all 32 paths from cleared taps with one profile, "
                "back-to-back frames and short valid gaps", 0x5EED0001)
    register_checks(case)
    case.bist()
    case.set_code(20, 0xF, 0, distinct_seeds(case.sequence))
    profile = 6
    case.profiles[profile] = dense_coupling(case.sequence, 40, 120)
    case.write(model.ADDR_CONTROL, 1)
    case.read(model.ADDR_CONTROL, 1)
    case.cycles = 10000
    case.frames = [(cycle, profile) for cycle in range(16, 9000, 2000)]
    case.gaps = [(2311, 3), (4470, 17), (6005, 1), (7777, 9)]
    case.stop_adaptation()
    case.read_taps(profile, all_places())
    case.read_taps(0, [(0, 0, 0), (3, 3, 15)])
    return case


def profiles_case():
    case = Case("profiles", "two host-written profiles alternating on back-to-back frames at the minimum "
                "spacing, with refused frame starts", 0x5EED0002)
    case.bist()
    case.set_code(20, 0xF, 0, distinct_seeds(case.sequence))
    words = {}
    for profile in (3, 9):
        case.profiles[profile] = sparse_coupling(case.sequence, 30, 150)
        words[profile] = tap_words(case.profiles[profile], case.sequence, 150)
        case.write_taps(profile, words[profile], read_back=4)
    case.write(model.ADDR_CONTROL, 0x11)

    # refused starts: one cycle and five cycles after an accepted one, while
    # its reload is pending, and 20 cycles after, within 32 of the reload
    spacing = 20 + 21
    order = [3, 9] * 8 + [9, 3, 3] + [9, 3] * 6
    cycle = 20
    for number, profile in enumerate(order):
        case.frames.append((cycle, profile))
        if number == 3:
            case.spurious_frames.append((cycle + 1, 3, "pending"))
        if number == 5:
            case.spurious_frames.append((cycle + 5, 9, "pending"))
        if number == 11:
            case.spurious_frames.append((cycle + 20, 3, "spacing"))
        cycle += spacing
    case.frames.append((cycle + 30, 9))
    case.cycles = cycle + 30 + 900

    case.stop_adaptation()
    for profile in (3, 9):
        places = sorted(words[profile])
        places += [(t, m, s) for t, m, s in ((0, 0, 15), (2, 1, 7), (3, 3, 0)) if (t, m, s) not in words[profile]]
        case.read_taps(profile, places)
    return case


def delay_case(name, code_delay, spacings, seed, profile):
    case = Case(name, "CODE_DELAY %d with frames from the minimum spacing of %d cycles upward"
                % (code_delay, code_delay + 21), seed)
    case.bist()
    case.set_code(code_delay, 0xF, 0, distinct_seeds(case.sequence))
    case.profiles[profile] = sparse_coupling(case.sequence, 40, 160)
    words = tap_words(case.profiles[profile], case.sequence, 100)
    case.write_taps(profile, words, read_back=2)
    case.write(model.ADDR_CONTROL, 0x11)
    cycle = 10
    for spacing in spacings:
        case.frames.append((cycle, profile))
        cycle += spacing
    case.cycles = cycle
    case.stop_adaptation()
    case.read_taps(profile, sorted(words))
    return case


def delay_min_case():
    return delay_case("delay_min", 12, [33] * 12 + [34, 40, 100, 300, 700], 0x5EED0003, 1)


def delay_max_case():
    return delay_case("delay_max", 255, [276, 277, 400, 600, 700], 0x5EED0004, 4)


def saturation_case():
    case = Case("saturation", "host taps of 0x7FFF and 0x8000 and leakage beyond the working range on every "
                "path, with the taps of every lane driven against both saturation limits", 0x5EED0005)
    case.bist()
    case.set_code(30, 0xF, 0, distinct_seeds(case.sequence))
    profile = 5

    # Every path has one tap beyond +-511, and its stored tap starts at the
    # host limit of the same sign. Receiver 2m takes the upper limit in I and
    # receiver 2m+1 the lower, so every lane meets both limits in I and in Q.
    coupling = sparse_coupling(case.sequence, 10, 40)
    extremes = {}
    for transmitter in range(TRANSMITTERS):
        for receiver in range(RECEIVERS):
            tap = case.sequence.below(TAPS)
            sign_i = 1 if receiver % 2 == 0 else -1
            sign_q = sign_i if transmitter % 2 else -sign_i
            coupling[transmitter][receiver][tap] = (sign_i * case.sequence.between(600, 640),
                                                    sign_q * case.sequence.between(600, 640))
            lane = receiver // 2
            slot = (receiver % 2) * TAPS + tap
            extremes[(transmitter, lane, slot)] = model.join_word(32767 if sign_i > 0 else -32768,
                                                                  32767 if sign_q > 0 else -32768)
    case.profiles[profile] = coupling

    words = tap_words(coupling)
    words.update(extremes)
    case.write_taps(profile, words)
    for (partition, lane, slot), word in sorted(extremes.items())[::5]:
        case.write(model.ADDR_TAP_ADDR, tap_address(partition, lane, profile, slot))
        case.read(model.ADDR_TAP_DATA, word)
    case.write(model.ADDR_CONTROL, 0x11)

    case.cycles = 4000
    case.frames = [(12, profile), (2000, profile)]

    # every lane's I and Q sums cross each limit, by less than 32 and by more
    def limits_met(canceller):
        missing = []
        for transmitter in range(TRANSMITTERS):
            for lane in range(LANES):
                for component in ("I", "Q"):
                    for band in LIMIT_BANDS:
                        if canceller.limit_hits.get((transmitter, lane, component, band), 0) == 0:
                            missing.append((transmitter, lane, component, band))
        if missing:
            raise SystemExit("saturation: no write-back sum in %d bands, first %s" % (len(missing), missing[:4]))
    case.checks.append(limits_met)

    # tap access while adapting is refused
    refused = tap_address(1, 0, profile, 0)
    case.write(model.ADDR_TAP_ADDR, refused, case.post)
    case.read(model.ADDR_TAP_DATA, 0, case.post)
    case.read(model.ADDR_STATUS, 1, case.post)
    case.write(model.ADDR_TAP_DATA, 0x12345678, case.post)
    case.write(model.ADDR_STATUS, 1, case.post)
    case.read(model.ADDR_STATUS, 0, case.post)

    case.stop_adaptation()
    places = [(t, 0, s) for t in range(TRANSMITTERS) for s in range(SLOTS)]
    places += sorted(place for place in extremes if place[1] != 0)
    case.read_taps(profile, places)
    case.read(model.ADDR_STATUS, 0, case.post)
    return case


def normalization_case():
    case = Case("normalization", "constant codes from zero seeds and taps far from the leakage, so that the "
                "error magnitude mean passes 4,096 to 32,768 and every normalization shift is used", 0x5EED0007)
    case.bist()
    case.set_code(20, 0xF, 0, [[0, 0, 0, 0] for _ in range(TRANSMITTERS)])
    profile = 7

    # Every chip is 1 and sends -1, so the replica is minus the sum of the
    # working taps. Taps of +32,704 (working +511) against a leakage of the
    # opposite sign give an error of up to 2,047 + 511 per tap, and the
    # number of such taps per receiver sets the level that the mean reaches.
    far_taps = (32, 16, 8, 4, 2, 0, 24, 12)
    coupling = [[[(0, 0)] * TAPS for _ in range(RECEIVERS)] for _ in range(TRANSMITTERS)]
    words = {}
    for receiver, count in enumerate(far_taps):
        for number in range(count):
            transmitter, tap = number % TRANSMITTERS, number // TRANSMITTERS
            lane = receiver // 2
            slot = (receiver % 2) * TAPS + tap
            words[(transmitter, lane, slot)] = model.join_word(32704, 32704)
        for transmitter in range(TRANSMITTERS):
            for tap in range(TAPS):
                coupling[transmitter][receiver][tap] = (-case.sequence.between(60, 90),
                                                        -case.sequence.between(60, 90))
    case.profiles[profile] = coupling
    case.write_taps(profile, words, read_back=2)
    case.write(model.ADDR_CONTROL, 0x21)

    case.cycles = 1400
    case.frames = [(12, profile), (700, profile)]
    case.gaps = [(300, 40)]

    def shifts_used(canceller):
        if canceller.largest_mean < 32768:
            raise SystemExit("normalization: the mean reaches only %d" % canceller.largest_mean)
    case.checks.append(shifts_used)

    case.stop_adaptation()
    case.read_taps(profile, sorted(words)[::3])
    return case


def valid_gaps_case():
    case = Case("valid_gaps", "2,000 invalid zero samples after convergence, FRAME_LENGTH shorter than "
                "the frame period and transmitter 2 disabled", 0x5EED0006)
    case.bist()
    frame_length = 600
    period = 800
    code_delay = 24
    case.set_code(code_delay, 0xB, frame_length, distinct_seeds(case.sequence))
    profile = 2
    case.profiles[profile] = sparse_coupling(case.sequence, 30, 120, taps_per_path=3)
    words = tap_words(case.profiles[profile], case.sequence, 64)
    case.write_taps(profile, words, read_back=2)
    case.write(model.ADDR_CONTROL, 0x01)

    gap = (1200, 2000)
    case.zero_gaps = [gap]
    case.cycles = 4400
    case.frames = [(cycle, profile) for cycle in range(10, case.cycles - 300, period)]

    # no tap moves during the gap, nor while every chip of a frame is past FRAME_LENGTH
    case.frozen = [(gap[0] + 16, gap[0] + gap[1] + 8)]
    for start, _ in case.frames:
        case.frozen.append((start + code_delay + frame_length + 16, start + code_delay + period))

    def disabled_untouched(canceller):
        for lane in range(LANES):
            for slot in range(SLOTS):
                word = canceller.stored[2][lane][(profile << 4) | slot]
                if word != words.get((2, lane, slot), 0):
                    raise SystemExit("valid_gaps: tap of disabled transmitter 2 changed")
    case.checks.append(disabled_untouched)

    case.stop_adaptation()
    places = sorted(words)
    case.read_taps(profile, places[::2] + [p for p in places if p[0] == 2 and p not in places[::2]])
    return case


def reset_codes_case():
    case = Case("reset_codes", "codes of the reset seeds, each on its own receiver through one host-written "
                "tap, with adaptation off and zero raw samples", 0x5EED0008)
    read_reset_seeds(case)
    case.bist()
    case.tx_enable = 0xF
    case.write(model.ADDR_TX_ENABLE, case.tx_enable)

    # tap 0 of receiver 2t (lane t, slot 0) carries transmitter t alone, so
    # that receiver's cleaned sample is minus the tap times the chip
    profile = 11
    words = {}
    for transmitter, (value_i, value_q) in enumerate(RESET_CODE_TAPS):
        words[(transmitter, transmitter, 0)] = model.join_word(64 * value_i, 64 * value_q)
    case.write_taps(profile, words, read_back=len(words))

    case.noise = 0
    case.cycles = 6000
    case.frames = [(10, profile), (3000, profile)]
    read_reset_seeds(case, case.post)
    return case


def reset_seeds_case(reset_seeds=model.RESET_SEEDS):
    case = Case("reset_seeds", "adaptation of all 32 paths from cleared taps on the reset seeds, with every "
                "transmitter enabled and no seed written", 0x5EED0009)
    case.seeds = [list(seeds) for seeds in reset_seeds]
    case.bist()
    case.tx_enable = 0xF
    case.write(model.ADDR_TX_ENABLE, case.tx_enable)
    profile = 0
    case.profiles[profile] = dense_coupling(case.sequence, 40, 120)
    case.write(model.ADDR_CONTROL, 1)
    case.read(model.ADDR_CONTROL, 1)
    case.cycles = 10000
    case.frames = [(cycle, profile) for cycle in range(16, 9000, 2000)]
    case.stop_adaptation()
    case.read_taps(profile, all_places())
    return case


def reset_frames_case():
    case = Case("reset_frames", "adaptation of all 32 paths from cleared taps on the reset seeds over 123 "
                "repeated frames of 256 chips, which converges only with the restart slot moving on at every "
                "frame", 0x5EED000A)
    case.bist()
    case.code_delay = 12
    case.tx_enable = 0xF
    case.frame_length = SHORT_FRAME_CHIPS
    case.write(model.ADDR_CODE_DELAY, case.code_delay)
    case.write(model.ADDR_TX_ENABLE, case.tx_enable)
    case.write(model.ADDR_FRAME_LENGTH, case.frame_length)
    case.read(model.ADDR_FRAME_LENGTH, case.frame_length)
    profile = 0
    case.profiles[profile] = uniform_coupling(case.sequence, 40)
    case.noise = 1
    case.write(model.ADDR_CONTROL, 1)
    case.read(model.ADDR_CONTROL, 1)

    case.frames = [(SHORT_FRAME_FIRST + number * SHORT_FRAME_PERIOD, profile) for number in range(SHORT_FRAMES)]
    case.cycles = SHORT_FRAME_FIRST + SHORT_FRAMES * SHORT_FRAME_PERIOD + TAIL_CYCLES

    # no tap moves once every chip of a frame is past FRAME_LENGTH
    for start, _ in case.frames:
        case.frozen.append((start + case.code_delay + SHORT_FRAME_CHIPS + 16, start + SHORT_FRAME_PERIOD))

    case.stop_adaptation()
    case.read_taps(profile, all_places())
    return case


CASES = (workload_case, profiles_case, delay_min_case, delay_max_case, saturation_case, valid_gaps_case,
         normalization_case, reset_codes_case, reset_seeds_case, reset_frames_case)


def main():
    root = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    total = 0
    for build in CASES:
        total += write_case(root, build())
    print("%d bytes written to %s" % (total, os.path.relpath(root)))


if __name__ == "__main__":
    main()
