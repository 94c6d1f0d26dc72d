# ===========================================================================
# tlc_model.py : bit-exact cycle model of the canceller
# ===========================================================================

# ---------------------------------------------------------------------------
# Sizes and constants
# ---------------------------------------------------------------------------

TAPS         = 8
TRANSMITTERS = 4
RECEIVERS    = 8
LANES        = 4
SLOTS        = 2 * TAPS
WORDS        = 256

REPLICA_LEAD     = 12
MIN_CODE_DELAY   = 12
RELOAD_SPACING   = 32
CHIP_COUNT_LIMIT = 65535

STORED_MIN    = -32736
STORED_MAX    = 32735
WORKING_LIMIT = 511
SAMPLE_MIN    = -2048
SAMPLE_MAX    = 2047

BIST_LENGTH = 5146
ID_VALUE    = 0x544C4302

# register addresses
ADDR_ID           = 0x000
ADDR_CONTROL      = 0x001
ADDR_CODE_DELAY   = 0x002
ADDR_TX_ENABLE    = 0x003
ADDR_FRAME_LENGTH = 0x004
ADDR_STATUS       = 0x008
ADDR_BIST_CONTROL = 0x009
ADDR_BIST_STATUS  = 0x00A
ADDR_BIST_CYCLES  = 0x00B
ADDR_TAP_ADDR     = 0x00C
ADDR_TAP_DATA     = 0x00D
ADDR_SEED_BASE    = 0x010

# LFSR length and feedback tap (n, k) for s <= {s[n-2:0], s[n-1] ^ s[k-1]}
LFSR_A = (23, 18)
LFSR_B = (29, 27)
LFSR_C = (31, 28)
LFSR_S = (6, 5)
SEED_MASKS = ((1 << 23) - 1, (1 << 29) - 1, (1 << 31) - 1, (1 << 6) - 1)

# reset seeds (A, B, C, S) of each transmitter
RESET_SEEDS = (
    (0x5DE9E1, 0x00EDD1A2, 0x07816A04, 0x05),
    (0x37A3B9, 0x11096CA4, 0x153A8003, 0x23),
    (0x2EC8FD, 0x01AC0E8D, 0x18705043, 0x2D),
    (0x147D90, 0x1C784E3A, 0x2664BD93, 0x35),
)

# Release 1.1 reset every register of transmitter t to t + 1. Kept to show
# why it was replaced: seeds 2 and 4 are the states that follow seed 1.
FORMER_RESET_SEEDS = tuple((t + 1,) * 4 for t in range(4))

# restart slot advance at every frame
RESTART_STEP = 1

# Up to release 1.5 the sweep resumed at slot 0 after every load. Kept to show
# why it was replaced: on repeated short frames of one code the taps diverge.
FORMER_RESTART_STEP = 0

# encoded majority functions 0 to 63, truth table T[{a, b, c}]
MAJORITY_TABLE = (
    0x0F, 0x17, 0x1B, 0x1D, 0x1E, 0x27, 0x2B, 0x2D,
    0x2E, 0x33, 0x35, 0x36, 0x39, 0x3A, 0x3C, 0x47,
    0x4B, 0x4D, 0x4E, 0x53, 0x55, 0x56, 0x59, 0x5A,
    0x5C, 0x63, 0x65, 0x66, 0x69, 0x6A, 0x6C, 0x71,
    0x72, 0x74, 0x78, 0x87, 0x8B, 0x8D, 0x8E, 0x93,
    0x95, 0x96, 0x99, 0x9A, 0x9C, 0xA3, 0xA5, 0xA6,
    0xA9, 0xAA, 0xAC, 0xB1, 0xB2, 0xB4, 0xB8, 0xC3,
    0xC5, 0xC6, 0xC9, 0xCA, 0xCC, 0xD1, 0xD2, 0xD4,
)


# ---------------------------------------------------------------------------
# Number formats
# ---------------------------------------------------------------------------

def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat12(value):
    return clamp(value, SAMPLE_MIN, SAMPLE_MAX)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_word(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def join_word(tap_i, tap_q):
    return ((tap_q & 0xFFFF) << 16) | (tap_i & 0xFFFF)


def working_tap(stored):
    return clamp((stored + 32) >> 6, -WORKING_LIMIT, WORKING_LIMIT)


def normalize_shift(mean):
    if mean < 256:
        return 0
    return mean.bit_length() - 1 - 7


def normalize(error_i, error_q, mean, valid):
    if not valid:
        return 0, 0, mean
    shift = normalize_shift(mean)
    magnitude = abs(error_i) + abs(error_q)
    return sat12(error_i >> shift), sat12(error_q >> shift), mean + ((magnitude - mean) >> 4)


def slot_place(lane, slot):
    return 2 * lane + slot // TAPS, slot % TAPS


# ---------------------------------------------------------------------------
# Code generator
# ---------------------------------------------------------------------------

def lfsr_shift(state, shape):
    length, tap = shape
    feedback = ((state >> (length - 1)) ^ (state >> (tap - 1))) & 1
    return ((state << 1) & ((1 << length) - 1)) | feedback


def chip_bit(state_a, state_b, state_c, state_s):
    index = (((state_a >> 22) & 1) << 2) | (((state_b >> 28) & 1) << 1) | ((state_c >> 30) & 1)
    return (MAJORITY_TABLE[state_s] >> index) & 1


def chip_sequence(seeds, count):
    state_a, state_b, state_c, state_s = seeds
    chips = []
    for _ in range(count):
        chips.append(chip_bit(state_a, state_b, state_c, state_s))
        state_a = lfsr_shift(state_a, LFSR_A)
        state_b = lfsr_shift(state_b, LFSR_B)
        state_c = lfsr_shift(state_c, LFSR_C)
        state_s = lfsr_shift(state_s, LFSR_S)
    return chips


def lfsr_advance(state, shape, steps):
    # The shift is linear over GF(2), so a jump of any length is a matrix
    # power. columns[i] is the image of state bit i.
    length, _ = shape
    columns = [lfsr_shift(1 << bit, shape) for bit in range(length)]

    def apply(matrix, vector):
        result = 0
        for bit in range(length):
            if (vector >> bit) & 1:
                result ^= matrix[bit]
        return result

    while steps:
        if steps & 1:
            state = apply(columns, state)
        columns = [apply(columns, column) for column in columns]
        steps >>= 1
    return state


def reset_seed(transmitter, shape):
    # (t + 1) fifths of the period after state 1, so that no two transmitters
    # start within about a fifth of a period of each other on any register
    period = (1 << shape[0]) - 1
    return lfsr_advance(1, shape, (transmitter + 1) * period // 5)


class CodeGenerator:

    def __init__(self):
        self.state_a = 0
        self.state_b = 0
        self.state_c = 0
        self.state_s = 0
        self.counter = 0
        self.enabled = False
        self.frame_length = 0
        self.chip = 0
        self.active = False

    def clock(self, reload, seeds, enabled, frame_length):
        self.chip = chip_bit(self.state_a, self.state_b, self.state_c, self.state_s)
        self.active = self.enabled and (self.frame_length == 0 or self.counter < self.frame_length)

        if reload:
            self.state_a, self.state_b, self.state_c, self.state_s = seeds
            self.counter = 0
            self.enabled = enabled
            self.frame_length = frame_length
        else:
            self.state_a = lfsr_shift(self.state_a, LFSR_A)
            self.state_b = lfsr_shift(self.state_b, LFSR_B)
            self.state_c = lfsr_shift(self.state_c, LFSR_C)
            self.state_s = lfsr_shift(self.state_s, LFSR_S)
            self.counter = min(self.counter + 1, CHIP_COUNT_LIMIT)

    def sign(self):
        if not self.active:
            return 0
        return -1 if self.chip else 1


# ---------------------------------------------------------------------------
# Canceller
# ---------------------------------------------------------------------------

# Edges are counted from the start of the stream: edge e ends stream cycle e-1,
# so the inputs driven in cycle c are taken at edge c+1 (E1) and the output
# register loaded at edge c+4 (E4) is seen in cycle c+4.

class Canceller:

    def __init__(self, reset_seeds=RESET_SEEDS, restart_step=RESTART_STEP):
        self.edge = 0
        self.reset_seeds = reset_seeds
        self.restart_step = restart_step
        self.reset_registers()

        # stored taps: stored[partition][lane][address] is one 32-bit word
        self.stored = [[[0] * WORDS for _ in range(LANES)] for _ in range(TRANSMITTERS)]

        self.working_i = [[[0] * TAPS for _ in range(RECEIVERS)] for _ in range(TRANSMITTERS)]
        self.working_q = [[[0] * TAPS for _ in range(RECEIVERS)] for _ in range(TRANSMITTERS)]

        self.generators = [CodeGenerator() for _ in range(TRANSMITTERS)]

        # chip signs after each edge, +1, -1 or 0 (inactive)
        self.history_offset = 64
        self.sign_log = [(0,) * TRANSMITTERS] * (self.history_offset + 1)

        # frame control
        self.pending_reload = None
        self.last_reload = None
        self.reloads = []
        self.accepted_frames = []
        self.ignored_frames = []

        # sample pipeline
        zero = [0] * RECEIVERS
        self.sample_in = (False, zero, zero)
        self.alignment = (False, zero, zero)
        self.junction_valid = False
        self.normalized_valid = False
        self.junction_error_i = zero
        self.junction_error_q = zero
        self.out_valid = False
        self.out_i = zero
        self.out_q = zero
        self.normalized_i = zero
        self.normalized_q = zero
        self.mean = [0] * RECEIVERS

        # replica pipeline: tree stage 1, replica output, spine replica
        zero_partitions = [[0] * RECEIVERS for _ in range(TRANSMITTERS)]
        self.replica_stages = [(zero_partitions, zero_partitions)] * 3
        self.arm_short = (zero, zero)
        self.arm_long = (zero, zero)

        # tap engines
        self.sweep_running = False
        self.sweep_slot = 0
        self.restart_slot = 0
        self.sweep_profile = 0
        self.current_profile = 0
        self.pending_tap_loads = {}
        self.pending_writes = {}
        self.write_backs = 0
        self.saturated_write_backs = 0
        self.ambiguous_write_backs = []

    # -----------------------------------------------------------------------
    # Register file
    # -----------------------------------------------------------------------

    def reset_registers(self):
        self.control = 0
        self.code_delay = 12
        self.tx_enable = 0
        self.frame_length = 0
        self.status = 0
        self.bist_status = 0
        self.bist_cycles = 0
        self.tap_addr = 0
        self.seeds = [list(seeds) for seeds in self.reset_seeds]

    @property
    def adapt(self):
        return self.control & 1

    @property
    def mu_shift(self):
        return (self.control >> 4) & 0xF

    def tap_location(self):
        partition = (self.tap_addr >> 10) & 3
        lane = (self.tap_addr >> 8) & 3
        return partition, lane, self.tap_addr & 0xFF

    def host_access_allowed(self):
        return not self.adapt

    def write_register(self, address, data):
        data &= 0xFFFFFFFF
        if address == ADDR_CONTROL:
            self.control = data & 0xF1
        elif address == ADDR_CODE_DELAY:
            self.code_delay = data & 0xFF
        elif address == ADDR_TX_ENABLE:
            self.tx_enable = data & 0xF
        elif address == ADDR_FRAME_LENGTH:
            self.frame_length = data & 0xFFFF
        elif address == ADDR_STATUS:
            self.status &= ~data & 1
        elif address == ADDR_BIST_CONTROL:
            if data & 1:
                self.run_bist()
        elif address == ADDR_TAP_ADDR:
            self.tap_addr = data & 0xFFF
        elif address == ADDR_TAP_DATA:
            if self.host_access_allowed():
                partition, lane, word = self.tap_location()
                self.stored[partition][lane][word] = data
                self.follow_stored_taps()
            else:
                self.status |= 1
        elif ADDR_SEED_BASE <= address < ADDR_SEED_BASE + 4 * TRANSMITTERS:
            transmitter, which = divmod(address - ADDR_SEED_BASE, 4)
            self.seeds[transmitter][which] = data & SEED_MASKS[which]

    def read_register(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CONTROL:
            return self.control
        if address == ADDR_CODE_DELAY:
            return self.code_delay
        if address == ADDR_TX_ENABLE:
            return self.tx_enable
        if address == ADDR_FRAME_LENGTH:
            return self.frame_length
        if address == ADDR_STATUS:
            return self.status
        if address == ADDR_BIST_STATUS:
            return self.bist_status
        if address == ADDR_BIST_CYCLES:
            return self.bist_cycles
        if address == ADDR_TAP_ADDR:
            return self.tap_addr
        if address == ADDR_TAP_DATA:
            if self.host_access_allowed():
                partition, lane, word = self.tap_location()
                return self.stored[partition][lane][word]
            self.status |= 1
            return 0
        if ADDR_SEED_BASE <= address < ADDR_SEED_BASE + 4 * TRANSMITTERS:
            transmitter, which = divmod(address - ADDR_SEED_BASE, 4)
            return self.seeds[transmitter][which]
        return 0

    def run_bist(self):
        # write-backs in flight drain during the hold, ahead of the march
        self.pending_writes.clear()
        for partition in self.stored:
            for lane in partition:
                lane[:] = [0] * WORDS
        self.bist_status = 1 << 16
        self.bist_cycles = BIST_LENGTH
        self.sweep_slot = self.restart_slot
        self.follow_stored_taps()

    def follow_stored_taps(self):
        # Before the first frame the sweep keeps the working taps equal to the
        # current profile within 2 x TAPS cycles. Their value never reaches the
        # output then, because every chip is inactive until the first reload.
        if self.sweep_running:
            return
        for transmitter in range(TRANSMITTERS):
            for lane in range(LANES):
                for slot in range(SLOTS):
                    word = self.stored[transmitter][lane][(self.current_profile << 4) | slot]
                    receiver, tap = slot_place(lane, slot)
                    tap_i, tap_q = split_word(word)
                    self.working_i[transmitter][receiver][tap] = working_tap(tap_i)
                    self.working_q[transmitter][receiver][tap] = working_tap(tap_q)

    def check_quiet_write_backs(self):
        # Before the first frame every write-back has a zero step. It leaves a
        # stored tap as it is only if the tap lies within the saturation range.
        if self.sweep_running or not self.adapt:
            return
        for transmitter in range(TRANSMITTERS):
            for lane in range(LANES):
                for slot in range(SLOTS):
                    word = self.stored[transmitter][lane][(self.current_profile << 4) | slot]
                    for value in split_word(word):
                        if clamp(value, STORED_MIN, STORED_MAX) != value:
                            self.ambiguous_write_backs.append(
                                (self.edge, transmitter, lane, slot, "before first frame"))

    # -----------------------------------------------------------------------
    # Outputs
    # -----------------------------------------------------------------------

    def outputs(self):
        return self.out_valid, list(self.out_i), list(self.out_q)

    def index(self, edge):
        return edge + self.history_offset

    # -----------------------------------------------------------------------
    # One clock edge
    # -----------------------------------------------------------------------

    def step(self, frame_start=0, frame_profile=0, raw_valid=0, raw_i=None, raw_q=None):
        if raw_i is None:
            raw_i = [0] * RECEIVERS
        if raw_q is None:
            raw_q = [0] * RECEIVERS
        if self.edge == 0:
            self.check_quiet_write_backs()

        self.edge += 1
        edge = self.edge

        # every unit reads the values that stood before this edge
        tree = self.replica_tree(edge)
        self.clock_engines(edge)
        self.clock_sample_pipeline(raw_valid, raw_i, raw_q)
        self.clock_replica(tree)
        self.clock_frame_control(edge, frame_start, frame_profile)

    # -----------------------------------------------------------------------
    # Tap engines: sweep, profile load, write-back
    # -----------------------------------------------------------------------

    def latest_reload(self, edge):
        for reload_edge, profile in reversed(self.reloads):
            if reload_edge <= edge:
                return reload_edge, profile
        return None, None

    def write_back_suppressed(self, edge):
        for reload_edge, _ in reversed(self.reloads):
            if reload_edge + 2 <= edge <= reload_edge + TAPS + 13:
                return True
            if reload_edge + TAPS + 13 < edge:
                return False
        return False

    def clock_engines(self, edge):
        # working taps loaded from reads two edges ago
        for transmitter, receiver, tap, value_i, value_q in self.pending_tap_loads.pop(edge, ()):
            self.working_i[transmitter][receiver][tap] = value_i
            self.working_q[transmitter][receiver][tap] = value_q

        reload_edge, profile = self.latest_reload(edge)
        loading = reload_edge is not None and reload_edge + 6 <= edge <= reload_edge + TAPS + 5

        # restart slot moves on with code_first, ahead of the load
        if reload_edge is not None and edge == reload_edge + 3:
            self.restart_slot = (self.restart_slot + self.restart_step) % SLOTS
        if reload_edge is not None and edge == reload_edge + TAPS + 6:
            self.sweep_running = True
            self.sweep_slot = self.restart_slot
            self.sweep_profile = profile
            self.current_profile = profile

        loads = []
        if loading:
            tap = edge - reload_edge - 6
            for transmitter in range(TRANSMITTERS):
                for lane in range(LANES):
                    for slot in (tap, TAPS + tap):
                        word = self.stored[transmitter][lane][(profile << 4) | slot]
                        receiver, _ = slot_place(lane, slot)
                        tap_i, tap_q = split_word(word)
                        loads.append((transmitter, receiver, tap, working_tap(tap_i), working_tap(tap_q)))

        # The sweep is modelled from the first frame on. Before it every chip
        # is inactive, so the cleaned output is the raw sample saturated and a
        # write-back returns the tap that it read, whatever the sweep phase.
        elif self.sweep_running:
            slot = self.sweep_slot
            self.sweep_slot = (slot + 1) % SLOTS
            address = (self.sweep_profile << 4) | slot
            write_back = self.adapt and not self.write_back_suppressed(edge)
            writes = []

            # the read at macro edge E5 pairs with the error from E4, one edge
            # earlier, and the chip that multiplied its tap in that replica
            mu_shift = self.mu_shift
            tap = slot % TAPS
            signs = self.sign_log[self.index(edge - 14 - tap)]
            sample_valid = self.normalized_valid

            for transmitter in range(TRANSMITTERS):
                sign = signs[transmitter]
                for lane in range(LANES):
                    word = self.stored[transmitter][lane][address]
                    receiver, _ = slot_place(lane, slot)
                    tap_i, tap_q = split_word(word)
                    loads.append((transmitter, receiver, tap, working_tap(tap_i), working_tap(tap_q)))
                    if not write_back:
                        continue
                    step_i = sign * (self.normalized_i[receiver] >> mu_shift)
                    step_q = sign * (self.normalized_q[receiver] >> mu_shift)
                    new_i = clamp(tap_i + step_i, STORED_MIN, STORED_MAX)
                    new_q = clamp(tap_q + step_q, STORED_MIN, STORED_MAX)
                    if new_i != tap_i + step_i or new_q != tap_q + step_q:
                        self.saturated_write_backs += 1
                    self.note_quiet_clamp(edge, transmitter, lane, slot, tap_i, new_i, step_i, sign, sample_valid)
                    self.note_quiet_clamp(edge, transmitter, lane, slot, tap_q, new_q, step_q, sign, sample_valid)
                    writes.append((transmitter, lane, address, join_word(new_i, new_q)))

            if writes:
                self.pending_writes[edge + 4] = writes
                self.write_backs += len(writes)

        if loads:
            self.pending_tap_loads[edge + 2] = loads

        for transmitter, lane, address, word in self.pending_writes.pop(edge, ()):
            self.stored[transmitter][lane][address] = word

    def note_quiet_clamp(self, edge, transmitter, lane, slot, old, new, step, sign, sample_valid):
        # A zero step on a tap outside the saturation range is written back
        # clamped. Whether the write happens at all for an inactive chip or an
        # invalid sample is not fixed, so the cases must never need it.
        if step == 0 and new != old:
            self.ambiguous_write_backs.append(
                (edge, transmitter, lane, slot, "active" if sign else "inactive",
                 "valid" if sample_valid else "invalid"))

    # -----------------------------------------------------------------------
    # Sample pipeline: E1 to E4
    # -----------------------------------------------------------------------

    def clock_sample_pipeline(self, raw_valid, raw_i, raw_q):
        # E4: output register, normalized error and running mean
        self.normalized_valid = self.junction_valid
        valid = self.junction_valid
        clean_i = [sat12(value) for value in self.junction_error_i]
        clean_q = [sat12(value) for value in self.junction_error_q]
        normalized_i = [0] * RECEIVERS
        normalized_q = [0] * RECEIVERS
        mean = list(self.mean)
        for receiver in range(RECEIVERS):
            normalized_i[receiver], normalized_q[receiver], mean[receiver] = normalize(
                self.junction_error_i[receiver], self.junction_error_q[receiver], mean[receiver], valid)
        self.out_valid = valid
        self.out_i = clean_i
        self.out_q = clean_q
        self.normalized_i = normalized_i
        self.normalized_q = normalized_q
        self.mean = mean

        # E3: exact error against both arm sums
        align_valid, align_i, align_q = self.alignment
        short_i, short_q = self.arm_short
        long_i, long_q = self.arm_long
        self.junction_valid = align_valid
        self.junction_error_i = [align_i[r] - short_i[r] - long_i[r] for r in range(RECEIVERS)]
        self.junction_error_q = [align_q[r] - short_q[r] - long_q[r] for r in range(RECEIVERS)]

        # E2 and E1
        self.alignment = self.sample_in
        self.sample_in = (bool(raw_valid), [to_signed(v, 12) for v in raw_i], [to_signed(v, 12) for v in raw_q])

    # -----------------------------------------------------------------------
    # Replica: tree stage 1 to arm sum
    # -----------------------------------------------------------------------

    def replica_tree(self, edge):
        # history position k holds the chip that left the chip register
        # 7 + k edges before the previous one
        base = self.index(edge - 8)
        history = [self.sign_log[base - tap] for tap in range(TAPS)]
        tree_i = []
        tree_q = []
        for transmitter in range(TRANSMITTERS):
            signs = [entry[transmitter] for entry in history]
            if not any(signs):
                tree_i.append([0] * RECEIVERS)
                tree_q.append([0] * RECEIVERS)
                continue
            taps_i = self.working_i[transmitter]
            taps_q = self.working_q[transmitter]
            tree_i.append([sum(s * w for s, w in zip(signs, taps_i[r])) for r in range(RECEIVERS)])
            tree_q.append([sum(s * w for s, w in zip(signs, taps_q[r])) for r in range(RECEIVERS)])
        return tree_i, tree_q

    def clock_replica(self, tree):
        spine_i, spine_q = self.replica_stages[2]
        self.arm_short = (
            [spine_i[0][r] + spine_i[1][r] for r in range(RECEIVERS)],
            [spine_q[0][r] + spine_q[1][r] for r in range(RECEIVERS)])
        self.arm_long = (
            [spine_i[2][r] + spine_i[3][r] for r in range(RECEIVERS)],
            [spine_q[2][r] + spine_q[3][r] for r in range(RECEIVERS)])
        self.replica_stages = [tree] + self.replica_stages[:2]

    # -----------------------------------------------------------------------
    # Frame control and code generators
    # -----------------------------------------------------------------------

    def clock_frame_control(self, edge, frame_start, frame_profile):
        reload = self.pending_reload is not None and self.pending_reload[0] == edge
        if reload:
            self.reloads.append(self.pending_reload)
            self.last_reload = edge
            self.pending_reload = None

        signs = []
        for transmitter, generator in enumerate(self.generators):
            generator.clock(reload, self.seeds[transmitter], bool((self.tx_enable >> transmitter) & 1),
                            self.frame_length)
            signs.append(generator.sign())
        self.sign_log.append(tuple(signs))

        if frame_start:
            spaced = self.last_reload is None or edge - self.last_reload >= RELOAD_SPACING
            if self.pending_reload is None and spaced:
                reload_edge = edge + max(self.code_delay, MIN_CODE_DELAY) - REPLICA_LEAD + 1
                self.pending_reload = (reload_edge, frame_profile & 0xF)
                self.accepted_frames.append((edge, frame_profile & 0xF))
            else:
                self.ignored_frames.append((edge, frame_profile & 0xF))
